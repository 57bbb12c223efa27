===============================================================
Runs 28 to 34: partition budgets from the mean register arrival
===============================================================

1 Cause
=======

check-floorplan failed on the layouts of release 1.0 (runs 22 and 25), with
the partition's standard cells at 52.003% of the free core against the
target of 52%. The tree stage's hold repair of the partition showed where
the area went (build/sic_stage/logs/5_cts.log, commit bf16362)::

    [INFO RSZ-0046] Found 1109 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -0.989 | -200.998 | u_north.word_data\[4\]$_DFF_PN0_/D
    [INFO RSZ-0032] Inserted 703 hold buffers.

The worst endpoint captures a north spine input. The partition's budgets
counted from the clock at its pin, with minimum delays of 0, so every input
was asked to hold against the whole insertion of the partition's own tree
(0.43 to 0.50 ns at the fast corner, about 1.1 ns at the slow one). The top
does not launch there. Its tree balances the top's registers to the
partition registers (doc/plan.rst, section 3), so a top register or a
neighbouring partition launches at about the partition's mean register
arrival. The delay cells on the partition inputs were paid four times over,
and they gave the partition's hold views margins of -0.35 ns at the inputs
that no top path needed.

2 Fix
=====

The partition's SDCs count their budgets from the mean register arrival, as
the top's own do, with the same shares of 45% and 35% (commit 7751ebc). The
partition's sign-off judges them against that arrival (``against = "mean"``,
commit 4adbf67), and the hand-off writes one budget SDC for each mode and
corner, with the reference register's arrival added as a value, in the way of
the top's hand-off SDCs. Nothing else changed. Synthesis gave the same
netlist, so the floorplan and the power grid were kept, and the flow ran
again from placement at both levels.

3 Flow results (run 28)
=======================

Both levels were rebuilt at 7751ebc (``make LEVEL=sic_stage finish views
parasitics``, then the top) and timed by the flow's own sessions, one for
each mode and corner on the sign-off's parasitics. The figures before are
those of release 1.0 (runs 20 and 21, built again in run 25). Cells are
counted from the final DEF, fill, taps and decap aside.

==========================================  ===========  ===========
Figure                                      Release 1.0  Run 28
==========================================  ===========  ===========
partition: tree-stage hold endpoints         1,109        -
partition: hold cells added by the tree      703          313
partition: hold cells in all                 1,118        612
partition: cell area (um2)                   596,794      586,541
partition: utilization (target 52%)          52.003%      51.1%
partition: setup, func slow (ns)             +0.534       +1.163
partition: hold, func fast (ns)              +0.100       +0.098
top: hold cells in all                       1,765        2,032
top: setup, func slow (ns)                   +0.214       +0.707
top: hold, func fast (ns)                    +0.114       +0.131
chip: hold cells, four partitions and top    6,237        4,480
flat: setup, func slow (ns)                  +0.214       +0.707
flat: hold, func fast (ns)                   +0.100       +0.099
clock: core insertion, slow (ns, max 5.1)    4.231        4.433
clock: core skew, slow (ns, max 0.8)         0.383        0.520
==========================================  ===========  ===========

The top carries 267 more hold cells, on paths from its registers into the
partitions that the partitions no longer pad, and the chip 1,757 fewer. The
top's setup rose by 0.49 ns, because its worst path of release 1.0, the core
reset synchronizer to the partitions' rst_n pins, no longer passes the
partitions' input delay cells. The skew over all core registers rose from
0.383 to 0.520 ns at the slow corner, within the limit of 0.8 ns, with the
top's own registers spread over 0.456 ns.

4 Sign-off
==========

The partition was run whole with ``--record`` at commit 1e681c4 (run 29, 25
minutes), on the layout of run 28 and with the testbench's clk_axi_out phase
check of commit e7f69da. It passed::

    SIGNOFF PASS sic_stage: 30 passed; not applicable: frozen, levels, faults, record

The first whole run of the top on the layout of run 28 (run 30, commit
576dbfa) failed its electrical check, besides the open mutant row::

    FAIL  electrical   17 of 19 items passed, 374 s
          fail slew/func/slow_1p08V_125C: 9 pins over; worst load_slew8535/A
          1.004 ns (at most 0.8), u_south_spine.u_symbol_fifo.write_active$_DFF_PP0_/D
          0.9961 ns (at most 0.8)

All nine pins lie on one tie-high net. Synthesis gave the top 11 tie cells,
and the repairs at placement had turned the nets of two of them into trees of
14 and 16 buffers across the die, to 12 and 4 loads (the reset synchronizers'
first stages among them). The flow's timer holds a tie net constant and gives
it no slew, so neither the flow's repairs nor its own electrical report saw
the 1.0 ns that the sign-off reads there. The routed repair now finds every
tie whose net reaches a buffer and gives each load a tie cell of its own
beside it, with the buffers removed (flow/eco.tcl, commit 85141f4). The
partition's 726 tie cells drive no buffer, and its layout came out equal, byte
for byte, to that of run 28. At the top 16 tie cells replaced the 2 trees,
353 cells changed and 631 nets were routed again, and the flow's setup moved
from +0.707 to +0.711 ns.

The top was then run whole with ``--record`` at commit 81b0c26 (run 31, 30
minutes)::

    SIGNOFF OPEN monowai_sic (not signed off): 30 passed; open: mutants;
        not applicable: frozen, faults, record

The mutant check caught 24 of 30, survivor 25 now among them
(runs/mutants.rst, section 7). The figures of runs 29 and 31 are listed below
against those of runs 20 and 21 on the layouts of release 1.0.

=============================  =============  =============  =============  =============
Figure                         Run 20         Run 29         Run 21         Run 31
                               sic_stage      sic_stage      monowai_sic    monowai_sic
=============================  =============  =============  =============  =============
setup slack (ns)               +0.534         +1.164         +0.214         +0.711
hold slack (ns)                +0.100         +0.098         +0.114         +0.131
cell area (um2)                596,794        586,540        424,459        427,550
power (mW, typ, workload)      38.10          38.10          172.30         171.75
static drop VDD / VSS (%)      0.066 / -      0.056 / 0.035  0.557 / 0.525  0.556 / 0.526
mutants caught (all, control)  27, 19         27, 19         23, 18         24, 18
=============================  =============  =============  =============  =============

5 Flow against sign-off
=======================

The flow's final timing (build/LEVEL/timing.txt) and the sign-off's slack
items of runs 29 and 31 are compared below, in ns. The worst setup and hold
of each level agree within 1 ps.

======  ======  ==========  ==========  ==========  ==========
Mode    Corner  Partition   Partition   Top         Top
                flow        sign-off    flow        sign-off
======  ======  ==========  ==========  ==========  ==========
func    slow    1.163       1.164       0.711       0.711
func    typ     1.998       2.052       1.914       2.046
func    fast    2.266       2.302       2.605       2.695
shift   slow    12.591      12.645      7.517       7.517
hold    fast    0.098       0.098       0.131       0.131
======  ======  ==========  ==========  ==========  ==========

The setup figures that differ are port paths whose budget counts from a
reference register. The flow's timer takes that register's early arrival
with reconvergence credit, and the sign-off's its late arrival with none, so
the flow reads these paths 0.04 to 0.15 ns short (u_stage3/scan_out[1] to
scan_out[5] at typ: 1.914 against 2.062 ns). In release 1.0 no such path was
the worst at any corner. Flat timing on the hand-off views lies within 1.1 ps
of the sign-off in every mode, corner and check (``make check-flat-signoff``).

6 Hold cells
============

``make report-hold-cells HOLD_RECORD=build/signoff/monowai_sic`` traced the
2,032 hold cells of run 31 (1,201 delay cells, 831 buffers) as in
runs/hold_cells.rst. The classes are compared below with those of run 21.

====================  ======  ======
Class                 Run 21  Run 31
====================  ======  ======
other                 904     926
other crossing        625     852
synchronizers         72      87
AXI to core           81      73
core to AXI           20      54
partition pin to top  49      23
scan shift            14      17
top to partition pin  0       0
total                 1,765   2,032
====================  ======  ======

No cell sits on a path from the top into a partition, so the inputs that the
partitions no longer pad needed none at the top either. The top's growth is
in "other crossing", paths between two functional domains that shift mode
times as one clock, which follows the new tree of the top. That class was
not worked on. The four partitions lost 2,024 hold cells between them, so the
block carries 1,757 fewer.

7 Not checked
=============

The sign-off's antenna check reads the partitions by their abstracts. The
kit's antenna deck, in the stricter copy of runs/closure_signoff.rst (section
5), was run on the merged top GDS of this layout (gds/monowai_sic.gds of the
hand-off, sha256 starting cced31d891e70ebe). It ran for 28 minutes and
reported no marker in any of its 31 rules. That run is not a project check
and has no negative case. The partition's shift-mode budgets were judged by
the sign-off's sdc check only.

8 make signoff from a clean checkout (run 32)
=============================================

``make signoff`` was run in a fresh clone of commit 51dcfce, with an empty
build folder (1 hour 24 minutes, CI running beside it for 16 minutes). The
hand-off files came out equal, byte for byte, to those of the build of runs
29 and 31, but for the date line of the three flat SPEF files. Both levels
gave the verdicts and figures of runs 29 and 31, and their record checks
passed::

    SIGNOFF PASS sic_stage: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF OPEN monowai_sic (not signed off): 31 passed; open: mutants;
        not applicable: frozen, faults

Every project check passed, check-floorplan among them, and every negative
target failed as it must. check-flat-signoff gave the table below (slack in
ns, difference in ps). The target ended with ``make signoff: failed:
monowai_sic``, because the top is not SIGNOFF PASS.

======  ======  =====  ========  ========  ====
Mode    Corner  Check  Sign-off  Flat      Diff
======  ======  =====  ========  ========  ====
func    slow    setup  0.711     0.711     -0.2
func    typ     setup  2.046     2.047     +1.1
func    fast    setup  2.695     2.695     +0.2
func    fast    hold   0.099     0.099     +0.2
shift   slow    setup  7.517     7.517     +0.1
shift   fast    hold   0.099     0.099     +0.2
======  ======  =====  ========  ========  ====

9 Release runs (runs 33 and 34)
===============================

``signoff run --release`` was then run on each level in the same clone at
51dcfce, each with its own output folder (build/release/). The partition
passed (run 33, 22 minutes)::

    SIGNOFF PASS sic_stage: 31 passed; not applicable: frozen, levels, faults

The top failed on its mutant bar alone (run 34, 21 minutes), since the
release bars allow no open item::

    FAIL  mutants      1 of 2 items passed, 1290 s
    SIGNOFF FAIL monowai_sic (not signed off): 31 passed; failed: mutants;
        not applicable: frozen, faults
