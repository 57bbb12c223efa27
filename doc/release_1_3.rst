=====================
Release 1.3
=====================

1 Design
========

Release 1.3 of monowai-sic is the hard block ``monowai_sic``: the top level
with the PLL black box and four instances of the hardened partition
``sic_stage``, in IHP SG13G2 at a core clock of 117.9648 MHz. The
integration notes (doc/integration.rst) describe its outline, pins, power,
clocks, resets, scan, port budgets, fill and spare cells.

2 Changes since release 1.2
===========================

- Both levels carry metal fill to the kit's density rules, in the database,
  the DEF and the GDS. The partition's fill stays in its own cell. The top's
  sign-off judges the density rules on the merged block, and all are met.
- Both levels carry spare cells: 378 in the partition and 288 in the top, in
  clusters of four flip-flops, four multiplexers, NAND, NOR, inverter and
  buffer cells, with their inputs tied low. ``make spares-near`` finds the
  free spares of a type nearest a point.
- The routed repair also times corners with the fill as ground wires, since
  the extraction reads no fill, and ``make check-fill-bound`` holds every
  slack positive with it.
- The top's core reset reaches the four partitions through a buffer of its
  own.

The RTL and the constraints are unchanged. runs/fill_and_spares.rst records
the runs.

3 Sign-off
==========

The views of section 4 were built by ``make handoff`` in a clean checkout of
commit ec5f3da, within ``make signoff`` with ``--record`` (run 46). They are
equal, byte for byte, to those of the build in which runs 43 to 45 were
made, but for the date line of the three flat SPEF files. The verdicts of
the whole sign-off runs on these layouts are given below.

===========  ===  =======  ==============  ===========================================
Level        Run  Commit   Verdict         Open
===========  ===  =======  ==============  ===========================================
sic_stage    43   9510288  SIGNOFF PASS    nothing
sic_stage    46   ec5f3da  SIGNOFF PASS    nothing
monowai_sic  46   ec5f3da  SIGNOFF OPEN    mutants, 24 of 30 caught against 26
sic_stage    47   ec5f3da  release PASS    nothing
monowai_sic  48   ec5f3da  release FAIL    mutants, 24 of 30 caught against 26
===========  ===  =======  ==============  ===========================================

In run 46 every project check passed but the scan shift check, which
counted the partition's spare flip-flops as flops left out of the chains,
and its negative target, whose first case stopped on that count. The check
was fixed at commit b7d73a2, and both then passed in the same checkout. The
target fails because the top is not SIGNOFF PASS.

``signoff run --release`` was then run on each level in the same checkout,
each with its own output folder. The partition gave SIGNOFF PASS, 31 checks
passed (run 47, 22 minutes), and the top SIGNOFF FAIL on its mutant row
alone, 31 checks passed, with the figures of run 46 (run 48, 38 minutes).
A release of over 10,000 cells leaves the kit's extra DRC rules out, which
runs 43 and 46 ran and passed.

4 Views
=======

The hand-off holds the files below. Each checksum is the start of the file's
sha256 in the manifest of run 46, which handoff/views/MANIFEST holds. The
SPEF files carry the date of their extraction, so their checksums change
with every build.

====================================  ================  ==============================================
File                                  sha256 (start)    Content
====================================  ================  ==============================================
gds/monowai_sic.gds                   49c7f47aa0547090  top, partitions and SRAMs merged, with fill
gds/sic_stage.gds                     c2f68519517f8998  partition, with its fill
netlist/monowai_sic_flat.v            8eaea8c8e29080fa  top flattened through the partitions
netlist/monowai_sic.v                 94f0d5ca1354cdd1  top, partitions as cells, with its spares
netlist/sic_stage.v                   c2c14189300602c5  partition, with its spares
spef/monowai_sic_slow.spef            6b14a2f2e1ef4c44  flat parasitics, slow RC corner
spef/monowai_sic_typ.spef             3d6c1779a3375ae4  flat parasitics, nominal
spef/monowai_sic_fast.spef            39e4e7dee1dfe79f  flat parasitics, fast RC corner
sdc/monowai_sic_func_slow.sdc         59d3f2b7b2963e05  top constraints, func, slow
sdc/monowai_sic_func_typ.sdc          a2b5dd42a168ae11  top constraints, func, typ
sdc/monowai_sic_func_fast.sdc         102d988849724512  top constraints, func, fast
sdc/monowai_sic_shift_slow.sdc        c6320b58ddd5a78a  top constraints, shift, slow
sdc/monowai_sic_shift_typ.sdc         e7041e8f8394ae25  top constraints, shift, typ
sdc/monowai_sic_shift_fast.sdc        433728ba2d8300d5  top constraints, shift, fast
sdc/sic_stage_budgets_func_slow.sdc   ab3cdec3f3733c8f  partition budgets, func, slow
sdc/sic_stage_budgets_func_typ.sdc    84ae58a72b841fcc  partition budgets, func, typ
sdc/sic_stage_budgets_func_fast.sdc   f9b35748aacd420c  partition budgets, func, fast
sdc/sic_stage_budgets_shift_slow.sdc  17bc034d70bd4bcd  partition budgets, shift, slow
sdc/sic_stage_budgets_shift_typ.sdc   5e040a9e95a44528  partition budgets, shift, typ
sdc/sic_stage_budgets_shift_fast.sdc  663851388e911c5e  partition budgets, shift, fast
lef/monowai_sic.lef                   f26e995b6eab175e  top abstract
lef/sic_stage.lef                     c1289f7ef1f83ff6  partition abstract
lib/monowai_sic_slow.lib              3f884b393a02e6b1  top timing view, slow
lib/monowai_sic_typ.lib               6c8eb2683b8a9b54  top timing view, typ
lib/monowai_sic_fast.lib              87aefc47e95105c4  top timing view, fast
lib/sic_stage_slow.lib                3ec14df611db99b1  partition timing view, slow
lib/sic_stage_typ.lib                 64d3f2be2a70acd9  partition timing view, typ
lib/sic_stage_fast.lib                bbad93be6b468610  partition timing view, fast
pll/sic_pll.lef                       9b5885b159cb435f  PLL abstract
pll/sic_pll_slow.lib                  0faa6cc94c2fcb39  PLL timing view, slow
pll/sic_pll_typ.lib                   0aedc560212fd7b1  PLL timing view, typ
pll/sic_pll_fast.lib                  1d4a83deb566bba9  PLL timing view, fast
pll/sic_pll_model.sv                  16ee02d1ff4ecc1d  PLL behavioural model
doc/integration.rst                   fdc25287e9c503d8  integration notes at ec5f3da
doc/constraints.rst                   731bc1ee0ea24f2f  timing constraints
====================================  ================  ==============================================

5 Figures
=========

The main figures of the release are listed below, each with the run that
made it. The README gives every target against its figure.

==================================  ==========================  ==================
Figure                              Value                       Run
==================================  ==========================  ==================
setup slack, partition / top        +1.226 / +0.297 ns          43, 46
hold slack, partition / top         +0.092 / +0.054 ns          43, 46
partition utilization               50.7%, 51.4% with spares    check-utilization
spares and ties, partition / top    378 + 105 / 288 + 80        spares-table
top cell area, hold cells           421,095 um2, 692            45, final netlist
core clock insertion, skew          4.477 ns, 0.719 ns          check-clocks
static drop, partition / top        0.046% / 0.539%             43, 45
power, partition / top              36.85 / 166.99 mW           43, 45
density, lowest margins             Activ 36.8%, Metal3 38.5%   44, 46
DRC, LVS, antenna                   clean at both levels        43, 46
strict antenna deck, merged top     no marker                   hand-off GDS
==================================  ==========================  ==================

6 Open items
============

The items below are open in this release.

- The top is not signed off. Its mutant bar stands at 24 of 30 caught
  against 26. Five survivors are undecided by the sign-off's proofs and
  proved equal at their modules' ports by the project's stand-ins, and one,
  which inverts clk_ref at the PLL, is a miss that the specification allows
  (runs/mutants.rst).
- The extraction reads no fill, so the hand-off SPEF leaves it out. Its
  grounded bound is met at both levels, but the partition's timing views
  under the top's bound are written without fill.
- The core skew over both levels is 0.719 ns against its limit of 0.8 ns.
- The SPEF files are not reproducible byte for byte, because of their date
  line.
