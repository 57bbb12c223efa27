=====================
Release 1.2
=====================

1 Design
========

Release 1.2 of monowai-sic is the hard block ``monowai_sic``: the top level
with the PLL black box and four instances of the hardened partition
``sic_stage``, in IHP SG13G2 at a core clock of 117.9648 MHz. The
integration notes (doc/integration.rst) describe its outline, pins, power,
clocks, resets, scan and port budgets.

2 Changes since release 1.1
===========================

- The top's hold repair mends only the ends under its margin. The layout
  tool also pads, by default, ends that meet the margin narrowly; at the
  top's global route that had bought 771 buffers for 7 ends under the
  margin.
- The top's tree stage repairs no hold. Its placement estimates read the
  skew between domains in shift mode larger than the routed tree has it,
  and the repairs at global route and on the routed layout mend what
  misses.
- The top carries 476 hold cells in place of 2,032, and 408,895 um2 of
  cells in place of 427,552. Its setup slack is +0.452 ns (+0.711 ns in
  release 1.1) and its hold slack +0.049 ns (+0.131 ns).

The RTL, the constraints and the partition's layout are unchanged.
runs/hold_repair.rst records the runs. Release 1.1 had brought the
partition's port budgets from the mean register arrival, the split of
buffered tie nets, the clk_axi_out phase rule with its testbench check and
the stand-in proofs on z3 (runs/partition_budgets.rst).

3 Sign-off
==========

The views of section 4 were built by ``make handoff`` from a clean checkout of
commit 6c0ad95 (run 41). They are equal, byte for byte, to those of the build
in which runs 29 and 39 were made, but for the date line of the three flat
SPEF files. The verdicts of the whole sign-off runs on these layouts are given
below.

===========  ===  =======  ==============  ===========================================
Level        Run  Commit   Verdict         Open
===========  ===  =======  ==============  ===========================================
sic_stage    29   1e681c4  SIGNOFF PASS    nothing
monowai_sic  39   a341c78  SIGNOFF OPEN    mutants, 24 of 30 caught against 26
===========  ===  =======  ==============  ===========================================

``make signoff`` in that checkout (run 41) gave the verdicts and figures of
runs 29 and 39, and every project check passed. One negative case, the skew
case of ``check-timing-negative``, did not fail on the new layout (skew
0.800 ns, on the limit); it was made stronger at commit 27a8903, and that
target then passed in the same checkout. ``signoff run --release`` on the
top in the same checkout is run 42: SIGNOFF FAIL on its mutant row alone,
31 checks passed, with the figures of run 39. The partition's release run 33
(SIGNOFF PASS) was made on the same partition layout, byte for byte, and was
not repeated (runs/hold_repair.rst, section 7).

4 Views
=======

The hand-off holds the files below. Each checksum is the start of the file's
sha256 in the manifest of run 41 (build/handoff/MANIFEST; the committed
handoff/views/MANIFEST is that of the build of run 39, equal but for the SPEF
lines). The SPEF files carry the date of their extraction,
so their checksums change with every build. The copy of the integration
notes in this hand-off is that of commit 6c0ad95, which still names run 31
and its figures; doc/integration.rst of the repository, updated after the
build, gives those of run 39.

====================================  ================  ==========================================
File                                  sha256 (start)    Content
====================================  ================  ==========================================
gds/monowai_sic.gds                   2fad4843c97d1f6b  top, partitions and SRAMs merged
gds/sic_stage.gds                     48af878bfbd8a577  partition
netlist/monowai_sic_flat.v            aab92bada56c0e22  top flattened through the partitions
netlist/monowai_sic.v                 061f7c3c7881fc59  top, partitions as cells
netlist/sic_stage.v                   661da6b0f12662e8  partition
spef/monowai_sic_slow.spef            3935303b45ca312b  flat parasitics, slow RC corner
spef/monowai_sic_typ.spef             9d6f3eff11087da2  flat parasitics, nominal
spef/monowai_sic_fast.spef            f0af256c3fd5822f  flat parasitics, fast RC corner
sdc/monowai_sic_func_slow.sdc         3bb649eebeeaa06f  top constraints, func, slow
sdc/monowai_sic_func_typ.sdc          0f8708342ca57366  top constraints, func, typ
sdc/monowai_sic_func_fast.sdc         f8ef94cdbf2aa196  top constraints, func, fast
sdc/monowai_sic_shift_slow.sdc        302028bf54e145a3  top constraints, shift, slow
sdc/monowai_sic_shift_typ.sdc         d00b30e897d4ea33  top constraints, shift, typ
sdc/monowai_sic_shift_fast.sdc        54db3ce74d5d3cea  top constraints, shift, fast
sdc/sic_stage_budgets_func_slow.sdc   1ec7c3f6961fb21e  partition budgets, func, slow
sdc/sic_stage_budgets_func_typ.sdc    ceeadbb9044bc548  partition budgets, func, typ
sdc/sic_stage_budgets_func_fast.sdc   81cb1b40950494eb  partition budgets, func, fast
sdc/sic_stage_budgets_shift_slow.sdc  46cc30ba955c849f  partition budgets, shift, slow
sdc/sic_stage_budgets_shift_typ.sdc   acae65c042922653  partition budgets, shift, typ
sdc/sic_stage_budgets_shift_fast.sdc  119e1a832b6d7cbb  partition budgets, shift, fast
lef/monowai_sic.lef                   fb8832eb0d268cfc  top abstract
lef/sic_stage.lef                     19ee0d92ee7c29ba  partition abstract
lib/monowai_sic_slow.lib              71b4a8e42db512bc  top timing view, slow
lib/monowai_sic_typ.lib               65bc3f04d286c9bb  top timing view, typ
lib/monowai_sic_fast.lib              de86a8b56af7d593  top timing view, fast
lib/sic_stage_slow.lib                60462df78518a233  partition timing view, slow
lib/sic_stage_typ.lib                 0ac2f5ffcb5a55de  partition timing view, typ
lib/sic_stage_fast.lib                054fa60c28b6c0fa  partition timing view, fast
pll/sic_pll.lef                       9b5885b159cb435f  PLL abstract
pll/sic_pll_slow.lib                  0faa6cc94c2fcb39  PLL timing view, slow
pll/sic_pll_typ.lib                   0aedc560212fd7b1  PLL timing view, typ
pll/sic_pll_fast.lib                  1d4a83deb566bba9  PLL timing view, fast
pll/sic_pll_model.sv                  16ee02d1ff4ecc1d  PLL behavioural model
doc/integration.rst                   684a0e599a299658  integration notes at 6c0ad95
doc/constraints.rst                   731bc1ee0ea24f2f  timing constraints
====================================  ================  ==========================================

5 Figures
=========

The main figures of the release are listed below, each with the run that
made it. The README gives every target against its figure.

==================================  ==========================  ==================
Figure                              Value                       Run
==================================  ==========================  ==================
setup slack, partition / top        +1.164 / +0.452 ns          29, 39
hold slack, partition / top         +0.098 / +0.049 ns          29, 39
partition utilization               51.1% (586,541 um2)         check-floorplan, 29
top cell area, hold cells           408,895 um2, 476            39, 40
core clock insertion, skew          4.433 ns, 0.518 ns          check-clocks, 39
static drop, partition / top        0.056% / 0.556%             29, 39
power, partition / top              38.10 / 171.71 mW           29, 39
DRC, LVS, antenna                   clean at both levels        29, 39
strict antenna deck, merged top     no marker                   on the GDS of 39
flat timing against sign-off        within 2.7 ps               check-flat-signoff
==================================  ==========================  ==================

6 Open items
============

The items below are open in this release.

- The top is not signed off. Its mutant bar stands at 24 of 30 caught
  against 26. Five survivors are undecided by the sign-off's proofs and
  proved equal at their modules' ports by the project's stand-ins, and one,
  which inverts clk_ref at the PLL, is a miss that the specification allows
  (runs/mutants.rst).
- The top's setup slack fell to +0.452 ns. Its worst path, inside
  u_north_spine, carries two delay cells that the global route repair put on
  its endpoint for a shift-mode crossing path, and was not worked on.
- 348 of the top's 476 hold cells sit on paths between domains that shift
  mode times on one clock; the scan clock balance by delay cells does not
  track the core tree across corners (runs/hold_repair.rst, section 5).
- The block carries no metal fill, and Metal2 to TopMetal1 are below the
  kit's minimum density (integration notes, section 10).
- The SPEF files are not reproducible byte for byte, because of their date
  line.
