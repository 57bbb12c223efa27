=====================
Release 1.1
=====================

1 Design
========

Release 1.1 of monowai-sic is the hard block ``monowai_sic``: the top level
with the PLL black box and four instances of the hardened partition
``sic_stage``, in IHP SG13G2 at a core clock of 117.9648 MHz. The
integration notes (doc/integration.rst) describe its outline, pins, power,
clocks, resets, scan and port budgets.

2 Changes since release 1.0
===========================

- The partition's port budgets count from the mean register arrival, as the
  top's do, and its hand-off budget SDCs are written for each mode and
  corner with the reference arrival as a value. Each partition carries 506
  fewer hold cells, and its cells fill 51.1% of the free core, within the
  52% target that release 1.0 missed by 0.003%.
- The routed repair gives each load of a tie net that the repairs had
  buffered a tie cell of its own. This mended a slew of 1.0 ns on a tie-high
  tree of the top that the flow's timer does not time.
- The specification fixes the phase of clk_axi_out against clk_ref to
  within one core period, and the testbench checks it.
- The stand-in proofs of the undecided mutants run on z3.

The RTL is unchanged. runs/partition_budgets.rst records the runs.

3 Sign-off
==========

The views of section 4 were built by ``make handoff`` from a clean checkout of
commit 51dcfce (run 32). They are equal, byte for byte, to those of the build
in which runs 29 and 31 were made, but for the date line of the three flat
SPEF files. The verdicts of the whole sign-off runs on these layouts are given
below.

===========  ===  =======  ==============  ===========================================
Level        Run  Commit   Verdict         Open
===========  ===  =======  ==============  ===========================================
sic_stage    29   1e681c4  SIGNOFF PASS    nothing
monowai_sic  31   81b0c26  SIGNOFF OPEN    mutants, 24 of 30 caught against 26
===========  ===  =======  ==============  ===========================================

``make signoff`` in that checkout (run 32) gave the verdicts and figures of
runs 29 and 31, and every project check and negative case passed.
``signoff run --release`` was then run on each level in the same checkout.
The partition passed (run 33: SIGNOFF PASS, 31 checks). The top failed on
its mutant bar alone (run 34: SIGNOFF FAIL, 31 checks passed), because the
release bars allow no open item.

4 Views
=======

The hand-off holds the files below. Each checksum is the start of the file's
sha256 in the manifest of run 32 (build/handoff/MANIFEST, committed as
handoff/views/MANIFEST). The SPEF files carry the date of their extraction,
so their checksums change with every build.

====================================  ================  ==========================================
File                                  sha256 (start)    Content
====================================  ================  ==========================================
gds/monowai_sic.gds                   cced31d891e70ebe  top, partitions and SRAMs merged
gds/sic_stage.gds                     48af878bfbd8a577  partition
netlist/monowai_sic_flat.v            f4c6cfa63cfa5146  top flattened through the partitions
netlist/monowai_sic.v                 07e51bcd92c20c14  top, partitions as cells
netlist/sic_stage.v                   661da6b0f12662e8  partition
spef/monowai_sic_slow.spef            8f197af0f676f16c  flat parasitics, slow RC corner
spef/monowai_sic_typ.spef             b70e0595797ba92c  flat parasitics, nominal
spef/monowai_sic_fast.spef            ecc1a5f75fd64a05  flat parasitics, fast RC corner
sdc/monowai_sic_func_slow.sdc         6fa88d99a2cc1428  top constraints, func, slow
sdc/monowai_sic_func_typ.sdc          4db717d48c0fbf23  top constraints, func, typ
sdc/monowai_sic_func_fast.sdc         6c695778816582e2  top constraints, func, fast
sdc/monowai_sic_shift_slow.sdc        fff4afdc3cdd27ff  top constraints, shift, slow
sdc/monowai_sic_shift_typ.sdc         e40220604591ba03  top constraints, shift, typ
sdc/monowai_sic_shift_fast.sdc        c6d207c4e2dd0390  top constraints, shift, fast
sdc/sic_stage_budgets_func_slow.sdc   1ec7c3f6961fb21e  partition budgets, func, slow
sdc/sic_stage_budgets_func_typ.sdc    ceeadbb9044bc548  partition budgets, func, typ
sdc/sic_stage_budgets_func_fast.sdc   81cb1b40950494eb  partition budgets, func, fast
sdc/sic_stage_budgets_shift_slow.sdc  46cc30ba955c849f  partition budgets, shift, slow
sdc/sic_stage_budgets_shift_typ.sdc   acae65c042922653  partition budgets, shift, typ
sdc/sic_stage_budgets_shift_fast.sdc  119e1a832b6d7cbb  partition budgets, shift, fast
lef/monowai_sic.lef                   d8f8e31b4424379d  top abstract
lef/sic_stage.lef                     19ee0d92ee7c29ba  partition abstract
lib/monowai_sic_slow.lib              df333ff0a1b7e81c  top timing view, slow
lib/monowai_sic_typ.lib               f9c3425270cc2f8b  top timing view, typ
lib/monowai_sic_fast.lib              f9c3b8e9c2714930  top timing view, fast
lib/sic_stage_slow.lib                60462df78518a233  partition timing view, slow
lib/sic_stage_typ.lib                 0ac2f5ffcb5a55de  partition timing view, typ
lib/sic_stage_fast.lib                054fa60c28b6c0fa  partition timing view, fast
pll/sic_pll.lef                       9b5885b159cb435f  PLL abstract
pll/sic_pll_slow.lib                  0faa6cc94c2fcb39  PLL timing view, slow
pll/sic_pll_typ.lib                   0aedc560212fd7b1  PLL timing view, typ
pll/sic_pll_fast.lib                  1d4a83deb566bba9  PLL timing view, fast
pll/sic_pll_model.sv                  16ee02d1ff4ecc1d  PLL behavioural model
doc/integration.rst                   53ba34bf3f84d4d0  integration notes at 51dcfce
doc/constraints.rst                   731bc1ee0ea24f2f  timing constraints
====================================  ================  ==========================================

5 Figures
=========

The main figures of the release are listed below, each with the run that
made it. The README gives every target against its figure.

==================================  ==========================  ==================
Figure                              Value                       Run
==================================  ==========================  ==================
setup slack, partition / top        +1.164 / +0.711 ns          29, 31
hold slack, partition / top         +0.098 / +0.131 ns          29, 31
partition utilization               51.1% (586,541 um2)         check-floorplan, 29
core clock insertion, skew          4.432 ns, 0.520 ns          check-clocks, 31
static drop, partition / top        0.056% / 0.556%             29, 31
power, partition / top              38.10 / 171.75 mW           29, 31
DRC, LVS, antenna                   clean at both levels        29, 31
strict antenna deck, merged top     no marker                   on the GDS of 31
flat timing against sign-off        within 1.1 ps               check-flat-signoff
==================================  ==========================  ==================

6 Open items
============

The items below are open in this release.

- The top is not signed off. Its mutant bar stands at 24 of 30 caught
  against 26. Five survivors are undecided by the sign-off's proofs and
  proved equal at their modules' ports by the project's stand-ins, and one,
  which inverts clk_ref at the PLL, is a miss that the specification allows
  (runs/mutants.rst).
- The top carries 2,032 hold cells, most in the classes 'other' and 'other
  crossing', which were not worked on.
- The block carries no metal fill, and Metal2 to TopMetal1 are below the
  kit's minimum density (integration notes, section 10).
- The SPEF files are not reproducible byte for byte, because of their date
  line.
