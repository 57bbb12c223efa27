=====================================
Metal density of both levels
=====================================

1 Run
=====

``make check-density`` (commit 56fca63) measured the metal of each routing
layer in the GDS of the partition (build/sic_stage/final.gds) and of the
top merged with its four partitions (build/monowai_sic/final.gds). The metal
of a layer is its drawn and fill shapes less its slits, merged, as the kit's
density deck counts it. The die is the outline of the top cell, since
neither GDS has a prBoundary shape. Density is given over the die and over
windows of 800 x 800 um stepped by 400 um from the lower left corner, with a
last row and column flush with the upper and right edges, which gives 9
windows on the partition and 42 on the top. The limits are the kit's rules
below, from its layout rules and density deck.

=================  ====================================  ===========
Rules              Measure                               Limits
=================  ====================================  ===========
M1.j, M1.k         global Metal1                         35 to 60%
Mn.j, Mn.k         global Metal2 to Metal5               35 to 60%
TM1.c, TM1.d       global TopMetal1                      25 to 70%
TM2.c, TM2.d       global TopMetal2                      25 to 70%
MnFil.h, MnFil.k   Metal1 to Metal5, any 800 um window   25 to 75%
=================  ====================================  ===========

The block is handed over without fill, so the check reports the figures
against these limits and does not fail on them. It fails when a GDS is
missing, when a layer that the level draws has no shapes, or when a figure
cannot be computed. The partition's grid ends at TopMetal1, so its
TopMetal2 is declared unused and has no figure.

2 Results
=========

The figures of both levels are listed below (build/checks/density.txt).

==========  ==========================  ==========================
Layer       Partition: die, windows     Top: die, windows
==========  ==========================  ==========================
Metal1      39.2%, 38.0 to 41.4%        38.0%, 36.7 to 40.7%
Metal2      13.8%, 10.5 to 19.5%        11.1%, 5.9 to 17.8%
Metal3      16.3%, 13.2 to 22.8%        14.0%, 6.7 to 20.9%
Metal4      13.4%, 8.7 to 21.1%         10.7%, 6.0 to 19.6%
Metal5      8.6%, 6.4 to 13.8%          7.7%, 2.6 to 13.0%
TopMetal1   11.1%, 11.1 to 11.8%        9.6%, 6.6 to 11.8%
TopMetal2   unused                      30.9%, 29.0 to 31.9%
==========  ==========================  ==========================

Metal1 lies within its limits at both levels. Metal2 to Metal5 and TopMetal1 lie below the kit's
minimum at both levels, over the die and in every window, and TopMetal2 of
the top is within. No window reaches a maximum. Before tape-out the chip's
fill must bring Metal2 to Metal5 above 35% over the die and 25% in every
window, and TopMetal1 above 25%.

The negative target ``make check-density-negative`` writes a 1000 x 1000 um
GDS from tests/cases/density/no_metal3.json, with shapes on every routing
layer but Metal3, and a run on a GDS that does not exist. Both runs of the
check failed as they must:

::

    failed as expected (no_metal3): ERROR .* has no shapes on Metal3
    failed as expected (missing): ERROR missing GDS build/checks/density_negative/none.gds

3 Cross-check
=============

The kit's own density deck (run_drc.py with --density_only) was run on the
same partition GDS. Its global areas agree with the check's to the square
micron (Metal1 587,034 um2, Metal2 207,278, Metal5 128,880, TopMetal1
166,693), and it flags the same rules: M2.j to M5.j, TM1.c and M2Fil.h to
M5Fil.h, with TM2.c on the unused TopMetal2. The deck was not run on the
top.

4 Not checked
=============

The layouts in build/ were rebuilt by later flow runs around this run. The
figures above come from the check's run on the GDS files written at 10:51
(partition) and 10:54 (top), which were rebuilt again at 11:36 and 11:38,
and the check was not run on those. An earlier run that overlapped the
10:54 rewrite gave the same partition figures and top figures within
0.3 points, and is not used. A run on the GDS that the sign-off of runs 8
and 9 checked gave far lower figures for the top (Metal1 9.1%), because
that GDS does not hold the partitions' cells, so it does not stand for the
block. Slit and fill shapes were counted, but neither GDS holds any. The
kit's density rules of Activ and GatPoly and its slit rule Slt.i were not
part of this check.
