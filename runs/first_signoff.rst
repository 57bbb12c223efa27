===================================================
Run 3: clock trees, routing and the first sign-off
===================================================

1 Run
=====

Both levels were taken to GDS with ``make sic_stage-finish`` and
``make monowai_sic-finish`` and judged whole by ``signoff run
signoff/sic_stage.toml`` and ``signoff run signoff/monowai_sic.toml``, on the
flow of commit d2eefbc and the RTL of commit 296a82d (the top's register
file changed afterwards, in 4337c3b). The partition is sized so that its
routed standard cells fill 52% of the core less the macros:

    final area = 1.204 x synthesized area + 33,600 um2
    core       = macro area + final area / 0.52

With 465,895 um2 synthesized this gives a core of 1,443,912 um2 and a die of
1222.08 x 1224.72 um. The top follows at 5688.48 x 1428.84 um (3.98:1), with
channels of 24.96 um.

2 Results
=========

The table gives the figures of the whole sign-off runs.

=======================================  =================  ===================
Figure                                   sic_stage          monowai_sic
=======================================  =================  ===================
placed cells                             36,060             22,473
utilization (cells over core less RAM)   0.518              0.209
setup slack, func, slow (ns)             +0.484             -0.061
hold slack, worst corner (ns)            +0.021             +0.083
clock insertion, skew (ns)               1.30, 0.10         5.12, 0.60
static drop (%)                          0.04               2.22 VDD, 2.50 VSS
router violations, DRC, LVS              0, pass, pass      0, pass, pass
power (mW, testbench workload)           36.8               167.0
line and branch coverage (%)             100.0, 97.9        99.8, 98.5
=======================================  =================  ===================

The flow's own flat check of the core tree (``make monowai_sic-flat``) read
4.17 ns of insertion from the PLL pin and 0.55 ns of skew over all 20,850
core registers of both levels; the sign-off's clock_latency_ns of 5.12 ns
counts from another reference and is not the figure of the plan.

3 Sign-off report, excerpt
==========================

The partition failed only on record (no row yet in runs/signoff.csv) and on
a pending row for gatesim that no longer failed::

    gatesim      FAIL   24 of 25 items passed   (pending row with nothing under it)
    slack        PASS   42 of 42 items passed
    drc          PASS   3 of 3 items passed
    lvs          PASS   12 of 12 items passed
    ir           PASS   2 of 2 items passed
    record       ERROR  run: runs/signoff.csv has no row for sic_stage

The top failed on these items, each listed in signoff/pending::

    slack        FAIL   setup/func/slow: -0.061 ns, u_register_file.push_tag[8]
                        to u_north_spine.head_data[19]; 5 of 7766 endpoints
    ir           FAIL   drop/VDD 2.2155 % (at most 1); drop/VSS 2.4998 %
    electrical   FAIL   port_buffers: smp_data[18] meets logic with no buffer
    structure    FAIL   unread_input: axi_araddr[1:0], axi_awaddr[1:0]
    crossings    FAIL   other/rst_pll_n, reset/rst_pll_n
    mutants      OPEN   all: 23 of 30 caught
    levels       FAIL   the partition's run said FAIL

4 Diagnosis and next steps
==========================

The AXI-to-core paths lose about 1 ns because the divider register that
makes clk_axi hangs on the leaves of the core tree, so the AXI registers are
clocked about 1 ns after the core registers. The divider must be clocked from
an earlier level of the core tree. The top's drop is over its 1% share
because the grid is fed from the north and south edges only and the current
of each partition (37 mW) reaches its abstract over the TopMetal1 straps of
the channels; a trial with wider channel straps did not move it, so the
top grid needs a denser TopMetal2 mesh over the partitions. The unread
address bits were fixed in the RTL (4337c3b: unaligned addresses now get
SLVERR); the port buffer and the two crossing entries are configuration
fixes. None of these fixes was in run 3. Runs 8 and 9, on the flow of
commit 0f9894d and the RTL of commit 4337c3b, include all of them.

5 Crossing entries
==================

After the run, the shift-mode entry for the asynchronous resets was narrowed
to rst_pll_n, the only reset that still acts in shift, and rst_pll_n got an
entry of its own for the PLL's RST_N pin, which is a macro pin. ``signoff run
signoff/monowai_sic.toml --only crossings`` on the netlist of this run then
passed (10 of 10 items), and both crossing rows left signoff/pending.
