=========================================
Hold repair of the top
=========================================

Runs 35 to 40. The top's hold cells were traced by class in run 31
(runs/partition_budgets.rst, section 6): 2,032 cells, of which all 926 in
the class "other" and 359 of the 852 in "other crossing" lay on paths that
met hold at the sign-off's extraction without any hold cell. This record
gives the causes of those cells, the two fixes, the trials that were not
kept, and the sign-off of the new layout. Run 35 is the retry of the top's
mutant row (runs/mutants.rst, section 5).

1 Cause
=======

The stage reports and the databases of run 31's build were read stage by
stage. Hold cells carry the repair's names (``hold*``), and their count
after each stage was read from each stage's database:

==================================  =======  ========  =======
Stage                               Tree     Global    Routed
                                             route     repair
==================================  =======  ========  =======
hold cells after the stage, run 31  980      1,759     2,032
hold cells added by the stage       980      779       273
==================================  =======  ========  =======

The global route stage times the layout on the global routes, with the scan
enable free, and repairs hold to a margin of 0.05 ns. On run 31's
database the worst hold slack there was -0.213 ns in shift mode at the slow
corner, and the repair's own report counted 7 ends under its margin; the
ends were re-timed here from run 31's tree database (the stage's script up to
the repair, then ``report_checks -path_delay min`` in every scene), and
11 ends lay under 0.05 ns at the slow corner and 2 at the fast one. The
repair nonetheless inserted 771 hold buffers and left the worst hold at
+0.313 ns (slow) and +0.110 ns (fast), far above its margin. The layout
tool's hold repair pads, by default, ends that meet the margin narrowly as
well as those that miss it; the padding, not the missed ends, bought the
cells. At the tree stage the padding bought 53 cells (980 with it, 927
without, on the same placed database).

2 Fix 1: repair of the ends under the margin
============================================

The layout tool takes an option that restricts hold repair to the ends under
the margin. It is not an OpenROAD option, so it stands in the tool hook
``tools/layout_options.tcl``, which every layout stage sources, and the
layout scripts pass the hook's option list to each ``repair_timing -hold``.
The top sets ``hold_repair_missed_only`` in flow/monowai_sic.cfg; the margins
are unchanged (0.05 ns at the tree and global route stages, and 0.05 ns on
the routed layout with the sign-off's extraction).

Repeating the global route stage's repair on run 31's tree database, once as
it was and once with the option, gave 1,759 and 998 hold cells, with worst
hold slacks of +0.313 / +0.110 ns and +0.125 / +0.108 ns (slow / fast,
functional mode) and +0.059 / +0.062 ns in shift mode. The top built with
the option (run 36, commit 26249d3; the build from 415e518 gave the same
databases byte for byte) and its whole sign-off (run 37, commit a35bc13)
give the figures of section 4.

3 Fix 2: no hold repair at the tree stage
=========================================

With the first fix, 927 of the 1,052 cells were bought at the tree stage.
There the hold repair times the layout on placement estimates, and in shift
mode, where every domain runs on clk_scan, it read the demodulator domain
0.45 ns ahead of the core domain at the fast corner (means of the registers'
arrivals on run 31's tree database), where the routed layout gave the
crossing paths of run 37 a median of 0.27 ns between launch and capture. In
run 37's hold-cell report, 631 of the 811 cells of "other crossing" still
met hold without them at the sign-off's extraction.

The top's tree stage now repairs no hold (``cts_repair_hold`` 0 in
flow/monowai_sic.cfg, commit a341c78), and the repairs at global route and
on the routed layout, on better wires and with the first fix, mend what
misses. Global route then started at -0.866 ns of hold (slow) and ended at
+0.059 ns, with no overflow, and detailed routing left no violation. The
partition keeps its tree-stage repair (section 5).

4 Results
=========

Hold cells were counted in each stage's database by their names
(``hold*``); run 31's were read before its build was replaced. The other
figures are those of the sign-off runs 31, 37 and 39 (run 31's placement
figures as run 32 repeated them on the same layout).

=====================================  ========  ========  ========
Figure                                 Run 31    Run 37    Run 39
=====================================  ========  ========  ========
hold cells after the tree stage        980       927       5
hold cells after global route          1,759     1,016     442
hold cells, routed                     2,032     1,052     476
placed cells                           23,284    22,303    21,854
cell area, um2                         427,552   417,346   408,895
worst setup, ns                        +0.711    +0.680    +0.452
worst hold, ns                         +0.131    +0.049    +0.049
=====================================  ========  ========  ========

The flow's final timing gave the same worst setup and hold as each sign-off
within 1 ps. Without the tree stage's repair, the worst setup path,
u_north_spine.despread_chip[56] to head_data[0], carries two delay cells
(1.03 ns) that global route's repair put on the endpoint for a crossing path
from the estimate FIFO, and is captured 0.5 ns before its launch; setup
stays 4.5 times the aim of +0.10 ns, and that path was not worked on.

``make report-hold-cells`` traced the hold cells of runs 37 and 39 on
their sign-off's layout and extraction (runs 38 and 40, as in
runs/hold_cells.rst); run 31's classes are those of
runs/partition_budgets.rst, section 6. "Met" counts the cells whose path
meets hold with the delay of its hold cells taken off.

====================  ======  ======  ======  ==========
Class                 Run 31  Run 37  Run 39  Met, run 39
====================  ======  ======  ======  ==========
other crossing        852     811     348     128
synchronizers         87      68      46      8
other                 926     81      40      40
AXI to core           73      52      25      25
scan shift            17      10      10      5
core to AXI           54      7       7       1
partition pin to top  23      23      0       0
top to partition pin  0       0       0       0
total                 2,032   1,052   476     207
====================  ======  ======  ======  ==========

Of the 348 cells left in "other crossing", 274 lie on the demodulator FIFOs'
paths into the core in shift mode (u_estimate_fifo to u_north_spine 146,
inside u_sample_path 128), captured a median 0.287 ns after launch; the
cause is the scan clock balance of section 5, which was not changed.  Why the
207 cells counted as met were bought was not traced (section 7).

5 Trials not kept
=================

Scan clock balance
------------------

These trials were made with fix 1 and before fix 2, when most of the cells
were bought at the tree stage in shift mode,
where every domain runs on clk_scan through its own mux and the core domain's
tree, which reaches the partitions, is about 3 ns longer at the slow corner
than the others. flow/scan_clock.tcl delays the scan input of each early mux
with delay cells until the domain's mean register arrival is within 0.15 ns
of the latest domain's, as the timer reads it at the slow corner.
runs/hold_cells.rst (section 3) expected a closer balance to remove most of
the shift-bound crossing cells. Timed per scene on run 31's tree database,
that balance left the demodulator domains' registers (clk_mdmn) 0.29 ns
early at the slow corner and 0.45 ns early at the fast one, and the AXI
domain 0.09 and 0.39 ns early.

The reason for the difference between corners was read from single trial
insertions at each mux: a delay cell or buffer in front of a mux slows down
2.2 to 2.3 times from the fast to the slow corner, while the core tree, whose
delay holds a share of wire, slows down about 1.95 times (register means
5.394 and 2.774 ns). No chain of cells matches the tree at both corners.

Four other rules for the chain were tried, each on run 31's placed database with
the new hold repair, through the tree stage and its repair (about 30 s each,
not committed):

===============================================  ==============  ===============
Rule for the cells in front of each mux          Hold cells      Worst hold,
                                                 after the tree  shift slow/fast
===============================================  ==============  ===============
slow corner mean within 0.15 ns (kept)           927             +0.102 / +0.047
least larger residue, slow weighted 0.5          1,545           -
least larger residue, fast corner only           1,131           -
least larger residue, both corners alike         1,276           -
least total hold miss of the shift mode          2,282 delay     +0.064 / +0.054
===============================================  ==============  ===============

Counts are of the repair's cells, but in the last row, where only the
stage's count of delay cells was read (893 in the kept rule). The residue
rules mixed three kinds of cell (a long and a short delay cell
and a four-drive buffer) and chose one at a time. Balancing at the fast
corner brought the cells of the crossings into u_north_spine from 234 to 36
and into u_sample_path from 210 to 86, but added cells into u_register_file
(8 to 118), u_residual_egress (142 to 207), u_south_spine and the input
ports. In shift mode the ports count from the mean register arrival of
clk_scan, and the AXI domain talks to the core in both directions, so a
domain moved later trades its crossing cells for port and reverse-crossing
cells. The existing rule gave the fewest cells and stays. A balance that
tracks the tree across corners needs wire in the chain, or each domain's
scan clock taken from the core tree itself; neither was tried, since the
second rewires the scan input of the domain muxes away from the RTL's
clk_scan.

The partition
-------------

The partition was built with the same option (build/scratch_stage, not
kept): 425 hold cells in place of 510, utilization 51.2% in place of 51.3%,
setup +1.164 ns as before, and the flow's worst hold at the fast corner
+0.054 ns in place of +0.098 ns. The partition's tree-stage margin of 0.1 ns
is there for the SRAMs' data inputs, whose hold reads worse after
extraction, and the signed-off partition would have to be built and signed
off again, with the top on its new views, for 340 cells over four copies.
It keeps its repair. Fix 2 was not tried on the partition.

6 Sign-off
==========

Run 39 is the whole sign-off of the top with ``--record`` at commit
a341c78: SIGNOFF OPEN on the mutant row alone, with 30 checks passed, the
same mutant survivors as runs 35 and 37 (24 of 30 caught, 18 of 20 in
control logic), setup +0.452 ns, hold +0.049 ns, 171.71 mW and a static
drop of 0.556% (VDD) and 0.526% (VSS). Run 37, the whole run at a35bc13
with fix 1 alone, gave the same verdict with setup +0.680 ns and hold
+0.049 ns. The partition's layout, views and GDS are those of run 29, byte
for byte, so its sign-off stands.

The kit's antenna deck, in the stricter copy of runs/closure_signoff.rst
(section 5), was run on the merged top GDS of the hand-off built from this
layout (gds/monowai_sic.gds, sha256 starting 2fad4843c97d1f6b). It ran for
30 minutes and reported no marker in any of its 31 rules. That run is not a
project check and has no negative case.

7 make signoff from a clean checkout (runs 41, 42)
==================================================

``make signoff`` was run in a fresh clone of commit 6c0ad95 with an empty
build folder (1 hour 19 minutes, CI running beside it for 18 minutes). The
hand-off files came out equal, byte
for byte, to those of the build of runs 29 and 39, but for the date line of
the three flat SPEF files. The partition gave SIGNOFF PASS (31 checks) and
the top SIGNOFF OPEN on its mutant row alone (31 checks passed, the record
check among them), with the figures of runs 29 and 39: setup +1.164 and
+0.452 ns, hold +0.098 and +0.049 ns, 586,541 and 408,895 um2, 38.10 and
171.71 mW. Every project check passed on the new layouts, and every
negative case failed as it must but one: the skew case of
``check-timing-negative``, which slows the buffer that drives u_stage3's
clock pin, left the core skew at 0.800 ns, on the limit, and passed. The
case now slows that buffer and the one before it (commit 27a8903); run again
in the same checkout after that commit, the whole target passed, its skew
case at 2.120 ns. The target fails overall, as before, because the top is
not SIGNOFF PASS.

``signoff run --release`` on the top in the same checkout is run 42
(SIGNOFF FAIL on its mutant row alone, with 31 checks passed and the figures of run 39, since the release bars allow no open item). The partition's layout, views and GDS are those of run 33's
release run, byte for byte, and it was not run again.

8 Not checked
=============

The trials of section 5 ran to the tree stage's repair only, so their counts
of the later stages are not known; the count after the tree stage made up
88% of run 36's total. The 207 cells of run 39 that meet hold without their
own delay were not traced to the repair step that bought them; "met" takes
off the cells' delay only, not their load. The trials' scripts were not committed. The figures
of the repeated global route repair in section 2 come from the same script
as the route stage up to the repair, not from a whole flow run.
