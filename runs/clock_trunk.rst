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
