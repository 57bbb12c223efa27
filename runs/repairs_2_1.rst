======================================
Release 2.1: repairs and new layouts
======================================

1 Start
=======

Release 2.1 repairs seven faults of release 2.0 against the cdma2000
standard and the interface specification, adds a check of the estimate slot,
and corrects ten statements of the specification (doc/design_review.rst,
rows F1 to F8). The RTL of both levels changed, so both were laid out again
from the RTL, with the flow of release 2.0 unchanged.

The runs were made on a new machine of the same kind. Release 2.0 was first
built again there (run 72), to see that the flow repeats on it.

===  =========  =================================  ===============================================
Run  Commit     Command                            Result
===  =========  =================================  ===============================================
72   756f5ad    ``make handoff``                   release 2.0 again: setup +1.291 / +0.463 ns,
                                                   hold +0.092 / +0.058 ns (partition / top), as
                                                   in runs 69 and 70
73   8b71156    ``make handoff``                   partition routed; top stopped at placement on
                                                   an unconstrained endpoint
74   d568672    ``make handoff``                   top routed, setup -5.837 ns at slow
75   3dcee6d    ``make handoff``                   top setup +0.272 ns, hold +0.082 ns;
                                                   crossings failed on one unlisted crossing
76   3dcee6d    ``signoff run`` of the partition   20 checks passed; stopped
77   2541c5e    ``make signoff --record``          partition SIGNOFF PASS; top failed electrical
                                                   on the test_mode net; stopped
78   3332cab    ``make handoff``, ``signoff run    top electrical, slack and clocks pass
                --only electrical,slack,clocks``
79   e9dd81f    ``make signoff --record``          partition SIGNOFF PASS, top SIGNOFF OPEN;
                                                   check-pll and check-four-state failed; stopped
80   8cedd1c    ``make handoff``, check-pll,       keep-out clear; electrical, slack, routing and
                ``signoff run --only ...``         antenna pass
81   f05e105    ``make signoff --record``          stopped in its layout build
82   75f364e    ``make handoff``,                  four-state passes; electrical, slack,
                check-four-state, ``signoff run    crossings and clocks pass
                --only ...``
83   9ce19e1    ``make signoff --record``          stopped in the partition's sign-off when the
                                                   machine was shut down
84   03a0fa8    ``make signoff --record``          replacement machine: layouts and views equal
                                                   run 82's; partition 23 checks passed; stopped
85   e5c9bff    ``make monowai_sic-finish``,       lockup latch beside its upstream flop: top
                ``make handoff``                   setup +0.168 ns, hold +0.076 ns
86   196eb23    ``make signoff --record``          partition SIGNOFF PASS, top SIGNOFF OPEN on
                                                   mutants; report-load-duty failed
-    a3a0f9b    ``make report-load-duty``,         both pass on run 86's build
                ``report-load-duty-negative``
87   4696df3    ``make handoff``                   both levels' DEF and the top's GDS equal run
                                                   86's byte for byte, every view the committed
===  =========  =================================  ===============================================

The figures of runs 72 to 75 are those of the flow's own timing of the
routed layouts (build/LEVEL/timing.txt, func mode), which in run 72 equal the
sign-off's within 2 ps.

2 RTL changes and their layouts
===============================

The partition changed in its code generators (cdma2000 short PN, long code
that runs on) and in its commit logic (a commit before the sync). Its layout
in run 73 met timing at once: setup +1.214 ns at slow and hold +0.087 ns at
fast, against +1.291 and +0.092 ns in release 2.0.

The top changed in its clock root (the AXI divider, the lock gate's enable,
a synchronizer for the south FIFOs' reset) and in its register file. Run 73
stopped at placement, whose check of the constraints found one endpoint
without a constraint::

    unconstrained endpoints: u_clock_reset.u_mdms_seen_sync.first_stage$_DFF_PP0_/D

That synchronizer took the port rst_mdms_n as data. The resets are bounded
by a maximum delay from their ports, which times their paths to reset pins
but leaves a data pin without a launching clock. The synchronizer now takes
the mdms side's synchronized reset, which follows the port at once through
its asynchronous clear and is a register of clk_mdms, so its path is the
timed crossing from clk_mdms to clk_core (d568672).

Run 74 routed the top with setup -5.837 ns at slow. Every failing path was a
recovery path of the core reset, for example::

    Startpoint: u_clock_reset.u_core_reset_sync.stages[1]$_DFF_PP0_
    Endpoint:   u_stage3 (rising edge-triggered flip-flop clocked by clk_core)
                -5.837   slack (VIOLATED)

The register file's core-ready flag had been given the core's reset as its
clear, ANDed with the AXI reset. Synthesis then built the core reset's
polarity gate as a NOR that also fed that AND, and placement put the NOR at
x = 2,616 um, pulled towards the register file at x = 404 um, 700 um west of
the synchronizer at x = 3,290 um, from which the core reset fans out over
the whole die. Repair strung about 60 buffers onto that tree, and global
placement read -11.235 ns against -1.198 ns in run 72. The register file now
takes a reset synchronizer of its own, with the same inputs as the core's
(3dcee6d), and the core's tree keeps no load at the west end.

Run 75 met timing: setup +0.272 ns at slow (release 2.0: +0.463 ns) and hold
+0.082 ns at fast (+0.058 ns). The worst setup path runs from the north
spine's despreading-chip register to the estimate FIFO's head register, which
carries three hold delay cells (1.8 ns at slow) that shift mode's hold needs.
The top holds 850 hold delay cells, against 578 in run 72.

The sign-off's crossings check then failed on the new synchronizer::

    1 crossings with no [[crossing]] entry: u_clock_reset.u_south_mdms_reset_sync.stages[1]
    (clk_mdms) to u_clock_reset.u_mdms_seen_sync.first_stage (clk_core)

It is listed as a reset crossing with its reason (167522e), and crossings
then passed (11 of 11). structure, rtl, sdc, constrained and exceptions
passed on the same layout.

3 Sign-off
==========

Run 76 signed off the partition of run 75 in the working checkout while the
top's constraints were mended. Its first 20 checks passed, bench, coverage,
slack, clocks and LVS among them, and rebuilt failed, since the views of run
75 were not yet committed. It was stopped before its mutants and DRC, which
run 77 then ran, because the layout did not change.

Run 77 was ``make signoff`` with ``--record`` in a clean checkout of
2541c5e, which holds the views of run 75. The partition gave SIGNOFF PASS,
30 passed, with power 25.162 mW against the goal of 25.8 mW, setup +1.214
ns and hold +0.087 ns. The top failed electrical on 7 pins of the test_mode
net::

    fail slew/func/slow_1p08V_125C: 7 pins over; worst u_clock_reset.u_mdmn_mux.u_cell/S
    0.8764 ns (at most 0.8), u_clock_reset.u_core_mux.u_cell/S 0.8764 ns (at most 0.8)

The functional constraints hold test_mode at 0 by case analysis. The flow's
repair and its own timing then see no slew on that net, while the sign-off
judges it. The new synchronizers and the register file's reset load test_mode
at more places than in release 2.0, and the net had grown into a chain of
small buffers from a buf_1 at the port. Electrical repair now frees test_mode
from its case analysis, as it frees scan_en, and timing repair still holds
it (3332cab). The partition has no such port and is laid out as before. Run
77 was stopped after 26 of the top's checks had passed and electrical had
failed, since the top had to be laid out again.

Run 78 laid both levels out at 3332cab. The partition's DEF equals run 77's
byte for byte, and the top passed electrical (19 of 19), slack (setup
+0.325 ns, hold +0.075 ns) and clocks (19 of 19). Its views were committed
at e9dd81f.

Run 79 was ``make signoff`` with ``--record`` in a clean checkout of
e9dd81f. The partition gave SIGNOFF PASS again, equal to run 77's, and the
top SIGNOFF OPEN with 30 checks passed and its mutant bar open (24 of 30,
section 4). Two project checks failed on the top. ``make check-pll`` found
a core net in the PLL's keep-out::

    PLL-FAULT net net5985 (SIGNAL) wire on Metal4 (215.900, 671.060) to (216.100, 709.060) um in the keep-out
    core net shapes in the keep-out          9, on 1 nets

net5985 is a scan net, which the router looped on Metal4 and Metal5 through
the corridor that the floorplan left open on every layer from the PLL's four
signal pins to the keep-out's edge, 41 um tall. The floorplan now opens one
lane for each pin, on the pin's own layer (Metal3) and 4.5 um tall, and
closes the rest of the keep-out on every layer (8cedd1c). In run 80 no core
net entered the keep-out.

``make check-four-state`` timed out with every AXI port unread after
power-up. In the four-state simulation of the routed netlist the AXI divider
stayed unknown. Its enable register ran on the gated clock, whose first edges
carry the unknown gate enable, and the cell models keep a register unknown
at such an edge, so the enable never became 0 and the divider toggled from
unknown to unknown. The enable register now runs on the clock ahead of the
gate, which runs before lock, so the divider is cleared at the first edge
that the gate passes (75f364e). In run 82 the four-state simulation passed,
and clk_axi now always rises on the second gated edge, where it rose on the
first or second before. The top's least setup slack fell to +0.024 ns, on
the scan path from the south FIFOs' core reset synchronizer into chain 0's
lockup latch, whose latch could borrow up to 4.1 ns. The other checks of
run 79 that ran (flat timing, clocks, utilization, floorplan, scan shift,
density, fill bound, bench slots and the mutant stand-ins) passed, and the
run was stopped in its SRAM stand-ins, since the top had to be laid out
again. Run 81 was stopped in its layout build for the same reason.

Run 83 was ``make signoff`` with ``--record`` in a clean checkout of
9ce19e1, which holds the views of run 82. The machine was shut down while
the partition's sign-off ran, and every run on it ended. Its replacement is
a machine of the same kind with the same tool versions (``make versions``).
Run 84 was the same command in a clean checkout of 03a0fa8, on an empty
build folder. Every LEF, Liberty and SDC view that it built equals the one
committed from run 82, so the flow repeats on the new machine. The
partition's sign-off passed its first 23 checks, lock, rebuilt, bench,
slack, clocks, LVS and power among them, and the run was stopped in its
mutants and DRC, since the top was to be laid out again.

The top's least setup slack in run 82, +0.024 ns in func at slow, was under
the project's aim of +0.10 ns. Its path::

    Startpoint: u_clock_reset.u_south_core_reset_sync.stages[1]$_DFF_PP0_
    Endpoint: scan_lockup_17_scan_in_0_
              (negative level-sensitive latch clocked by clk_core)
       ... nine buffers of fanout 1, 3.4 ns ...
                                  0.028   slack (MET)

The scan stitching put chain 0's lockup latch beside the flop downstream of
it, the first flop of the gated core tree, far from the south FIFOs' reset
synchronizer upstream. The latch's data pin then took the whole wire, in
the half period before the latch opens. The routed repair raised the path
to +0.127 ns, and the hold repair after it took the margin back. A lockup
latch inside a level now stands beside its upstream flop (e5c9bff). Its
data pin is reached at once, and the long wire runs from the latch's output
to the downstream flop's scan data pin, from the latch's opening edge to the
next rising edge. That path is timed in func as well, since the scan flop's
timing view checks its scan data pin whatever scan_en holds. On the layout
of run 85, at slow in func, the latch's data pin has +3.601 ns of setup
slack with no time borrowed, and the path from the latch to
u_north_spine.head_data[4] +0.981 ns; at slow their hold slacks are
+0.398 and +6.068 ns. These four figures come from report_checks to and
through the latch on run 85's final database and slow parasitics, a query
that the tree does not keep. The commit message of e5c9bff says that the scan data
pin's checks hold only with scan_en high, which is wrong. The chains keep
their order, and the partition, whose chains need no lockup, is equal byte
for byte to run 82's. Run 85 laid out the top at e5c9bff: setup +0.168 ns
at slow (u_north_spine.release_chip[59]), hold +0.095 ns in func and
+0.076 ns in shift at fast, in the flow's timing. Its views were committed
at 196eb23.

Run 86 was ``make signoff`` with ``--record`` in a clean checkout of
196eb23, on an empty build folder, and took 1 h 54 min. Its layouts equal
run 85's, and every view that it built equals the one committed (rebuilt,
10 of 10 at each level). The sign-off gave::

    SIGNOFF PASS sic_stage: 30 passed; not applicable: frozen, levels, faults, record
    figures: ... power_mw=25.162 period_ns=8.477 setup_slack_ns=1.2144 hold_slack_ns=0.087112 ...
    SIGNOFF OPEN monowai_sic (not signed off): 30 passed; open: mutants; not applicable: frozen, faults, record
    figures: ... power_mw=121.35 period_ns=50.862 setup_slack_ns=0.17012 hold_slack_ns=0.075762 ...

The top's worst setup path in func at slow runs from u_north_spine.head_tag[8]
to u_north_spine.release_chip[59], +0.170 ns, and its worst hold is in
shift at fast, +0.076 ns, from the port smp_data[26] into the sample FIFO.
Its mutant check, tried again, gave::

    fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

with survivors 2, 4, 6, 17, 22 and 26, those of run 79, and 18 of 20
control mutants caught. The partition caught 28 of 30 and 19 of 20.

Every project check and negative case passed but two::

    report-load-duty: make[1]: *** [checks/power.mk:106: build/power/duty/monowai_sic_banks.tsv] Error 1
    LOAD-FAULT build/monowai_sic/stages/ladder.txt:39: cannot tell the register type of
    u_clock_reset.divider_run$_SDFF_PP1_

The clock root's divider_run register (75f364e) loads lock or test_mode at
every edge and is cleared by a synchronous reset, which synthesis maps to a
flop with a synchronous set, a type that the check did not know. It now
reads such a register as its plain twin (a3a0f9b). At that commit, on run
86's build, ``make report-load-duty`` passed (180 banks, 3,611 flip-flops of
the top; 154 banks, 4,680 of the partition) and its negative case failed as
it must. The other checks' figures on run 86 are those of the README's
table and the integration notes.

After 196eb23 only a comment of flow/scan_stitch.tcl (fe9a087), the load
duty check and documents changed. Since a stage is redone when the content
of its inputs changes, run 87 built the hand-off again in a clean checkout
of 4696df3 on an empty build folder (``make handoff``): the final DEF of
both levels and the top's GDS equal run 86's byte for byte, and every LEF,
Liberty and SDC view equals the one committed.

4 CI, not run and open
======================

- The top is not signed off: its mutant bar stays at 24 of 30 on its
  'tool:' row (signoff/pending). The stand-in proofs pass on run 86.
- A release run (``signoff run --release``) was not made at either level.
- The stricter copy of the kit's antenna deck, run by hand with KLayout on
  the top's merged GDS of run 86, gave no marker in 2,017 s. It was not seen
  to fail on a bad input, and neither the copy nor its run is kept in the
  tree.
- ``.ci/run`` at a3a0f9b, in a clean checkout with an empty HOME and
  nothing else running, passed in 1,042 s, with the function checks of both
  levels side by side in 697 s.
