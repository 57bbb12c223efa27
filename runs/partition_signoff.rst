==========================================
Run 5: recorded sign-off of the partition
==========================================

The partition's whole sign-off was run again with ``--record`` on commit
d2eefbc (flow) and 4337c3b (RTL), after the reset synchronizer fix of run 4,
the removal of the stale gatesim pending row and the register file's
address fix. It gave SIGNOFF PASS, and its main figures stand in
runs/signoff.csv. The lines below are the report's check lines.

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    6 of 6 items passed, 18 s
    PASS  placement    3 of 3 items passed, 20 s
    PASS  antenna      1 of 1 items passed, 33 s
    PASS  crossings    3 of 3 items passed, 39 s
    PASS  equiv        6 of 6 items passed, 42 s
    PASS  grid         7 of 7 items passed, 44 s
    PASS  bench        15 of 15 items passed, 211 s
    PASS  parasitics   3 of 3 items passed, 212 s
    PASS  electrical   19 of 19 items passed, 212 s
    PASS  corners      12 of 12 items passed, 213 s
    PASS  slack        42 of 42 items passed, 234 s
    PASS  macros       15 of 15 items passed, 270 s
    PASS  exceptions   3 of 3 items passed, 290 s
    PASS  constrained  19 of 19 items passed, 290 s
    PASS  clocks       10 of 10 items passed, 290 s
    PASS  coverage     3 of 3 items passed, 331 s
    PASS  sdc          20 of 20 items passed, 348 s
    PASS  routing      6 of 6 items passed, 552 s
    PASS  lvs          12 of 12 items passed, 717 s
    PASS  power        3 of 3 items passed, 720 s
    PASS  rtl          7 of 7 items passed, 770 s
    PASS  ir           2 of 2 items passed, 814 s
    PASS  gatesim      24 of 24 items passed, 821 s
    PASS  mutants      2 of 2 items passed, 879 s
    PASS  drc          3 of 3 items passed, 1165 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sic_stage: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Setup slack is +0.484 ns and hold slack +0.021 ns over the slow, typical and
fast corners in both modes, with 28,780 timed endpoints. The clock reaches
the registers at 1.38 ns with 0.13 ns of skew, the static drop is 0.04%, and
DRC and LVS pass without waivers. Note that the fast-corner hold slack is
thin, and that the top level, which uses this partition's views, is not
signed off (runs/first_signoff.rst).
