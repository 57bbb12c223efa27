=====================================================
Runs 49 to 59: metal revision 02 of the top on spares
=====================================================

1 Change
========

Release 1.4 adds the NEW flag to bit 30 of ROT_PRE and ROT_POST and reads
ID as 0x53494302 (interface specification, section 9). The change is made
on release 1.3's routed and filled top as a metal ECO on the top's spares,
with the partition and every base layer unchanged. eco/rtl.patch gives the
RTL: each meter holds a latch for two core cycles (``rot_changed``), and the
register file keeps one read flag per ROT register in the clk_axi domain.
NEW is the meter's window flag AND (flag not yet read OR latch seen). The
flow stage is described in doc/plan.rst, section 10.

2 Frozen release (run 49)
=========================

The release 1.3 records cited runs/fill.rst, which does not exist, in
comments of flow/monowai_sic.cfg, flow/sic_stage.cfg, flow/extract.tcl and
signoff/monowai_sic.toml. Mending them changed the content of the flow's
settings, so ``make handoff`` rebuilt both levels from synthesis at commit
ae143e8 (8 min 42 s). Every view came out equal to release 1.3's MANIFEST,
the GDS, netlists, LEF, Liberty and SDC byte for byte, and the three flat
SPEF files but for their date line::

    3c3 (GDS, LEF, Liberty, netlists, SDC): no line
    slow spef equal but date
    typ spef equal but date
    fast spef equal but date

3 Layout of the change
======================

The first placement of the 26 gates took the nearest free spare of each
type. It filled west_03 first and put the rest in west_02, 300 um away, so
that a NOR2 drove the ID select across the gap and a NAND2 the read flag of
ROT_POST. The partial sign-off of that layout (run 50) failed electrical on
them::

    fail slew/func/slow_1p08V_125C: 8 pins over; worst spare_west_03_07/S 1.028 ns (at most 0.8)
    spare_west_02_13/Y                      0.800000    0.806383   -0.006383 (VIOLATED)

It also failed frozen, because ``[frozen] layers`` names the layers that
must stay unchanged, and the first configuration had listed the changed
ones. The gates are now assigned to a named cluster: the flag of ROT_PRE in
west_02 and that of ROT_POST in west_03, beside their taps. Every net
between the clusters is driven by a flip-flop, a multiplexer or a buffer.
The ID select taps the register file's own term for an accepted read of ID
(_00653_), which saves three gates, and a spare buffer copies the ROT_PRE
index decode, whose NOR2B_1 driver is weak, into west_02.

The router, with every other net held as fixed shapes, left two notches
between shapes of one changed net on Metal1, which it had hidden beside the
held shapes. A repair pass of the router over the whole layout mended them
by moving two neighbouring nets (_00435_, _01951_). The stage now fills
each such notch with a patch instead, and no other net changes.

In shift mode all trees carry clk_scan, and the read flag of ROT_POST is
clocked 0.17 ns after the latch flags that feed it. Its hold at the fast
corner was +0.029 ns, under the aim of +0.03 ns. Moving that flag to
west_02 gave +0.055 ns but made the router move a via of the tapped net
u_meter_pre.log_done on Metal4, which the stage's mask comparison rejected.
The data of the flag now takes a turn through the spare buffer of west_02
instead, with the flag in west_03: +0.055 ns, and no change above Metal3.

The spares used are listed below (build/monowai_sic_eco/spares_used.txt).

================  ================  ================  ========  ========
Gate              Spare             Master            x (um)    y (um)
================  ================  ================  ========  ========
accept_copy       spare_west_02_08  sg13g2_buf_4      163.680   540.540
index_pre_copy    spare_west_03_08  sg13g2_buf_4      458.400   540.540
age0_pre          spare_west_02_03  sg13g2_dfrbpq_1   157.440   536.760
age1_pre          spare_west_02_00  sg13g2_dfrbpq_1   144.480   532.980
read_pre          spare_west_02_02  sg13g2_dfrbpq_1   144.480   536.760
unchanged_pre     spare_west_02_14  sg13g2_nor2_1     153.600   544.320
unread_pre        spare_west_02_12  sg13g2_nand2_1    149.760   544.320
select_n_pre      spare_west_02_13  sg13g2_nand2_1    151.680   544.320
read_next_pre     spare_west_02_09  sg13g2_nand2_2    167.520   540.540
new_pre           spare_west_02_07  sg13g2_mux2_1     158.880   540.540
flag_pre          spare_west_02_04  sg13g2_mux2_1     144.480   540.540
flag              spare_west_02_05  sg13g2_mux2_1     149.280   540.540
rdata30_next      spare_west_02_06  sg13g2_mux2_1     154.080   540.540
hold_post         spare_west_02_11  sg13g2_buf_2      147.360   544.320
age0_post         spare_west_03_03  sg13g2_dfrbpq_1   452.160   536.760
age1_post         spare_west_03_00  sg13g2_dfrbpq_1   439.200   532.980
read_post         spare_west_03_02  sg13g2_dfrbpq_1   439.200   536.760
unchanged_post    spare_west_03_14  sg13g2_nor2_1     448.320   544.320
unread_post       spare_west_03_12  sg13g2_nand2_1    444.480   544.320
select_n_post     spare_west_03_13  sg13g2_nand2_1    446.400   544.320
read_next_post    spare_west_03_09  sg13g2_nand2_2    462.240   540.540
new_post          spare_west_03_04  sg13g2_mux2_1     439.200   540.540
flag_post         spare_west_03_05  sg13g2_mux2_1     444.000   540.540
select_id_n       spare_west_03_10  sg13g2_inv_4      439.200   544.320
select_id_copy    spare_west_03_21  sg13g2_inv_1      461.760   544.320
rdata0_next       spare_west_03_06  sg13g2_mux2_1     448.800   540.540
rdata1_next       spare_west_03_07  sg13g2_mux2_1     453.600   540.540
================  ================  ================  ========  ========

Each gate's taps lie 97 to 391 um away, and the six new flip-flops sit 31
to 157 um from the clock leaf buffer that they joined, each leaf with 2 to
7 sinks before (build/monowai_sic_eco/eco_clock_sinks.txt). One dfrbpq_1
pin and at most 160 um of wire add about 30 fF to a leaf, which moves its
buffer's delay by a few picoseconds, so the core skew could only grow if a
new sink became the earliest or latest core register. It was expected to
stay at 0.719 ns, and did (section 4).

The stage's comparison with release 1.3's DEF (flow/eco_diff.py) and the
XOR of the two GDS files (``make eco-mask-diff``) agree::

    cells added 0, removed 0, moved, turned or resized 0
    nets added 27, nets with other pins 31, nets with other wiring 58, of which with the same pins 0
    masks changed Metal1 Metal2 Metal3 Via1 Via2
       8/0 xor 1.443 um2, 8/22 1217.731, 19/0 2.405, 10/0 347.408, 10/22 17775.207,
      29/0 7.385, 30/0 831.532, 30/22 12141.466; every other layer equal

Fill on Metal1 to Metal3 was taken out within 4 um of the changed nets'
pins (5,786 shapes) and drawn again after the route (5,827 shapes).
Density over the die moved by less than 0.1 point on each changed layer
(make report-density).

4 Before and after
==================

Release 1.3's top and the ECO top are compared below, with the sign-off's
slack of both in the clean checkout of cedb0b4 (run 56), in ns.

======  ======  ==========  ==========  ==========  ==========
Mode    Corner  Setup 1.3   Setup 1.4   Hold 1.3    Hold 1.4
======  ======  ==========  ==========  ==========  ==========
func    slow    0.297       0.297       0.330       0.260
func    typ     1.889       1.889       0.198       0.139
func    fast    2.567       2.567       0.119       0.070
shift   slow    7.432       7.431       0.283       0.174
shift   typ     7.845       7.844       0.189       0.135
shift   fast    8.052       8.051       0.054       0.054
======  ======  ==========  ==========  ==========  ==========

The worst hold of the functional mode and of shift at slow and typ moves to
the new latch flags, whose two flip-flops in a row sit on leaves 0.18 ns
apart, and stays above the aim of +0.03 ns. The other figures are below.

===============================  ===============  ===============
Figure                           Release 1.3      Release 1.4
===============================  ===============  ===============
core insertion, slow             4.477 ns         4.478 ns
core skew, slow                  0.719 ns         0.719 ns
clk_axi_out to AXI registers     0.231 / 0.100    0.231 / 0.100
top core sinks                   2,120            2,124
clock slew at registers, typ     72.1 ps          103.4 ps
hold cells                       692              692
cells, spares and ties in        22,414           22,414
spares free / in use             288 / 0          261 / 27
Metal1 over the die              43.3%            43.3%
Metal2 over the die              39.1%            39.1%
Metal3 over the die              38.5%            38.5%
Metal4 to TopMetal2              equal            equal
===============================  ===============  ===============

5 Sign-off runs
===============

Runs 50 to 54 took the sign-off in parts while the layout and the bench
were settled. Run 51 (commit 306530f) passed frozen, equiv, rtl, structure,
crossings, electrical, slack, routing, antenna and rebuilt, and failed the
goal of rerouted nets at 59 against 58. A run on a copy of release 1.3's DEF
with one fill shape taken out measured one rerouted net and nothing else,
so the figure counts the changed layers' fill as one, and its bound is 59
(doc/plan.rst, section 10). Run 52 ran the frozen top's mutants again, as
the 'tool:' row asks after a new version: the same 24 of 30 were caught and
the same five survivors were left undecided. Run 53 passed DRC with the
density deck (1,613 s), LVS, antenna, grid and placement on the ECO's GDS.

Run 54 failed the design check on the first patched bench::

    fail bench/runs: 18 runs (at most 12)
    fail bench/inside: 11 places where the bench reaches inside the design

and gatesim and mutants could not build it. Its reads around each latch
had been placed by probes of the meters. The bench now folds its new tests
into the AXI, reset and rate runs, 12 runs in all, places those reads from
its own word times and judges them from the AXI data alone. Design, bench,
coverage (99.79% of lines, 98.57% of branches) and gatesim then passed, the
runs taking 24.6 s together in Verilator (run 55, at 152839d). The mutants
of run 55 were the frozen top's 30 and 20, and the same five survivors were
left undecided, so the ECO's configuration carries the frozen top's 'tool:'
row with its figure, 24 of 30 caught.

6 make signoff in a clean checkout (run 56)
===========================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of cedb0b4
in 2 h 2 min. It rebuilt release 1.3 to its MANIFEST's checksums but for the
SPEF date lines and the integration notes, made the ECO to the same GDS and
DEF as the working build, and ran the sign-off on each level::

    SIGNOFF PASS sic_stage: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN monowai_sic (not signed off): 30 passed; open: mutants
    SIGNOFF FAIL monowai_sic_eco (not signed off): 19 passed; failed: design, bench, coverage, gatesim, size, equiv, rtl, macros, power, ir, levels, goals
            error run: files.synth: there is no file build/monowai_sic_eco/synth.v
            fail files: 31 named files do not exist: build/eco/src/rtl/common/sic_clock_buffer.sv, ...

The layout needs neither the patched sources nor their synthesis, so the
target had built neither. Commit f214882 makes ``make eco-handoff`` build
them. In the same checkout, pulled to f214882, ``make eco-synth`` built
them and the changed top's whole run was made again with ``--record``, on
the same layout::

    SIGNOFF OPEN monowai_sic_eco (not signed off): 31 passed; open: mutants; not applicable: faults, record
    OPEN  mutants      1 of 2 items passed, 993 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

This time the check's proof decided survivor 4 (equivalent) and left 2, 6,
17 and 22 undecided, so the 'tool:' row's figure stands at 25 of 30. The
frozen, goals (nets_rerouted 59, cells added, removed, moved and resized 0),
DRC with the density deck, LVS, gatesim, power (167.03 mW against 166.99)
and IR drop (0.539%) items passed. Every project check and negative case of
the target passed; the ECO's checks (``make eco-checks``) were run again in
the checkout against this run's output. The clock slew at the registers
rose from 72.1 to 103.4 ps at the typical corner against the limit of
150 ps, on the new flip-flops, which sit up to 157 um from their leaf
buffers. The whole ``make signoff`` from a clean checkout and the release
runs followed in runs 57 to 59 (section 7).

7 make signoff and the release runs in a clean checkout (runs 57 to 59)
=======================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a new clean checkout of
09d6faf, with an empty build folder, in 1 h 43 min (run 57): both levels of
release 1.3 and their hand-off views in 7 min, the ECO and its views in
4 min, the partition's sign-off in 15 min, the frozen top's and the changed
top's in 24 min each, the project's checks in 24 min and their negative
cases in 4 min. The three verdicts came from the one target::

    SIGNOFF PASS sic_stage: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN monowai_sic (not signed off): 30 passed; open: mutants; not applicable: frozen, faults, record
    SIGNOFF OPEN monowai_sic_eco (not signed off): 31 passed; open: mutants; not applicable: faults, record
    make signoff: failed: monowai_sic monowai_sic_eco

The target fails, as it must, because the tops are not SIGNOFF PASS. Every
project check, the ECO's (``make eco-checks``) among them, and every
negative case passed. ``--record`` left runs/signoff.csv as it was, and
every figure of the three report.json files equals run 56's but the
simulation times and the frozen top's mutant figure. Each hand-off file of
release 1.3 and of release 1.4 is byte for byte the one that run 56 built,
but for the SPEF date lines, the integration notes and the manifests, so
release 1.3's MANIFEST holds again. The flat timing, clock, fill bound and
mask comparison figures of the ECO equal section 4's.

The mutant check was taken again on both tops, as the 'tool:' rows ask.
Both drew the same 30 and 20 mutants as before. At the frozen top the
check proved survivor 4 equivalent this time and left 2, 6, 17 and 22
undecided, 25 of 30 (742 s); at the changed top it gave the same, as in
run 56 (906 s). Survivor 26 stays a miss at both. The rows stand.

``signoff run --release`` then ran in the same checkout, one level at a
time, each with its own folder:

- the partition (run 58, 10 min): SIGNOFF PASS, 31 passed, the record
  check among them (every figure within its bound of runs/signoff.csv);
- the changed top (run 59, 26 min): SIGNOFF FAIL on mutants alone, 32
  passed, record, [frozen], goals and DRC with the density deck among
  them. A release admits no open item, so the mutant row, open under its
  'tool:' reason, fails there; the check left the same survivors::

      FAIL  mutants      1 of 2 items passed, 968 s
              fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
      SIGNOFF FAIL monowai_sic_eco (not signed off): 32 passed; failed: mutants; not applicable: faults

The frozen top's release run was not repeated; it failed the same way on
release 1.3 (run 48).

The timing views of the hand-off were read by a new project check,
``make check-view-corners`` (commit c093100), run from the main tree on
this checkout's hand-off folders: every delay arc of the views of the
partition, release 1.3's top and the changed top is ordered fast < typ <
slow, the fast view's smallest delays lying at 0.39 to 0.53 of the slow
view's, and each view has its own corner's nominal voltage and
temperature. Each view is written in a session with only its own corner
loaded (flow/views.tcl), so the fast view cannot carry the slow corner's
delays. The check fails, as it must, on the partition's slow view named as
its fast one, on an arc taken out of the typical view and on a missing
view.

The layout stages load the slow and fast corners in one session, in which
a divided clock could take the slow corner's latency up to its divider at
the fast corner too, so that the flow would repair hold misses that the
sign-off, one corner a session, does not see. ``make corner-latency``
(flow/corner_latency.tcl) reads a routed level once with both corners and
once with the fast corner alone, and reports each clock's register arrivals
and each path group's worst hold at the fast corner. On run 57's layouts of
the partition, release 1.3's top and the changed top, every clock's
arrivals agree to 0.1 ps between the two sessions, the divided clk_axi's
among them (late mean 1.9344 ns at the frozen top, 1.9350 ns at the
changed top). The worst hold of each group agrees too, but for the
partition's clk_core and asynchronous groups, which the session of two
corners reads 5.3 and 5.2 ps worse (0.0769 against 0.0822 ns), and the
top's clk_mdms output paths, which it reads 13.3 ps better (0.1568
against 0.1435 ns), where the port budgets count from a reference register
that the constraints pick at the session's first corner. The flow's hold
repair therefore saw no slow latency at the fast corner; it repaired the
partition with at most 5 ps of extra margin, and the top's clk_mdms outputs
with 13 ps less than a session of one corner reads, which the sign-off's
own hold at the fast corner (+0.054 ns in shift, +0.070 ns in func) covers.

8 Continuous integration
========================

CI (``.ci/run``, an empty HOME, a clean clone) passed at commit 71126a2 in
767 s, of which the function checks of the partition, the frozen top and
the changed top, side by side, took 570 s. At cedb0b4 it had passed in
901 s while the clean build of run 56 ran beside it. At 8c93f5f, with the
records of runs 57 to 59, it passed in 793 s.
