===========================================
Runs 8 and 9: whole sign-off of both levels
===========================================

Both levels were run whole with ``--record`` on the layout of commit 0f9894d
(flow) and 4337c3b (RTL), the partition first, so that the top's ``levels``
check finds the partition's passing run on the same GDS. Their figures stand
in runs/signoff.csv.

The partition (run 8) gave SIGNOFF PASS with the same figures as run 5, since
its layout did not change: setup +0.484 ns, hold +0.021 ns at the fast
corner, static drop 0.04%. Its check lines:

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    6 of 6 items passed, 17 s
    PASS  placement    3 of 3 items passed, 21 s
    PASS  antenna      1 of 1 items passed, 35 s
    PASS  equiv        6 of 6 items passed, 60 s
    PASS  grid         7 of 7 items passed, 85 s
    PASS  crossings    3 of 3 items passed, 147 s
    PASS  bench        15 of 15 items passed, 267 s
    PASS  parasitics   3 of 3 items passed, 304 s
    PASS  electrical   19 of 19 items passed, 305 s
    PASS  corners      12 of 12 items passed, 305 s
    PASS  slack        42 of 42 items passed, 306 s
    PASS  exceptions   3 of 3 items passed, 576 s
    PASS  constrained  19 of 19 items passed, 586 s
    PASS  clocks       10 of 10 items passed, 602 s
    PASS  sdc          20 of 20 items passed, 612 s
    PASS  macros       15 of 15 items passed, 779 s
    PASS  coverage     3 of 3 items passed, 781 s
    PASS  routing      6 of 6 items passed, 908 s
    PASS  lvs          12 of 12 items passed, 1010 s
    PASS  power        3 of 3 items passed, 1096 s
    PASS  rtl          7 of 7 items passed, 1213 s
    PASS  ir           2 of 2 items passed, 1258 s
    PASS  gatesim      24 of 24 items passed, 1321 s
    PASS  mutants      2 of 2 items passed, 1404 s
    PASS  drc          3 of 3 items passed, 1994 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sic_stage: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The top (run 9) passed every check but one. It is OPEN on the mutant bar
alone (23 of 30 caught, 26 needed), which stands in signoff/pending with the
reason for each survivor, so the top and the design are not signed off.
Setup slack is +0.026 ns (func, slow, from the core reset synchronizer to
the partitions' rst_n pins), hold +0.054 ns (shift, fast), static drop 0.54%
(VDD) and 0.51% (VSS) against 1%, power 167.8 mW with the four partitions at
36.85 mW each, and 13,726 logic cells (23,490 placed cells with the tree,
hold and port buffers) against 26,000. Its check lines:

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    7 of 7 items passed, 14 s
    PASS  placement    3 of 3 items passed, 34 s
    PASS  equiv        6 of 6 items passed, 34 s
    PASS  crossings    10 of 10 items passed, 35 s
    PASS  antenna      1 of 1 items passed, 77 s
    PASS  bench        18 of 18 items passed, 119 s
    PASS  parasitics   3 of 3 items passed, 143 s
    PASS  electrical   19 of 19 items passed, 143 s
    PASS  slack        45 of 45 items passed, 144 s
    PASS  corners      12 of 12 items passed, 147 s
    PASS  grid         11 of 11 items passed, 178 s
    PASS  constrained  19 of 19 items passed, 390 s
    PASS  clocks       19 of 19 items passed, 390 s
    PASS  exceptions   3 of 3 items passed, 393 s
    PASS  sdc          23 of 23 items passed, 395 s
    PASS  macros       11 of 11 items passed, 407 s
    PASS  coverage     3 of 3 items passed, 411 s
    PASS  rtl          6 of 6 items passed, 413 s
    PASS  power        5 of 5 items passed, 454 s
    PASS  gatesim      24 of 24 items passed, 544 s
    PASS  lvs          10 of 10 items passed, 625 s
    PASS  ir           4 of 4 items passed, 630 s
    PASS  routing      6 of 6 items passed, 677 s
    OPEN  mutants      1 of 2 items passed, 894 s
    PASS  drc          3 of 3 items passed, 1607 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN monowai_sic (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The command's antenna check reads the partitions by their abstracts. The
partition's abstract gives the gate area of each input pin, so the top's
repair saw those gates. To confirm it on the layout itself, the kit's KLayout
antenna deck was also run on the top's merged GDS in a copy that counts a
diode only where it joins the net below the layer under test (30 minutes):
it reported no marker on any layer.

Not run or not judged in runs 8 and 9: metal density (the command leaves it
out unless asked) and the typical corner in the project's own flat timing.
