=====================================================
Partition: global-route overflow beside the SRAM pair
=====================================================

1 Run
=====

The partition ``sic_stage`` was taken from the synthesized netlist of its
signed-off build through floorplan, power grid, placement, clock tree,
routing, the repair on the routed layout and final timing, with
``make LEVEL=sic_stage THREADS=4 route`` and then ``timing``, each in a build
folder of its own. The netlist was held fixed (``-o`` on synth.v), so the
before and after runs differ only in the floorplan and scan settings. Both
final runs were made on the flow of commit 7bdaccd, whose stages up to the
route are those of commit 6e7feb5 but for the change recorded here. The trials of section 3
ran on the flow of commit 0d32f84, whose floorplan, placement, clock tree and
global route are the same as at 7bdaccd.

2 Cause
=======

u_est0 and u_est1 lie back to back across the whole macro column, from the
west core edge to x = 794.56 um, and form a wall 784 um long between band A
and band B. Every net between the bands has to turn round one end of the
pair. Flush against the core edge, the west end left only the 10 um die
margin, whose Metal2 tracks are mostly reserved by the router's layer
adjustment, so the global route gave 15 vertical tracks per gcell there.

The route stage's congestion report names the die margin beside the pair
(x = 0 to 7.2 um, y = 576 to 705.6 um) on 18 gcells and the pair's east end
on two:

::

   violation type: Vertical congestion
     comment: capacity:15 usage:17 congestion:2
     bbox = (0.0000, 590.4000) - (7.2000, 597.6000) on Layer -

Placement's own global route found no overflow because it runs without the
layer adjustments. The nets in the margin were traced to their registers in
the routed layout. Most of them are the estimate write word: both copies take
the same word (u_north.estimate_data), which is captured in band B beside
u_est1's pins, while u_est0's data pins face band A. Each bit in the west half
of the word turns round the west end. The address and enable of u_est0
(u_despread.estimate_port_address, placed in band B), the address of u_ib, a
few despreader pipeline registers, two clock nets and the scan links between
the bands make up the rest. The serpentine scan columns are 40 um wide, and
every column over the macro stack adds a link that crosses the pair. In the
baseline, 145 nets had pins on both faces of the pair and none east of it,
59 of them with their west end in the west half.

.. image:: ../doc/images/sic_stage_pair_west.png

The picture shows Metal2 and Metal4 at the west end of the pair, x = 0 to
160 um, y = 540 to 750 um, from 6_route.def of the run before (left) and
after (right). Before the fix the turn is squeezed into the die margin.
After it, the turn uses the 25.4 um channel.

3 Trials
========

Each change was judged at the route stage by the first global route (the
report's overflow figure) and by the overflow that the incremental route
leaves after the repair on global routes (GRT-9010 in the log). The table
lists every trial.

=========================  ===========  ============  ===========  ===================
Trial                      Pair offset  Scan column   First route  After repair
=========================  ===========  ============  ===========  ===================
baseline                   0            40 um         54           38 on 20 edges
pair off the edge          10.08 um     40 um         72           73 on 55 edges
pair off the edge          15.36 um     40 um         0            18 on 18 edges
u_est0 mirrored (MY)       0            40 um         55           54 on 18 edges
write word fixed east      0            40 um         59           40 on 22 edges
write word fixed east      15.36 um     40 um         8            22 on 22 edges
wider scan columns         10.08 um     80 um         37           38 on 38 edges
wider scan columns         15.36 um     60 um         18           18 on 18 edges
wider scan columns         14.88 um     80 um         18           18 on 18 edges
**chosen**                 15.36 um     80 um         0            0
=========================  ===========  ============  ===========  ===================

A wider channel draws more of the crossing nets to the west, so the demand
grows with the capacity. Mirroring u_est0 and fixing the write word at the
east end of the pair did not move the turn east. The 14.88 um trial also left
one router violation and lost 0.3 ns of setup after extraction.

4 Fix
=====

The pair stands 15.36 um off the west core edge (``fp_pair_west_channel`` in
flow/sic_stage.cfg, applied by flow/macro_place.py to u_est0 and u_est1
only). The channel round the west end is then 25.4 um wide, the die margin
included. The halo of 10 um cuts the rows beside the pair, and the short row
pieces left in the channel are dropped by the row cutter, so no cell is
placed there. The pair's east edge is at 809.92 um, inside the 810 um that the
floorplan check allows. u_ib, u_hist, the bands, the east column and every
pin keep their places (pins.tcl is unchanged).

The scan columns are 80 um wide (``scan_column_width``), which halves the
scan links that cross the pair.

5 Results
=========

The table below compares the route and timing reports of the run before and
after the fix. The timing figures after extraction come from the final
timing stage (timing.txt) in the functional mode.

=============================================  ============  ============
Figure                                         Before        After
=============================================  ============  ============
global route overflow, first route (tracks)    54            0
overflow after the repair (GRT-9010)           38 on 20      none
router violations, route stage                 0             0
router violations, routed repair               0             0
setup WNS slow, global route repaired (ns)     +0.473        +0.559
hold WNS slow, global route repaired (ns)      +0.190        +0.239
hold WNS fast, global route repaired (ns)      +0.100        +0.100
setup WNS slow, extracted (ns)                 +0.481        +0.534
hold WNS slow, extracted (ns)                  +0.277        +0.279
hold WNS fast, extracted (ns)                  +0.101        +0.100
hold WNS fast, routed, before its repair (ns)  +0.021        +0.046
cells changed by the routed repair             87            66
standard cell area, route stage (um2)          592,235       596,390
utilization, route stage                       0.518         0.521
=============================================  ============  ============

The floorplan check passes on the routed layout after the fix, with a
utilization of 0.520 on its own count.

6 Open items
============

The margin is thin. With the pair 0.48 um closer to the edge the same scan
setting left 18 tracks of overflow, so a change in the netlist or the
placement can bring the overflow back. The turn would be robust with less
Metal2 reserved in the channel, which holds no rows, but that is a routing
setting and was not tried. The fast-corner hold after extraction is 1 ps less
than before. The added cell area (4,155 um2, from the longer scan links and
their repair) keeps the utilization within the limits of the utilization
check (0.47 to 0.525) but above the 0.518 of the baseline. The plan's
floorplan section still describes the pair flush with the west core edge.
Detailed routing time, GDS, the sign-off and the top level with the new
partition views were not run.
