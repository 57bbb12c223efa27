=======================================================
Bench rules: south spine slot assertion, modem clocks
=======================================================

1 Slot assertion
================

The south spine's slot assertion (no two partitions' south port valids in
one cycle) was taken out of the spine's RTL before the freeze, because scan
data drives the partitions' south ports in shift while every internal reset
is held inactive, and the assertion fired in the gate-level shift runs. It
now stands in tb/sic_south_spine_slots.sv, disabled while test_mode or
scan_en is high (section 2.2 of the specification), and is bound into the
top by tb/sic_south_spine_bind.sv. It is not in the sign-off bench's file
list, because the sign-off also runs the bench on the flat top netlist and
on a flat mutated copy, where the spine's register has no name to bind to.

``make check-bench-slots`` runs the spine alone on two vector cases of
tests/cases/bench_slots/ and every run of design.json's bench with the
assertion bound, in the simulator. ``make check-bench-slots-negative`` gives
the spine a func-mode collision of partitions 0 and 1, where the assertion
must fire. Both were run on commit b24e87b:

    passed: func_slots
    passed: shift_collision
    passed: test=workload ... passed: test=rate    (12 runs, 17 s)
    failed as expected: func_collision: slot_collision: south port valids 0011

The case shift_collision drives every south port valid in shift and in one
capture cycle, so it passes only because of the mode qualification. The RTL
has no scan chains, so the bench's own shift run does not exercise it. A
probe run of test=shift with the routed partition netlist around the top's
RTL, from a random two-state start, passed with the assertion bound (2 min
40 s). That run is not part of a make target.

2 Modem clock range
===================

The specification now states a range of 1% for clk_mdmn and clk_mdms
(section 2.4). The rate run was at 0.3% for clk_mdmn and 1% slow for
clk_mdms. It now holds both modem clocks 1% fast, then both 1% slow, and
takes the offsets as plusargs. Runs of test=rate with other offsets:

==========================  ================================  =======================
Offsets                     Chip period (core cycles)         Result
==========================  ================================  =======================
clk_mdmn +-0.3% (before)    95.70 fast, 96.29 slow            BENCH PASS
clk_mdmn +-0.9%             95.16 fast, 96.87 slow            BENCH PASS
clk_mdmn +-1.0% (now)       95.06 fast, 97.01 slow            BENCH PASS
clk_mdmn +-1.1%             95.02 fast, 97.04 slow            BENCH PASS
clk_mdmn +1.25%             -                                 symbols wrong at 249 us
clk_mdmn -1.25%             -                                 symbols wrong at 1,310 us
clk_mdms -20% whole run     -                                 BENCH PASS
clk_mdms -40% whole run     -                                 symbols wrong at 602 us
==========================  ================================  =======================

The run at 1.1% passed only because the excess over 95 or 97 cycles builds up
slower than the run lasts. Every other run of the bench keeps the modem
clocks at nominal, except test=commit with clk_mdmn 0.5% fast, so no run
lies outside the stated range, and none did before. The mutants that the
rate run caught in build/so_mut10 (3, 15, 16, 19) were caught again by the
new rate run on a copy of that run's mutated bench. The sign-off bench
passed after the change (``--only design,bench``, build/h2_bench1, 12 runs).
