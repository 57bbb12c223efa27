==============================================
Runs 20 and 21: both levels on closing layouts
==============================================

1 Changes
=========

Three changes to the layout came after the partition's whole run 19
(commit d191518) and reached a whole sign-off here for the first time.

- The estimate SRAM pair of the partition stands 15.36 um off the west core
  edge, and the scan columns are 80 um wide (commit 6e7feb5, run 14), which
  removed the global-route overflow beside the pair.
- The top's clock tree stage repairs hold with a margin of 0.05 ns in place
  of 0.15 ns (commit dabc90d). The routed repair holds hold on the sign-off's
  parasitics with its own margin of 0.05 ns, so the larger margin only added
  delay cells that the routed layout does not need and cost setup on the
  partitions' reset and port paths.
- The AXI divider takes its clock from a buffer of its own beside it, and the
  tree level that the divider tap chooses drives that buffer's input (commit
  3d50373).

The last change answers a failure of the sign-off's clocks check on the
first top built with the new margin (dabc90d, in a whole run that was
stopped once the check had failed)::

    FAIL  clocks       17 of 19 items passed, 357 s
          fail slew/func/typ_1p20V_25C: 365.29 ps (at most 150),
          u_clock_reset.axi_divider$_DFF_PP0_/CLK; 1 of 3599 pins over

The tap chosen by arrival was the output of clkbuf_11_0__f__00380_, a
sg13g2_buf_16 in the north channel at x = 1770 um, 2.2 mm of wire from the
divider at (331, 563) um. The routed repair sizes up a clock buffer only
below sg13g2_buf_16, so nothing mended the wire. With a sg13g2_buf_4 beside
the divider, the tap moves one level up (clknet_10_0_0__00380_, 1.582 ns
earlier, the buffer taking 0.150 ns), the routed repair sizes the tap's driver
up one step, and the clocks check passes (``--only
clocks,slack,electrical``, build/so_top_clocks).

The top's sign-off now reads the partition through its hand-off LEF,
Liberty and GDS (build/handoff/), and ``--only levels`` accepts the hand-off
GDS as the one that the partition's run passed.

2 Whole runs
============

Each level was run whole with ``--record``, the partition first (run 20,
commit bcb1d35, 29 minutes) and the top after it (run 21, commit 7097899, 31
minutes). Both renewed their rows of runs/signoff.csv. The last lines were::

    SIGNOFF PASS sic_stage: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN monowai_sic (not signed off): 30 passed; open: mutants;
        not applicable: frozen, faults, record

The top's DRC, LVS, antenna, drop, gate-level simulation, levels and
rebuilt checks all passed. Its mutant check gave the same seven survivors
in the same draw as before, 23 of 30 caught against 26 (runs/mutants.rst).
The main figures of both runs are listed below.

=============================  ===============  ===============
Figure                         sic_stage        monowai_sic
=============================  ===============  ===============
setup slack, worst (ns)        +0.534           +0.214
hold slack, worst (ns)         +0.100           +0.114
cell area (um2)                596,794          424,459
power (mW)                     38.10            172.30
static drop VDD, VSS           0.066%, 0.034%   0.557%, 0.525%
synthesized cells              29,244           15,014
=============================  ===============  ===============

3 Flow against sign-off
=======================

The table compares the flow's final timing (build/LEVEL/timing.txt) with
the worst setup-class and hold-class slack of the sign-off's slack check in
each mode and corner (report.json of runs 20 and 21), in ns.

===========  =====  ======  ==========  ==========  ==========  ==========
Level        Mode   Corner  Flow setup  Sign-off    Flow hold   Sign-off
                                        setup                   hold
===========  =====  ======  ==========  ==========  ==========  ==========
sic_stage    func   slow    +0.534      +0.5339     +0.279      +0.2782
sic_stage    func   typ     +1.351      +1.3511     +0.172      +0.1714
sic_stage    func   fast    +1.803      +1.8032     +0.100      +0.1000
sic_stage    shift  slow    +11.567     +11.567     +0.278      +0.2782
sic_stage    shift  fast    +12.836     +12.836     +0.100      +0.1000
monowai_sic  func   slow    +0.213      +0.2137     +0.356      +0.3567
monowai_sic  func   typ     +1.682      +1.6791     +0.212      +0.2123
monowai_sic  func   fast    +2.499      +2.5011     +0.115      +0.1145
monowai_sic  shift  slow    +7.271      +7.2710     +0.356      +0.3566
monowai_sic  shift  fast    +7.994      +7.9945     +0.115      +0.1145
===========  =====  ======  ==========  ==========  ==========  ==========

Every figure lies within 3 ps of the sign-off's. Against the earlier runs the
margins moved as follows.

====================================  ==========  ==========  ==========
Figure                                Runs 8, 9   Run 12      Runs 20, 21
====================================  ==========  ==========  ==========
partition setup, slow (ns)            +0.484      +0.481      +0.534
partition hold, fast (ns)             +0.021      +0.101      +0.100
top setup, slow (ns)                  +0.026      +0.097      +0.214
top hold, fast (ns)                   +0.054      +0.149      +0.114
top hold cells (named by the repair)  2,127       1,779       1,765
====================================  ==========  ==========  ==========

Both levels now meet the aims of +0.10 ns setup and +0.03 ns hold in every
mode and corner.

4 Hold cells
============

``make report-hold-cells HOLD_RECORD=build/signoff/monowai_sic`` traced the
1,765 hold cells of run 21 (943 delay cells, 822 buffers). The tree stage
inserted 779 delay cells, against 1,261 at run 9 with the larger margin, and
the repairs on global routes and on the routed layout added the other 986.
The count by class was:

====================  =====  =====  =======
Class                 Cells  Delay  Buffers
====================  =====  =====  =======
other                 904    274    630
other crossing        625    488    137
AXI to core           81     76     5
synchronizers         72     59     13
partition pin to top  49     34     15
core to AXI           20     6      14
scan shift            14     6      8
====================  =====  =====  =======

The total fell by 14 cells only. The trial of run 12 with the same tree
margin gave 1,287 on the d191518 partition, with the divider on its older
tap. Most cells fall in the classes "other" and "other crossing", whose
causes on the layout of run 9 are given in runs/hold_cells.rst. No class was
changed here.

5 Not checked
=============

The sign-off's antenna check reads the partitions by their abstracts. The
kit's KLayout antenna deck was therefore run on the merged top GDS of the
hand-off (gds/monowai_sic.gds, sha256 starting 15f359d19156e8df, the GDS of
run 21), in a copy that counts a diode only where it joins the net below the
layer under test, as the sign-off's closing notes give it. It ran for 26
minutes and reported no marker in any of its 31 rules. That run is not a
project check and has no negative case.

Metal density is reported by ``make check-density`` and was not judged by the
sign-off ("density was not checked" in the DRC notes).

6 make signoff from a clean checkout (run 22)
=============================================

``make signoff`` was run in a fresh clone of commit ca8e23a, with an empty
build folder (1 hour 4 minutes). It built both levels from the RTL with
their hand-off views, ran the sign-off command on each and then the
project's checks and their negative targets. The hand-off files came out
equal, byte for byte, to those of the build of runs 20 and 21, but for the
date line of the three flat SPEF files and the integration notes, which had
changed in between. Both levels gave the verdicts of runs 20 and 21, and the
record check passed at both (15 and 16 figures within 2% of
runs/signoff.csv)::

    SIGNOFF PASS sic_stage: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF OPEN monowai_sic (not signed off): 31 passed; open: mutants; not applicable: frozen, faults
    make signoff: failed: monowai_sic check-flat-signoff check-floorplan

Of the project's checks, twelve passed and two failed. All nine negative
targets failed as they must.

6.1 check-floorplan
-------------------

::

    utilization 0.520 (standard cells 596789 um2 over 1147601 um2)
    FLOORPLAN-FAULT utilization 0.520 is above 0.520

The partition's routed cells fill 52.003% of the core less the macros,
34 um2 over the specification's 52%. The pair channel of commit 6e7feb5 added
about 4,200 um2 of scan links and their repair, and the run that introduced
it (run 14) read 0.520 in the same check after rounding. check-utilization,
which allows a tolerance, passed. This is a listed miss. It was not mended,
because any change to the partition's cells means new whole runs of both
levels.

6.2 check-flat-signoff
----------------------

::

    mode   corner check      top    stage  signoff     flat    diff  result
    func   fast   setup    2.501    5.218    2.501    2.470  -31.1  FAIL

The other eleven rows lie within 1 ps. At the fast corner the worst setup
paths of the top are scan port paths, whose budgets count from the mean
register arrival. The flat run, on the hand-off SDC, reads scan_out[4] at
+2.470 ns, and the sign-off reads the same path at +2.643 ns, with the same
data arrival (3.119 and 3.116 ns). The difference is in the capture clock.
The sign-off's constraint names the reference register as -reference_pin,
and the timer takes that pin's late arrival, 1.7703 ns, for the setup check.
The hand-off SDC holds the reference's early arrival, 1.6006 ns, for every
maximum output delay and its late one for every minimum delay, by design of
handoff/write_sdc.tcl, so it reads each output path at budget by the spread
of the reference's arrival (the 5% OCV on the clock path, 170 ps here)
worse than the sign-off, and each input path likewise. The hand-off SDC is
therefore the more pessimistic of the two. The 19.8 ps of run 13 at the
same row compared two different paths, the sign-off's worst being an input
path then, so its explanation by reconvergence credit in runs/handoff.rst
was wrong.

A session of the timer on the layout and constraints of run 21 showed which
arrival it takes: on scan_out[4] the late one (1.7703 ns) for the maximum
delay and the early one (1.6006 ns) for the minimum delay, and on scan_in[4]
the early one for the minimum delay. handoff/write_sdc.tcl had the two
swapped on outputs, and was mended at commit 2c49a61. With the new hand-off
SDCs, check-flat-signoff on runs 20 and 21 gives every row within 1 ps::

    func   fast   setup    2.501    5.218    2.501    2.501   -0.1  pass

7 Release runs (runs 23 and 24)
===============================

``signoff run --release`` was run on each level in the same clean clone at
ca8e23a, after run 22 (build/release/).

::

    SIGNOFF PASS sic_stage: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF FAIL monowai_sic (not signed off): 31 passed; failed: mutants; not applicable: frozen, faults

The release bars allow nothing open, so the top's mutant row, which the
normal run lists as open, fails there. Every other check of the top passed
with the release bars, as did every check of the partition. The release is
therefore made with the top not signed off, and says so.

8 Release build after the SDC fix (runs 25 to 27)
=================================================

The hand-off SDCs changed with the writer's fix, so the clean build and the
release runs were made again, in a fresh clone of commit 8bc31c1 (run 25,
``make signoff``, 61 minutes). The GDS, netlists, LEF and Liberty files came
out equal, byte for byte, to those of runs 20 to 22, and the record check
passed at both levels::

    SIGNOFF PASS sic_stage: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF OPEN monowai_sic (not signed off): 31 passed; open: mutants; not applicable: frozen, faults
    make signoff: failed: monowai_sic check-floorplan check-timing-negative

check-flat-signoff passed, every row within 1 ps. check-floorplan failed as
in run 22 (section 6.1). The negative target check-timing-negative failed
because its case ``signoff`` did not: it ran check-flat-signoff with a limit
of 1 ps and leaned on the 31 ps row that the fix removed. The case now feeds
the check flat results of constraints with 1 ns of hold uncertainty (commit
f6aee35), and fails as it must in the same clone, brought to that commit::

    failed as expected, signoff: func hold at fast off the sign-off's

The release runs were then made in that clone at f6aee35, which changes only
records and that negative case from 8bc31c1::

    SIGNOFF PASS sic_stage: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF FAIL monowai_sic (not signed off): 31 passed; failed: mutants; not applicable: frozen, faults

These replace runs 22 to 24 as the release's runs.
