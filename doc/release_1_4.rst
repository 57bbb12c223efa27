=====================
Release 1.4
=====================

1 Design
========

Release 1.4 of monowai-sic is metal revision 02 of the hard block
``monowai_sic``: the top level with the PLL black box and four instances of
the hardened partition ``sic_stage``, in IHP SG13G2 at a core clock of
117.9648 MHz. It differs from release 1.3 (doc/release_1_3.rst) in the top's
Metal1 to Metal3 and Via1 and Via2 alone. The integration notes
(doc/integration.rst) describe the block, and their section 12 what this
release changes.

2 Changes since release 1.3
===========================

- ROT_PRE and ROT_POST carry the NEW flag in bit 30, and ID reads
  0x53494302, whose low byte is the metal revision (interface
  specification, section 9). Software written for release 1.3 runs
  unchanged.
- The change is a metal ECO of release 1.3's routed and filled top on 27 of
  its 288 spares, in the west clusters west_02 and west_03. No cell is added,
  removed, moved or resized, and no other net than the 58 of the change is
  drawn again.
- The RTL, testbench, model and cases of the change are patches in eco/,
  applied by make to a copy; release 1.3's sources and scripts are unchanged,
  and make rebuilds release 1.3 to the checksums of its MANIFEST.
- The ECO has its own sign-off configuration, signoff/monowai_sic_eco.toml,
  with the same locked limits and a [frozen] table whose start is release
  1.3's DEF.

runs/metal_eco.rst records the runs, and doc/plan.rst, section 10, the
mapping and the masks.

3 Sign-off
==========

``make signoff`` was run with ``--record`` in a clean checkout of commit
09d6faf, with an empty build folder (run 57). It built both levels of
release 1.3 to the checksums of release 1.3's MANIFEST (but for the SPEF
date lines and the integration notes), made the ECO on that top, built its
hand-off views, ran the sign-off on each level and then every project check
and negative case, which all passed. ``signoff run --release`` then ran on
the partition (run 58) and on the changed top (run 59) in the same
checkout, one at a time. The verdicts are below. An earlier clean run at
cedb0b4 (run 56) had failed the changed top on the patched sources and
their synthesis, which the target did not yet build (commit f214882
mended it); run 57 gave every figure of run 56 again.

================  ===  =======  ==============  ===========================================
Level             Run  Commit   Verdict         Open
================  ===  =======  ==============  ===========================================
sic_stage         57   09d6faf  SIGNOFF PASS    nothing
monowai_sic       57   09d6faf  SIGNOFF OPEN    mutants, 25 of 30 caught against 26
monowai_sic_eco   57   09d6faf  SIGNOFF OPEN    mutants, 25 of 30 caught against 26
sic_stage         58   09d6faf  SIGNOFF PASS    nothing (``--release``)
monowai_sic_eco   59   09d6faf  SIGNOFF FAIL    mutants (``--release`` admits no open item)
================  ===  =======  ==============  ===========================================

4 Views
=======

The hand-off of release 1.4 holds the files below, built by
``make eco-handoff`` in run 57, byte for byte as in run 56 but for the SPEF
date lines and the integration notes. Each checksum is the start of the file's
sha256 in handoff/records/release_1_4/MANIFEST, and the third column says whether it
equals release 1.3's. The top's LEF differs only in its first line, which
names the folder it was written from. The SPEF files carry the date of their
extraction.

====================================  ================  ================  ============================================
File                                  sha256 (start)    Release 1.3       Content
====================================  ================  ================  ============================================
gds/monowai_sic.gds                   5defcf27e707ccd5  new               top, partitions and SRAMs merged, with fill
gds/sic_stage.gds                     c2f68519517f8998  equal             partition, with its fill
netlist/monowai_sic_flat.v            7ebf4b962aedc06a  new               top flattened through the partitions
netlist/monowai_sic.v                 abaf21a88c679c4a  new               top, partitions as cells, with its spares
netlist/sic_stage.v                   c2c14189300602c5  equal             partition, with its spares
spef/monowai_sic_slow.spef            a0132fad013d34e2  new               flat parasitics, slow RC corner
spef/monowai_sic_typ.spef             1d9cb6c9d7b98584  new               flat parasitics, nominal
spef/monowai_sic_fast.spef            d1db51423cd2f0b1  new               flat parasitics, fast RC corner
sdc/monowai_sic_func_slow.sdc         de0272434d244997  new               top constraints, func, slow
sdc/monowai_sic_func_typ.sdc          a6c4e6ca1c09d7a4  new               top constraints, func, typ
sdc/monowai_sic_func_fast.sdc         1af4d82d4ea262ed  new               top constraints, func, fast
sdc/monowai_sic_shift_slow.sdc        c8d60f568248dc2c  new               top constraints, shift, slow
sdc/monowai_sic_shift_typ.sdc         bfff3bdb079c6968  new               top constraints, shift, typ
sdc/monowai_sic_shift_fast.sdc        b569358db56ee292  new               top constraints, shift, fast
sdc/sic_stage_budgets_func_slow.sdc   ab3cdec3f3733c8f  equal             partition budgets, func, slow
sdc/sic_stage_budgets_func_typ.sdc    84ae58a72b841fcc  equal             partition budgets, func, typ
sdc/sic_stage_budgets_func_fast.sdc   f9b35748aacd420c  equal             partition budgets, func, fast
sdc/sic_stage_budgets_shift_slow.sdc  17bc034d70bd4bcd  equal             partition budgets, shift, slow
sdc/sic_stage_budgets_shift_typ.sdc   5e040a9e95a44528  equal             partition budgets, shift, typ
sdc/sic_stage_budgets_shift_fast.sdc  663851388e911c5e  equal             partition budgets, shift, fast
lef/monowai_sic.lef                   6da793339e94ffc2  header line       top abstract
lef/sic_stage.lef                     c1289f7ef1f83ff6  equal             partition abstract
lib/monowai_sic_slow.lib              93495445377286ca  new               top timing view, slow
lib/monowai_sic_typ.lib               20bba5c9a78a4152  new               top timing view, typ
lib/monowai_sic_fast.lib              43f0c19ad936b552  new               top timing view, fast
lib/sic_stage_slow.lib                3ec14df611db99b1  equal             partition timing view, slow
lib/sic_stage_typ.lib                 64d3f2be2a70acd9  equal             partition timing view, typ
lib/sic_stage_fast.lib                bbad93be6b468610  equal             partition timing view, fast
pll/sic_pll.lef                       9b5885b159cb435f  equal             PLL abstract
pll/sic_pll_slow.lib                  0faa6cc94c2fcb39  equal             PLL timing view, slow
pll/sic_pll_typ.lib                   0aedc560212fd7b1  equal             PLL timing view, typ
pll/sic_pll_fast.lib                  1d4a83deb566bba9  equal             PLL timing view, fast
pll/sic_pll_model.sv                  16ee02d1ff4ecc1d  equal             PLL behavioural model
doc/integration.rst                   96d64ac5d1c4e64e  new               integration notes at 09d6faf
doc/constraints.rst                   731bc1ee0ea24f2f  equal             timing constraints
====================================  ================  ================  ============================================

5 Figures
=========

The main figures of the release are listed below, each with the run that
made it. The README gives every target against its figure.

==================================  ==========================  ==================
Figure                              Value                       Run
==================================  ==========================  ==================
setup slack, partition / top        +1.226 / +0.297 ns          56, 57
hold slack, partition / top         +0.092 / +0.054 ns          56, 57
cells added, removed, moved         0, 0, 0                     56, 57 (frozen, goals)
nets rerouted                       59 (58 nets and fill)       56, 57 (goals)
masks changed                       Metal1, Via1, Metal2,       eco-mask-diff, 57
                                    Via2, Metal3
spares used / free, top             27 / 261                    eco-spares-table
core clock insertion, skew          4.478 ns, 0.719 ns          eco-checks, 57
static drop, partition / top        0.046% / 0.539%             56, 57
DRC, LVS, antenna                   clean at both levels        56, 57
==================================  ==========================  ==================

6 Open items
============

The items below are open in this release.

- The top is not signed off, in release 1.3 or 1.4. Its mutant bar stands
  at 25 of 30 caught in run 57 at both tops (24 of 30 for release 1.3 in
  earlier runs, where the check left one more survivor undecided) against
  26.
  The survivors that the sign-off's proofs leave undecided are proved equal
  at their modules' ports by the project's stand-ins, and one, which inverts
  clk_ref at the PLL, is a miss that the specification allows
  (runs/mutants.rst).
- ``signoff run --release`` gives SIGNOFF FAIL on the changed top (run 59)
  on its mutant row alone, since a release admits no open item; the
  partition passes it (run 58).
- The clock slew at the top's registers rose from 72 to 103 ps at the
  typical corner, against the limit of 150 ps.
- The top's spare grid reaches the east end only over about 620 um
  (doc/plan.rst, section 8).
- The extraction reads no fill, so the hand-off SPEF leaves it out.
- The core skew over both levels is 0.719 ns against its limit of 0.8 ns.
- The SPEF files are not reproducible byte for byte, because of their date
  line.
