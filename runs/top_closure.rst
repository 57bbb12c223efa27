=====================================
Run 6: closure of the top's misses
=====================================

The top's first sign-off (run 3) failed on setup, static drop, one port
buffer and the PLL keep-out. Each was traced to its cause and mended in the
flow (commit 599bd5b), and the new layout was checked with
``signoff run --only slack,electrical`` and ``--only ir`` on trial builds of
that commit, and with the project's own keep-out check.

Setup. The five failing endpoints were AXI-to-core paths, from
``u_register_file.push_tag`` to ``u_north_spine.head_data``. The tree builder
had balanced the AXI divider register with the core leaves, so the AXI tree
started where the core tree ended and every AXI register was clocked about
1.1 ns after the core registers::

    clk_axi   source latency 4.558, network 0.230 to 0.708
    clk_core  network latency 1.054 (partition pin) to 4.168

After the tree, the flow now moves the divider's clock pin up the core tree to
the buffer output that puts the AXI registers' mean arrival on the core
registers' (1.43 ns earlier in the final build), and gives the divider's data
loads their own buffered net. The first trial without that net left the
divider's scan path at -0.503 ns of hold, because hold repair leaves a clock
source net alone.

Static drop. Sign-off drew each partition's 36.8 mW at its abstract, and the
top was fed at its north and south edges only. The partitions block
TopMetal1, so the current reached them only down the TopMetal1 straps of the
west end, the east end and the 25 um channels. The worst points were the east
end at mid-height (VSS, 30 mV) and the middle of u_stage2 (VDD, 26.6 mV). The
TopMetal2 straps now end in pins at the east and west edges as well, and are
12 um wide instead of 4.

Port buffer. Timing-driven placement had put a buffer of its own on
smp_data[18] (and in a trial on smp_data[38] and [63]), so the port buffering
passed those ports by, and a later setup repair removed the buffer. Setup
repair at the top now keeps every buffer. Marking the port buffers
dont_touch instead was tried first: it raised the hold delay cells from 508
to 1,999, because hold repair could no longer pad an input ahead of its port
buffer's fanout.

Keep-out. The own keep-out check (``make check-pll``) found 73 shapes of 11
core nets in the keep-out: the Metal1 VDD rail of the row just above it,
0.12 um inside, and ten signal and clock nets that the router ran on Metal2
to Metal5 between the PLL and the die edge. Rows within half a rail of the
keep-out are now cut, and the keep-out is blocked on every routing layer
except for a corridor from the PLL's signal pins to its east edge.

The table gives the figures before (run 3) and after (trial build of
599bd5b, the same layout as the final build).

=================================  ===================  ===================
Item                               Run 3                599bd5b
=================================  ===================  ===================
setup, func, slow (ns)             -0.061               +0.026
hold, worst mode and corner (ns)   +0.083               +0.054
static drop VDD / VSS (%)          2.22 / 2.50          0.54 / 0.51
ports without a buffer             1                    0
core shapes in the PLL keep-out    73                   0
hold delay cells                   508                  1,261
standard cells                     22,458               23,473
=================================  ===================  ===================

The worst setup path is now the core reset synchronizer's output to the
partitions' rst_n pins, at +0.026 ns, and the worst hold the synchronizer of
the sample FIFO's read pointer in shift mode, where all domains run on
clk_scan. The hold delay cells grew because the AXI-to-core paths lost the
1.1 ns of hold margin that the late AXI tree had given them. The top's whole
sign-off on this layout is run 8.
