======================================
Run 7: trial of a designed clock trunk
======================================

The plan called for a core clock trunk from the clock gate through the north
channel to the middle of the row and a balanced two-level tree to the four
partition clock pins, with the top's registers balanced to the partitions'
registers. Commit a29f3de builds it: placed sg13g2_buf_16 cells at most
700 um apart, a like tree in the south channel (the channels between the
partitions have no rows for clock buffers), the top's registers split into
nine regions (the west end and the north and south halves of each
partition's span) with a local tree each, and delay cells in front of each
region until its mean arrival meets the partitions', taken as the pin's
arrival plus the mean of the clock tree paths in the partition's timing
view.

Each path from the gate to a partition pin is about 5,600 um long, because
the tree starts at the west end and must reach the middle of the row before
it branches. The partition pins arrived at 2.9 ns, against 2.6 to 2.7 ns with
the tool's tree. After extraction the partition registers lay within
0.16 ns of each other, but the regions did not meet as the placement
estimates had said::

    north3 387 min 3.842 max 3.862 mean 3.852
    north0 265 min 4.269 max 4.285 mean 4.277
    west   560 min 3.294 max 4.712 mean 4.313

The check of both levels, flat at the slow corner, compares as follows with
the tool's balanced tree of the same commit otherwise.

===========================  ===============  ===============  ======
Figure (ns)                  Designed trunk   Tool's tree      Limit
===========================  ===============  ===============  ======
core insertion               4.712            4.609            5.1
core skew                    0.870            0.487            0.8
skew, partition registers    0.160            0.332            -
skew, top registers          0.870            0.323            -
setup, func, slow (flow)     +0.102           +0.157           0
===========================  ===============  ===============  ======

The trunk missed the skew limit, and its balance rests on estimates that
extraction moves by up to 0.3 ns a region, so commit 0f9894d returned to the
tool's tree. A trunk would need its regions balanced on extracted
parasitics, which the flow's order (tree before routing) does not give.

=========================================
Run 15: second trial of the clock trunk
=========================================

Run 7 padded each region to the partitions on placement estimates, and
extraction then moved the regions by up to 0.43 ns. The second trial keeps
the trunk and the north and south H-trees of run 7 (sg13g2_buf_16 at most
700 um apart, 28 cells, fixed once legalized) and sets the pads again on the
routed layout. flow/clock_trunk.tcl builds the trunk, the regional trees and
a first set of pads on estimates in the clock tree stage. After routing,
flow/clock_trunk_eco.tcl reads the flow's extraction of the routed layout,
takes each group's earliest and latest arrival (a region's registers, or a
partition pin's arrival plus the min and max clock tree paths of the
partition's timing view), rebuilds each group's pad chain so that the middle
of its range meets the latest unpadded middle, then places, fills, routes
and extracts again. It repeats this three times.

The trial also found the registers that take the core clock ahead of the
gate (12 reset synchronizer stages). The tree builder had grown a tree of
about twenty levels on the gate's input to balance them, which delayed the
gate and every partition pin by about 0.6 ns. They now form a region of
their own with a root on the gate's input.

The trial is switched on by these settings in a copy of the top's settings,
with ``cts_max_skew`` at 0.15 ns:

============================  =====================================================
Setting                       Value
============================  =====================================================
cts_trunk_root                u_clock_reset.u_core_gate.u_cell GCLK
cts_trunk_pins                sic_stage clk
cts_trunk_buffer              sg13g2_buf_16
cts_trunk_spacing             700.0
cts_trunk_pad_cells           sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1
cts_trunk_excluded            u_clock_reset.axi_divider*
cts_trunk_tolerance           0.02
cts_trunk_eco_passes          3
============================  =====================================================

The group ranges at the slow corner moved as follows over the passes
(partitions from their views, so not the flat figures)::

    routed    3.562-4.019, skew 0.456   ungated 3.562-3.675, u_stage3 3.681-3.950
    pass 1    3.702-4.040, skew 0.338
    pass 2    3.631-4.003, skew 0.371   west 3.960-4.003

Both layouts were built from the same inputs, with only the trunk settings
apart, and checked with ``make check-clocks`` on hand-off views made from
each build. The table compares them. Setup and hold are the final timing
stage's.

===============================  ===============  ===============  ======
Figure (ns)                      Designed trunk   Tool's tree      Limit
===============================  ===============  ===============  ======
core insertion, slow             4.044            4.230            5.1
core skew, slow                  0.339            0.422            0.8
skew, partition registers        0.171            0.151            -
skew, top registers              0.206            0.414            -
skew, SRAMs                      0.103            0.084            -
core skew, fast                  0.209            0.233            -
clk_axi_out to AXI registers     0.222            0.175            0.34
setup, func, slow                -0.000           +0.115           0
setup, func, typ                 +0.839           +1.745           0
hold, func, fast                 +0.146           +0.128           0
hold, shift, fast                +0.123           +0.128           0
router violations                0                0                0
===============================  ===============  ===============  ======

The trunk leaves more margin to both clock limits (1.056 ns to insertion and
0.461 ns to skew, against 0.870 ns and 0.378 ns). It costs setup margin.
The worst setup path at the slow corner runs from the core reset
synchronizer to the scan lockup latch ``scan_lockup_12_scan_in_0_`` and was
repaired to exactly zero. With the tool's tree the worst path is the
reset into u_stage3 at +0.115 ns, which the trunk holds at +0.326 ns.

The following was not run or stays open:

- Both layouts were built through routing on the flow and partition views
  of commit 57b4bc0. The repair stage of commit d191518 then needed the
  setting eco_clock_slew (0.18), which was added to both copies. The flat
  check used the partition layout of commit d191518, so the trunk's pads
  were set against partition views older than the partition that was
  checked.
- The top settings of commit d191518 (the spines' reset synchronizers
  placed in the channels, the divider clock buffer) were not in either
  build.
- No sign-off run, no GDS check and no equivalence check was made on the
  trunk layout.
- The setup path into the lockup latch was not studied, so it is not known
  whether its lost margin comes from the trunk or from the placement.
- The passes do not converge below about 0.34 ns. Every pass routes every
  wire again, so each region moves by a few tens of picoseconds from pass to
  pass. The width of a partition's own range (about 0.27 ns by its view) is
  the floor.
- The ECO runs as its own step between routing and the flow's extraction,
  which the Makefile does not yet hold.
