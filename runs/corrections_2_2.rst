=====================================================
Corrections after release 2.2: reset timing
=====================================================

1 Cause
=======

Two sentences of the Interface specification, section 2.3, gave reset
timing that the design of release 2.2 does not have. The design is kept
in both cases, and the sentences were corrected.

- ARREADY after rst_pll_n. The section gave the second clk_axi_out edge
  after the clock starts. Where rst_axi_n is released after lock but less
  than one clk_axi period before the first edge, the AXI reset
  synchronizer's entry flop takes the release at that first edge and its
  three further stages need three more core edges, so ARREADY rises at the
  third edge. The section now counts from the later of the release and the
  clock's start (0d5d25b).
- CFG_PUSH after rst_core_n. Sections 2.3 and 8 gave a push SLVERR only
  while the core is in reset. The register file learns that the core is
  out of reset from the north spine's ready flag, which rises one core edge
  after the reset ends and passes two flops on clk_axi, so a push is
  refused for up to two more clk_axi edges. A new testbench sweep found it
  (runs/bench_reset_timing.rst, section 3.1). The section now says that
  CFG_PUSH takes a write again from the fourth or fifth clk_axi edge after
  rst_core_n is released (8341108).

2 Probes
========

Two probes ran in the simulator on the top's RTL with the PLL model. They
are not kept in the tree.

===============================================  ======  =================================================
Probe                                            Cases   Result
===============================================  ======  =================================================
rst_axi_n released from 40 ns before to 40 ns    162     ARREADY at the second or third edge counted from
after the first clk_axi_out edge after lock,             the later event in every case; the third edge
in 0.5 ns steps                                          after the clock's start for the 16 releases in the
                                                         core period before it
One push after rst_core_n, over one clk_axi      306     SLVERR at edges 2 and 3, SLVERR or OKAY at edge 4
period of release phase and 9 push edges                 (17 each, by phase), OKAY from edge 5
===============================================  ======  =================================================

In the simulator a clk_axi edge that falls on a clk_core edge samples the
core's registers after that edge's update, since clk_axi is a register's
output. In silicon the tree balances the two clocks and the old value is
sampled, so the push at edge 4 gets SLVERR in both phases there. The
sentence allows either answer.

3 Runs
======

Run 96 tried the top's mutant check again at 0d5d25b (``signoff run
signoff/monowai_sic.toml --only mutants``, 612 s). The result equals run
95: 24 of 30 caught, with survivors 2, 5, 7, 17 and 21 undecided and 23 a
miss.

Run 97 is the testbench's runs of runs/bench_reset_timing.rst at 1266ed9:
bench and coverage of the top, and bench of the partition, all passing.

Run 98 was ``make signoff`` with ``--record`` in a clean checkout of
561d04f, on an empty build folder (2 h 34 min). It is the first whole run
with the new testbench. Both levels' DEF and GDS equal run 95's byte for
byte, and the 20 committed views equal those it built. The sign-off gave::

    SIGNOFF PASS sic_stage: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN monowai_sic (not signed off): 30 passed; open: mutants; not applicable: frozen, faults, record
    fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

Every figure that it recorded equals run 95's, so runs/signoff.csv did not
change. Every project check and negative case of ``make signoff`` passed,
``make report-load-duty`` included, which had failed in run 95 before its
mend (LOAD-DUTY PASS with 154 banks and 4,680 flip-flops in the
partition, 196 banks and 3,734 flip-flops in the top). The stand-in proofs of the top's undecided survivors passed again::

    STANDIN PASS sic_sram_256x32: tests/cases/bench_mutants/history_read_high.patch equal at the ports while rst_n is high (530 s)
    STANDIN PASS sic_sram_512x64: tests/cases/bench_mutants/buffer_read_high.patch equal at the ports while rst_n is high (78 s)

=====================================  ==========  ==========
Function checks                        run 95      run 98
=====================================  ==========  ==========
Bench runs, top                        12 of 12    12 of 12
Bench, sign-off's time for all runs    35.7 s      42 s
Coverage, top, lines and branches      99.8/98.6%  99.8/98.6%
Mutants, top                           24 of 30    24 of 30
Mutants, partition                     28 of 30    28 of 30
Gate-level runs, each level            24 of 24    24 of 24
Mutant check time, top                 1,322 s     1,504 s
Gate-level check time, partition       2,536 s     3,177 s
=====================================  ==========  ==========

The sign-off noted that the runs took 42 s (top) and 47 s (partition), over
the 40 s that it asks for, and the gate-level and mutant checks took longer
than in run 95. Run one after another on one core of this machine while
the top's sign-off ran, the built benches of run 95 and run 98 took 41.0 s
and 41.7 s in all, so the new judgments add under a second. The rest is
this machine's speed and load.

4 Not checked
=============

- The edge at which the waiting CFG_PUSH word, its tag and NOISE are
  cleared cannot be seen at the ports and is not judged.
- A push at the fourth clk_axi edge after rst_core_n is not judged, so a
  ready path one core edge slower or faster than the design's passes.
- Survivor 23 of the top's mutants stays a miss for the reason of section
  2: it differs from the design only where the simulator's order of
  events hides it.
