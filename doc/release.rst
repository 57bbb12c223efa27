=====================
Release 1.0
=====================

1 Design
========

Release 1.0 of monowai-sic is the hard block ``monowai_sic``: the top level
with the PLL black box and four instances of the hardened partition
``sic_stage``, in IHP SG13G2 at a core clock of 117.9648 MHz. The
integration notes (doc/integration.rst) describe its outline, pins, power,
clocks, resets, scan and port budgets.

2 Sign-off
==========

The views of section 3 were built by ``make handoff`` from a clean checkout of
commit 8bc31c1 (run 25). The whole sign-off runs of both levels were made on
the same layouts, and their verdicts are given below.

===========  ===  =======  ==============  ===========================================
Level        Run  Commit   Verdict         Open
===========  ===  =======  ==============  ===========================================
sic_stage    20   bcb1d35  SIGNOFF PASS    nothing
monowai_sic  21   7097899  SIGNOFF OPEN    mutants, 23 of 30 caught against 26
===========  ===  =======  ==============  ===========================================

``make signoff`` in that checkout (run 25) gave the verdicts and figures of
runs 20 and 21. ``signoff run --release`` was then run on each level in the
same checkout, brought to commit f6aee35, which changes only records and a
negative test case. The partition passed (run 26: SIGNOFF PASS, 31 checks).
The top
failed on its mutant bar alone (run 27: SIGNOFF FAIL, 31 checks passed),
because the release bars allow no open item.

3 Views
=======

The hand-off holds the files below. Each checksum is the start of the file's
sha256 in the manifest of run 25 (build/handoff/MANIFEST, committed as
handoff/views/MANIFEST). The SPEF files carry the date of their extraction,
so their checksums change with every build. The GDS, netlists, LEF and
Liberty files were equal, byte for byte, to those of the build in which runs
20 and 21 were made. The top's SDCs differ from that build's, because the
SDC writer was mended in between (runs/closure_signoff.rst, section 6.2).

====================================  ================  ==========================================
File                                  sha256 (start)    Content
====================================  ================  ==========================================
gds/monowai_sic.gds                   15f359d19156e8df  top, partitions and SRAMs merged
gds/sic_stage.gds                     9d02546fa10991bd  partition
netlist/monowai_sic_flat.v            6c5704015ab657fa  top flattened through the partitions
netlist/monowai_sic.v                 e5b333e252723743  top, partitions as cells
netlist/sic_stage.v                   059ba3ec7782fb4c  partition
spef/monowai_sic_slow.spef            2f30a4741982e368  flat parasitics, slow RC corner
spef/monowai_sic_typ.spef             53e550e298e03475  flat parasitics, nominal
spef/monowai_sic_fast.spef            69e4b35f2e8bd836  flat parasitics, fast RC corner
sdc/monowai_sic_func_slow.sdc         f5331bc2218996d9  top constraints, func, slow
sdc/monowai_sic_func_typ.sdc          52302e4eadf34aee  top constraints, func, typ
sdc/monowai_sic_func_fast.sdc         554abbd5be88c6ae  top constraints, func, fast
sdc/monowai_sic_shift_slow.sdc        e9267a3a392ec8ff  top constraints, shift, slow
sdc/monowai_sic_shift_typ.sdc         d5e3df1729448a19  top constraints, shift, typ
sdc/monowai_sic_shift_fast.sdc        b0ce1344c5c50e81  top constraints, shift, fast
sdc/sic_stage_budgets_func.sdc        a7dfc4963660fc28  partition budgets, func
sdc/sic_stage_budgets_shift.sdc       f08393947841aa03  partition budgets, shift
lef/monowai_sic.lef                   d036b1f37a36a3c6  top abstract
lef/sic_stage.lef                     d84cea1b41be7327  partition abstract
lib/monowai_sic_slow.lib              d3652e0dcce86c55  top timing view, slow
lib/monowai_sic_typ.lib               5c23e5cf3324e6fd  top timing view, typ
lib/monowai_sic_fast.lib              cc0a70477eba300d  top timing view, fast
lib/sic_stage_slow.lib                50d3cf73e8f999a9  partition timing view, slow
lib/sic_stage_typ.lib                 7998b3aa260aabd2  partition timing view, typ
lib/sic_stage_fast.lib                46dfa78511fe6914  partition timing view, fast
pll/sic_pll.lef                       9b5885b159cb435f  PLL abstract
pll/sic_pll_slow.lib                  0faa6cc94c2fcb39  PLL timing view, slow
pll/sic_pll_typ.lib                   0aedc560212fd7b1  PLL timing view, typ
pll/sic_pll_fast.lib                  1d4a83deb566bba9  PLL timing view, fast
pll/sic_pll_model.sv                  16ee02d1ff4ecc1d  PLL behavioural model
doc/integration.rst                   48f4d681a41ed859  integration notes at 8bc31c1
doc/constraints.rst                   0ee17c68bcd40e3a  timing constraints
====================================  ================  ==========================================

4 Figures
=========

The main figures of the release are listed below, each with the run that
made it. The README gives every target against its figure.

==================================  ==========================  ==================
Figure                              Value                       Run
==================================  ==========================  ==================
setup slack, partition / top        +0.534 / +0.214 ns          20, 21
hold slack, partition / top         +0.100 / +0.114 ns          20, 21
core clock insertion, skew          4.231 ns, 0.383 ns          check-clocks, 21
static drop, partition / top        0.066% / 0.557%             20, 21
power, partition / top              38.10 / 172.30 mW           20, 21
DRC, LVS, antenna                   clean at both levels        20, 21
strict antenna deck, merged top    no marker                   on the GDS of 21
flat timing against sign-off        within 1 ps                 25
==================================  ==========================  ==================

5 Open items
============

The items below are open in this release.

- The top is not signed off. Its mutant bar stands at 23 of 30 caught
  against 26. Five survivors are undecided by the sign-off's proofs and
  proved equal at their modules' ports by the project's stand-ins, and two,
  which invert the core clock at its mux
  and clk_ref at the PLL, are misses (runs/mutants.rst).
- The block carries no metal fill, and Metal2 to TopMetal1 are below the
  kit's minimum density (integration notes, section 10).
- The partition's utilization is 52.003%, 34 um2 over the 52% target, which
  the project's floorplan check fails.
- The SPEF files are not reproducible byte for byte, because of their date
  line.
