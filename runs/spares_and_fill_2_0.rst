=====================================
Spare grid and fill for release 2.0
=====================================

1 Builds
========

Both levels were built from RTL to GDS at commit 0acdc20 with the spare and
fill changes of this record applied, in a copy of the tree that no other
change reached while it ran (``make LEVEL=sic_stage finish views``, then
``make LEVEL=monowai_sic finish``, 4 threads each). The partition came out
at 1199.52 x 1202.04 um and the top at 5598.24 x 1406.16 um. The same top
was built once more from the same partition with release 1.3's spare grid
(four clusters per channel and none in the east end) to separate the grid's
effect on timing. Release 1.4's figures come from its layouts at the
1222 um outline.

2 Spare grid
============

Release 1.4 placed the top's clusters in absolute boxes that stopped at
x = 5563.2 um, the east edge of u_stage3 at that outline, four to a
channel at a pitch of 1,241 um, and none in the east end. The check of
this release reads that layout as follows::

    clusters 16, logic cells 22038, limit 250 um
    median distance 163 um, farthest 979 um (output6063 at 5674.6 703.1 um, nearest south_15)
    SPARE-FAULT 8051 logic cells farther than 250 um from a complete cluster

Each region is now bounded by edges of the core and of placed macros
(``u_stage3.x1``, ``u_ib.y1+halo``), evaluated in flow/spares.tcl on the
floorplan's database, so the grid follows the outline. On release 1.3's
databases the new bounds give release 1.3's boxes to the last digit, and
the top's spare list came out identical line for line. The top gains one
column of four clusters in the east end, and each channel holds eleven
clusters (443 um apart at this outline). The partition keeps its 21
clusters of 18 spares with regions that scale with the SRAMs and the core.

``make check-spare-reach`` measures the distance from the origin of every
logic cell in the routed DEF to the centre of the nearest cluster that holds
every type of spare_cluster, and fails with a ``SPARE-FAULT`` line when a
cell lies beyond spare_reach_limit or a cluster is short of a type. The
limit is 250 um at the top and 182 um in the partition, release 1.3's
farthest cell. Its negative case (``make check-spare-reach-negative``) failed
as it must on each bad input::

    failed as expected (no_east): SPARE-FAULT [0-9]* logic cells farther than 250 um
    failed as expected (short_cluster): SPARE-FAULT cluster band_a_00 lacks sg13g2_buf_4 0 of 1
    failed as expected (unplaced): SPARE-FAULT .*unplaced or unparsed component: - u_lost

Without its east clusters the new top has 3,961 cells beyond 250 um, the
farthest 721 um from a cluster.

3 Fill
======

The split of the partition's Metal2 by area shows where the margin was
lost. The SRAMs, 21% of the die, carry 36.9% Metal2 of their own and take
no fill. The standard-cell area carries 7.9% routed Metal2 and 27.3% fill.
Fill there goes into the gaps between the vertical Metal2 routes, where a
shape needs 1.84 um (1 um of width and 0.42 um to metal on each side), and
the flow kept 1.2 um between fill shapes. That spacing is the kit's fill
generator's default and not a rule: the kit's Magic deck gives 0.42 um
(MFil.b), and its KLayout deck checks only MFil.c and MFil.a2. The clock
keep-off acts on Metal4 to TopMetal1 alone, so it takes nothing from
Metal2.

The fill stage was run alone on the partition's repaired layout with each
spacing on Metal2 and Metal3. The table gives the fill over the die.

=======  ==========  ==========
Spacing  Metal2 (%)  Metal3 (%)
=======  ==========  ==========
1.2 um   21.46       18.86
1.1 um   21.65       19.01
1.0 um   23.20       21.29
0.8 um   23.92       21.65
0.6 um   25.17       22.42
=======  ==========  ==========

At 1.1 um the shapes still miss most gaps, and 1.0 um is the first step
that reaches one point of margin. Metal2 and Metal3 of the partition are
filled at 1.0 um (fill_space), and every other layer keeps 1.2 um. The top
keeps its fill unchanged, since its own Metal2 and Metal3 stood 3.5 points
over the minimum and its hold margin in shift mode is small.

Metal4 is bounded by the clock keep-off (9,729 shapes taken off clock nets
in the partition) and TopMetal1 by its 5 x 10 um shape and the straps of
the grid. Both stand more than two points over their minimum, so neither
was changed.

4 Results
=========

The first table compares the spare grids.

===========================  ====================  ==================
Figure                       Release 1.4           This build
===========================  ====================  ==================
top clusters, spares         16, 288               34, 612
top farthest cell            979 um                226 um
top median distance          163 um                115 um
top cells beyond 250 um      8,051 (36.5%)         0
partition clusters, spares   21, 378               21, 378
partition farthest cell      182 um                179 um
===========================  ====================  ==================

The second table gives the density over the die from ``make
report-density``. The column before the change is the same routed partition
filled at 1.2 um.

==========  ==========  ==========  ==========  ==========  ==========
Layer       Partition   Partition   Partition   Top 1.4     Top
            1.4         before      after                   after
==========  ==========  ==========  ==========  ==========  ==========
Metal1      42.40%      42.41%      42.41%      43.33%      43.29%
Metal2      35.63%      35.67%      37.43%      39.09%      40.42%
Metal3      36.14%      36.01%      38.40%      38.54%      40.24%
Metal4      41.11%      38.24%      38.24%      41.25%      38.96%
Metal5      45.76%      42.06%      42.06%      44.93%      42.03%
TopMetal1   28.74%      27.42%      27.42%      28.56%      27.44%
TopMetal2   unused      unused      unused      51.41%      51.42%
==========  ==========  ==========  ==========  ==========  ==========

The least margin is now TopMetal1 at both levels, +2.42 points in the
partition and +2.44 at the top, where Metal2 of the partition stood at
+0.63 in release 1.4. The least window margin is Metal4 (33.61% in the
partition and 32.27% at the top, against 25%). The kit's density deck
(run_drc.py with --density_only) gave both levels the same metal figures
to the hundredth. On the top, merged with its partitions, it marked no rule
and read Activ at 36.67% against 35%, which makes Activ the top's least
margin over all layers at +1.67 points (GatPoly 23.83% against 15%). On the
partition it read Activ 38.07% and GatPoly 23.03% and marked only TM2.c, as
in release 1.3, since the partition draws no TopMetal2. Activ and GatPoly
take no fill in this flow.

The partition's final timing gave setup +1.207 ns (func, slow) and hold
+0.093 ns (fast), and with the fill as ground wires +0.984 and +0.096 ns.
The top missed setup by 0.728 ns at the slow corner on the core reset into
u_stage3 (-0.848 ns with the fill as ground wires, every hold positive). The
same top with release 1.3's grid missed on the same path by 0.521 ns, so
the failure lies with the inputs at 0acdc20 and not with the grid, which
cost 0.2 ns on that path in this pair of builds.

5 Not checked
=============

No sign-off run was made on these layouts. The kit's main DRC deck ran on
the partition's Metal2, Metal3 and metal fill tables alone, with no marker,
and not on the top. The top's setup failure was not closed here. The 612
spares are 4.1% of the 14,863 cells of the top's synthesis, above the few
percent of the plan, and the plan's section on spares still gives release
1.4's grid. The bound checks of flow/spares.tcl (a region bound that names
no macro, an empty region) stop the placement stage but have no negative
case.
The distance is taken from each cell's origin, not its centre.

6 Outcome
=========

The layouts of release 2.0 (runs 69 and 70) were signed off with this grid
and fill: the sign-off's DRC with the density deck passes on the top, ``make
check-spare-reach`` reads 225 um at the top and 177 um in the partition, and
``make report-density`` a least margin of +2.09 points (partition, Metal2)
and +2.29 points (top, TopMetal1). The top's setup closed at +0.465 ns on
the final outline. The plan's section on spares was brought up to this grid.
