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
process. Each judgment, the group that sweeps it and the place where it is
read are listed below.

====  ===========================================  ================  ==========================================
No.   Judgment                                     Group             Read
====  ===========================================  ================  ==========================================
1     ARREADY high after each rising edge of       reset_sweep       half a core period after the first or
      clk_axi_out before the third clk_core edge                     second clk_core edge after the fall
      after rst_axi_n falls, slave idle
2a    SLVERR for a push accepted at the first,     push_in_reset     BRESP of the push
      second or third rising edge of clk_axi_out
      after rst_core_n rises
2b    OKAY for a push accepted at the fifth edge   push_in_reset     BRESP of the push
      or later, with no word waiting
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
fourth edge. Judgments 2a and 2b are described in section 3.

2 Result on the design
======================

The sign-off runs at 1266ed9 are listed below, with their wall times. The
simulator runs of the changed group are given in section 3.

==============================================  ======================  =====  ==================================
Run                                             Folder                  Time   Result
==============================================  ======================  =====  ==================================
top, ``--only lock,design,bench``               build/so_bench_5        213 s  12 of 12 runs pass
top, ``--only coverage``                        build/so_cov_3          193 s  lines 99.8%, branches 98.6%
partition, ``--only lock,design,bench``         build/so_stage_bench_1  275 s  12 of 12 runs pass
==============================================  ======================  =====  ==================================

Every judgment passes in every run. The coverage check reaches 991 of the
top's 993 lines and 430 of its 436 branches, the same shares as in run 95.
The partition's sign-off runs the same testbench and reaches the partition
through its four instances in the top. Both bench checks note that their
runs took more than 40 s together (41 s and 42 s, section 5).

3 Push at the end of a core reset
=================================

3.1 First wording
-----------------

The first wording of section 2.3 said that a core reset refuses a CFG_PUSH
write and ends at the third clk_core edge after rst_core_n rises, and
section 8 gave SLVERR for a push only while the core is in reset. The
judgment of 31b164d therefore expected SLVERR before that edge and OKAY
after it. The design failed it: pushes accepted one to four clk_core periods
after the third edge got SLVERR. The sign-off bench (build/so_bench_3, with
the bench of ddf2557) stopped at the first of them, and the simulator ran
the whole group and failed on eight pushes.

    push_in_reset, rst_core_n released 27.6 ns before the edge that accepts
    the push of tag 11f (release at 762233.765 ns, push accepted at
    762261.315 ns): BRESP 10 at a clk_axi edge after the third clk_core edge
    after the release, with no word waiting, expected OKAY

The register file learns that the core is out of reset from the north
spine's ready flag, which rises one clk_core edge after the core reset ends
and passes two flops on clk_axi. The design was kept, because a refused
push changes nothing and the host can push again, and the specification
was revised.

3.2 Revised judgment
--------------------

Section 2.3 now says that CFG_PUSH takes a write again from the fourth or
fifth clk_axi edge after rst_core_n is released, and section 8 gives SLVERR
while the core is in reset or leaving it. The bench counts the rising edges
of clk_axi_out strictly after the release, up to the edge that accepts the
push (AWVALID, AWREADY, WVALID and WREADY high). A push at the first,
second or third edge must get SLVERR, and one at the fifth or later OKAY.
The fourth edge is not judged, since the specification allows either
answer there. A release in the time step of a clk_axi_out edge is not
judged either, as for ARREADY after a reset, because such an edge could be
counted either way.

push_in_reset releases rst_core_n 0.25 to 13.75 clk_core periods, in
half-period steps, ahead of the accepting edge. A release whose lead
leaves less than one clk_core period over whole clk_axi periods falls in
the low phase of clk_axi_out, and the others in its high phase. Every edge
from 1 to 7 thus has two pushes from each phase, and the run fails if any
of edges 1 to 3 and 5 to 7 is left unjudged from either phase. The sweep
never lands a release on an edge.

The answers of the design are listed below, with the verdicts of the first
judgment in that simulator run and of the revised one in build/so_bench_5.
The leads are given in clk_core periods, and those up to 9.75 are the first
sweep's.

====  =====  ============  =====  ==============  ==============
Edge  Phase  Leads         BRESP  First judgment  Revised
====  =====  ============  =====  ==============  ==============
1     low    0.25, 0.75    10     passes          passes
1     high   1.25, 1.75    10     passes          passes
2     low    2.25, 2.75    10     not judged      passes
2     high   3.25, 3.75    10     fails           passes
3     low    4.25, 4.75    10     fails           passes
3     high   5.25, 5.75    10     fails           passes
4     low    6.25, 6.75    10     fails           not judged
4     high   7.25, 7.75    00     passes          not judged
5     both   8.25 to 9.75  00     passes          passes
6, 7  both   10.25 to      00     not swept       passes
             13.75
====  =====  ============  =====  ==============  ==============

The sign-off bench's log of the group shows the same answers. The design
thus takes a push from the fourth edge where rst_core_n rises in the high
phase of clk_axi_out and from the fifth where it rises in the low phase, as
the revised section 2.3 allows.

3.3 Faults
----------

Each fault was run on a copy of the RTL or of the bench, kept out of the
tree in build/faults/ with its diff, in the simulator on the group
reset_sweep+push_in_reset at 1266ed9 (logs in build/push_end/final/). The
design's own run there passes. The table gives the count of the push
judgment's messages. A run stops at 25 errors.

===================  ===========================================  ==============================================
Copy                 Fault                                        Result
===================  ===========================================  ==============================================
push_ignores_core    push check without the core ready flag       fails: 12 "expected SLVERR", every push at
                                                                  edges 1 to 3 from both phases got OKAY
ready_sync_long1     ready flag synchronizer on clk_axi of 3      fails: 2 "expected OKAY", edge 5 from the low
                     flops                                        phase. Edge 5 from the high phase got OKAY
ready_sync_long2     ready flag synchronizer on clk_axi of 4      fails: 6 "expected OKAY", edge 5 from both
                     flops                                        phases and edge 6 from the low phase
ready_flag_late      north spine's ready flag one clk_core edge   passes. OKAY from edge 5 from both phases,
                     later                                        so only the answer at edge 4 changed
register_core_long   register file's core reset copy of 3 stages  passes judgments 2a and 2b. The second loop
                                                                  of push_in_reset fails on it
register_core_short  register file's core reset copy of 1 stage   passes judgments 2a and 2b. The second loop
                                                                  of push_in_reset fails on it
sweep_short          bench copy with the sweep cut to leads up    fails: 4 "no push judged", edges 6 and 7 from
                     to 9.75                                      both phases
===================  ===========================================  ==============================================

The judgment catches both faults of the push check. A push check that
ignores the core's readiness answers OKAY from the first edge and fails
judgment 2a in full. A synchronizer one flop longer delays the first OKAY by
one clk_axi period, from edge 4 to 5 in the high phase, which is allowed,
and from 5 to 6 in the low phase, which is not. It is caught only because
the sweep releases in both phases. A ready path one clk_core edge slower
moves the first OKAY by half a clk_axi period and changes only the answer at
edge 4, which the specification leaves open, so the judgment cannot catch it
(ready_flag_late). By the same reasoning a path one clk_core edge faster
passes too. That fault was not run. The two faults of the core reset copy
act on the assertion of the reset, which the second loop judges, and not on
its end.

A typical message of the revised judgment follows.

    push_in_reset, rst_core_n released 69.9 ns before the edge that accepts
    the push of tag 01f (release at 765344.826 ns, push accepted at
    765414.763 ns), clk_axi_out edge 5 after the release, release in the
    low phase: BRESP 10 at the fifth or a later clk_axi_out edge after the
    release, with no word waiting, expected OKAY

4 Faults of the ARREADY judgments
=================================

Each ARREADY judgment was run on copies of the RTL with one fault, kept in
build/faults/, in the simulator, on the groups reset_sweep+push_in_reset
and reset_edges+rot_resets_together, before the push judgment was revised.
The table gives the count of the judgment's own messages.

=====  ===============================================  ======================================================
No.    Fault                                            Result
=====  ===============================================  ======================================================
1      AXI reset synchronizer of 2 stages, not 3        fails: 13 "AXI reset early", each at clk_core edge 2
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

5 Run time
==========

The wall times of the two changed groups in the sign-off's Verilator runs
are given below, before the judgments (build/so_bench_0) and at 1266ed9
(build/so_bench_5). The machine was shared, and its load moved the same run
by up to 40% from one try to the next.

=================================  ============  ============
Group                              so_bench_0    so_bench_5
=================================  ============  ============
reset_edges+rot_resets_together    3.2 s         5.8 s
reset_sweep+push_in_reset          1.0 s         1.7 s
all twelve runs                    34.1 s        41.0 s
=================================  ============  ============

The sweeps add 36 us of simulated time to reset_edges+rot_resets_together
(its last reset at 3.909 ms before and 3.945 ms after) and about 23 us to
reset_sweep+push_in_reset, against 4 ms and 1 ms for the whole runs. Of
these, the push sweep's 28 steps take 8.1 us, about 2.7 us more than the
20 steps of the first sweep.

The sign-off asks for all runs together to stay under 40 s, since the
gate-level and mutant checks repeat them. They took 41 s in build/so_bench_5,
42 s in build/so_stage_bench_1 and 44 s in build/so_bench_4 (the same bench
before a change of its messages), so that limit is not met. The run
rate+rot_latch+rot_pair, which no judgment here changed, took 7.6 s in
build/so_bench_0 and 11.9 s in build/so_bench_5, which suggests that the
load accounts for much of the excess. The gate-level and mutant checks were
not run on this bench.

6 Not judged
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

A push at the fourth clk_axi edge after the release of rst_core_n is not
judged, and neither is a push after a release in the time step of an edge.
The sweep produces no such release, so that rule was never seen to act. A
ready path one clk_core edge slower than the design's passes, and one edge
faster would pass by the same reasoning (section 3.3). Judgment 3b allows ARREADY
to rise at the third edge, so a slave one clk_core edge slower than the
design passes it. That fault is caught by the older check of the readies in
reset. The faults were run in the simulator alone and not in the
sign-off's Verilator, whose order within a time step may differ on the
edges that the judgments leave out.
