==================================================
Testbench: reset timing of the AXI slave and core
==================================================

1 Judgments
===========

The top-level testbench judged the AXI slave's readies only from the third
clk_core edge after rst_axi_n falls. It now also judges ARREADY before the
AXI reset acts and after every AXI or PLL reset ends, and the response to
CFG_PUSH writes around the end of a core reset (Interface specification,
sections 2.3 and 8). Every judgment reads the ports. A level is read half a
core period away from a clk_axi_out edge, because at the edge itself the
simulator may order a reset flop's update either before or after the bench
process. Each judgment, the group that sweeps it and the place where the
level is read are listed below.

====  ===========================================  ================  ==========================================
No.   Judgment                                     Group             Read
====  ===========================================  ================  ==========================================
1     ARREADY high after each rising edge of       reset_sweep       half a core period after the first or
      clk_axi_out before the third clk_core edge                     second clk_core edge after the fall
      after rst_axi_n falls, slave idle
2a    SLVERR for a push accepted before the third  push_in_reset     BRESP of the push
      clk_core edge after rst_core_n rises
2b    OKAY for a push accepted after that edge,    push_in_reset     BRESP of the push
      with no word waiting
3a    ARREADY low after the first rising edge of   reset_edges       half a core period after that edge
      clk_axi_out, counted from the rise of
      rst_axi_n or the clock's start after
      rst_pll_n, whichever is later
3b    ARREADY high, with no read data waiting,     reset_edges       half a core period before the fourth edge
      by the fourth rising edge
====  ===========================================  ================  ==========================================

Judgments 1, 3a and 3b are made by monitors in every run, and the groups
named add the sweeps that reach every phase. reset_sweep drops rst_axi_n
eight times with the slave idle, in steps of a quarter core period over one
clk_axi_out period. reset_edges restarts the PLL eleven times at the same
phase of clk_ref. The first restart finds the clock's start 1648.780 ns
after rst_pll_n rises, and the other ten release rst_axi_n from 2.75
clk_core periods before that edge to 1.75 after it, four of them within the
clk_axi period before it. Each restart must be judged at the first and the
fourth edge. push_in_reset releases rst_core_n 0.25 to 9.75 core periods, in
half-period steps, ahead of the clk_axi edge that accepts a push of tag
0x01F, 0x09F, 0x11F or 0x19F. Leads of 2.25 and 2.75 periods put the third
clk_core edge on the accepting edge itself, where the result is decided by
the order of events, so those two pushes are printed and not judged.

2 Result on the design
======================

The sign-off bench (``signoff run signoff/monowai_sic.toml --only
lock,design,bench``, build/so_bench_3 at 612db24) passes 11 of its 12 runs
and fails test=reset_sweep+push_in_reset on judgment 2b. The coverage check
(``--only coverage``, build/so_cov_2) stops with an error on the same run
and gives no figure. The same run in the simulator passes
reset_sweep and fails push_in_reset on the same eight pushes and on nothing
else, and the other eleven runs pass. Judgments 1, 3a and 3b pass in every
run, and judgment 2a passes on all four pushes.

The design refuses a push for four more clk_core periods after the third
edge. The core ready flag of the north spine leaves its reset one clk_core
edge after the core reset ends, and the register file takes it through a
two-flop synchronizer on clk_axi, so a push gets OKAY only from the fifth
core period after the third edge. The failing pushes of the simulator's run
are listed below, with the third clk_core edge reckoned from the release and
the 8.477 ns core period.

=====  ===  =============  =============  =============  ===========  =====
Lead   Tag  Release (ns)   Third edge     Accepted (ns)  After third  BRESP
=====  ===  =============  =============  =============  ===========  =====
3.25   11F  762233.765     762252.838     762261.315     1 period     10
3.75   19F  762500.788     762524.100     762532.577     1 period     10
4.25   01F  762784.774     762803.843     762820.797     2 periods    10
4.75   09F  763085.703     763109.015     763125.969     2 periods    10
5.25   11F  763352.727     763371.808     763397.239     3 periods    10
5.75   19F  763636.712     763660.020     763685.451     3 periods    10
6.25   01F  763937.646     763956.715     763990.623     4 periods    10
6.75   09F  764204.665     764227.985     764261.893     4 periods    10
=====  ===  =============  =============  =============  ===========  =====

Pushes with leads of 7.25 periods and more got OKAY. The sign-off bench stops
at the first failure, which is the push at 3.25 periods:

    push_in_reset, rst_core_n released 27.6 ns before the edge that accepts
    the push of tag 11f (release at 762233.765 ns, push accepted at
    762261.315 ns): BRESP 10 at a clk_axi edge after the third clk_core edge
    after the release, with no word waiting, expected OKAY

The judgment stays as the specification gives it, and the RTL is unchanged.
Either the RTL or section 2.3 must change before the bench passes again.

3 Faults
========

Each judgment was run on copies of the RTL with one fault, kept out of the
tree in build/faults/ with their diffs, in the simulator, on the groups
reset_sweep+push_in_reset and reset_edges+rot_resets_together. The table
gives the count of the judgment's own messages in the two groups. A run
stops at 25 errors, so a count is a lower bound.

=====  ===============================================  ======================================================
No.    Fault                                            Result
=====  ===============================================  ======================================================
1      AXI reset synchronizer of 2 stages, not 3        fails: 13 "AXI reset early", each at clk_core edge 2
2a     push check without the core ready flag           fails: 4 "expected SLVERR", leads 0.25 to 1.75
2a     register file's core reset copy of 3 stages      passes judgment 2a, and 2b fails as on the design.
                                                        The first loop of push_in_reset fails on it
2a     register file's core reset copy of 1 stage       passes judgment 2a, and 2b fails as on the design.
                                                        The first loop of push_in_reset fails on it
2b     the design itself                                fails: 8 "expected OKAY" (section 2)
3a     AXI reset synchronizer of 2 stages               fails: 12 "ARREADY 1 ... after the first rising
                                                        edge", each at the clock's start after rst_pll_n
3b     AXI reset synchronizer of 5 stages               fails: 11 "ARREADY 0 ... before the fourth rising
                                                        edge", after rst_axi_n and after the clock's start
3b     AXI reset synchronizer of 4 stages               passes judgment 3b. The older check of the readies
                                                        in reset fails on it
=====  ===============================================  ======================================================

A typical message of each judgment follows.

    AXI reset early: ARREADY 0 at 21087.538 ns, after the rising edge of
    clk_axi_out at 21083.299 ns that is clk_core edge 2 after rst_axi_n fell
    at 21067.349 ns, with no read data waiting
    ARREADY 1 at 1946.476 ns, after the first rising edge of clk_axi_out
    (1942.237 ns) after rst_pll_n, with rst_axi_n released before it
    ARREADY 0 at 12364.703 ns, before the fourth rising edge of clk_axi_out
    after rst_axi_n rose at 12310.405 ns, with no read data waiting (third
    edge at 12351.987 ns)
    push_in_reset, rst_core_n released 2.1 ns before the edge that accepts
    the push of tag 01f (release at 760529.888 ns, push accepted at
    760532.011 ns): BRESP 00 at a clk_axi edge before the third clk_core edge
    after the release, expected SLVERR

4 Run time
==========

The two changed groups were timed on the shared machine, whose load moved
the same run by up to 40% from one try to the next. The table gives the
sign-off's own Verilator runs (build/so_bench_0 before, build/so_bench_3
after), three reruns of each built bench, and three runs in the
simulator, each with its start. The Verilator bench stops at its first
failure, so its time after for reset_sweep+push_in_reset is that of the run
up to the failing push. The simulator runs the whole group.

=================================  =========  =========  =========  =========  =========  =========
Group                              Sign-off   Sign-off   Reruns     Reruns     Simulator  Simulator
                                   before     after      before     after      before     after
=================================  =========  =========  =========  =========  =========  =========
reset_edges+rot_resets_together    3.2 s      3.9 s      4.4-5.9 s  3.9-5.8 s  4.3-4.8 s  3.0-4.5 s
reset_sweep+push_in_reset          1.0 s      -          1.2-1.7 s  0.7-1.3 s  1.5-2.2 s  2.1-2.5 s
=================================  =========  =========  =========  =========  =========  =========

The sweeps add 36 us of simulated time to reset_edges+rot_resets_together
(its last reset at 3.909 ms before and 3.945 ms after) and about 20 us to
reset_sweep+push_in_reset, against 4 ms and 1 ms for the whole runs. Every
group stays far inside the 40 s limit of a run.

5 Not judged
============

The edge at which the waiting CFG_PUSH word, its tag, NOISE_PRE and
NOISE_POST are cleared after rst_axi_n cannot be seen at the ports. The
slave is reset from the third clk_core edge, before the third clk_axi edge
at which these registers are cleared, and takes no read until ARREADY
rises after the release. A read then shows only that they were cleared.
The core uses them only where the spine forwards the word and where a
meter latches its ROT at a window's end, and both follow the sample stream
through the clk_mdmn crossing, whose latency in clk_core edges the
specification does not give. Section 9.2 places a latch only to within a
clk_axi edge, with the read at that edge undecided, and does not say
whether a latch at the clearing edge takes the old or the cleared NOISE.
No judgment was added for it.

A push accepted at the third clk_core edge after the release is not judged,
as said in section 1. Judgment 3b allows ARREADY to rise at the third edge,
so a slave one clk_core edge slower than the design passes it. That fault
is caught by the older check of the readies in reset. The faults of the
register file's core reset copy do not reach judgment 2a, because the push
check leaves its reset through the north spine's ready flag and its
synchronizer, whatever the copy's length. The faults were run in the
simulator alone and not in the sign-off's Verilator, whose order within a
time step may differ on the edges that the judgments leave out.
