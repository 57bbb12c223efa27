=====================================
Clock gating inferred by synthesis
=====================================

1 Change
========

Release 1.4 clocks every flip-flop of both levels on every core cycle, and
each register enable is a feedback multiplexer. For release 2.0 synthesis
turns the load condition of each register bank into a latch clock gate of
the kit (sg13g2_slgcp_1), with the settings of doc/plan.rst, section 4.1:
banks of 3 bits and more, at most 8 bits a gate, and the 212 AXI port
registers of the register file excepted. The settings stand in the
synthesis section of each level's configuration. The RTL is that of commit
8e577fe, unchanged.

Gating works under the register policy ``keep`` and the kept registers that
the sign-off's rtl check needs, so both stay. The gate cell had to leave the
synthesis dont_use list, since synthesis stops on a barred gate. The
partition's log reads::

    [SEQ-011] module sic_stage: 348 clock gates for 2396 bits, of which 0 keep
    a multiplexer; no gate for 212 bits in small sets and 0 with a late or
    untimed enable

2 Gates in the netlist
======================

Every inferred gate is an instance ``clockgate$_N`` of sg13g2_slgcp_1 at the
level's top, with CLK on the register clock, GATE on the bank's load
condition and GCLK on the clock pins of its registers. SCE is tied low by a
tie cell (in the partition the same sg13g2_tielo net that ties the SRAMs'
BIST inputs), so scan insertion has to take it off that net before it joins
SCE to scan_en. A bank of more than 8 bits gets several gates on one enable
net (u_north.estimate_data, 64 bits, has eight). The hand-instantiated core
clock gate of the top (u_clock_reset.u_core_gate.u_cell) keeps its name and
its test_mode test enable.

``make LEVEL=<level> report-clock-gates`` lists each gate with its enable
net, clock net, test enable and the registers behind it by bank (source name
less the bit index), and totals by unit. It fails with a ``GATES-FAULT``
line on an AXI port register behind a gate, on a gate with fewer registers
than the least bank, and on a gate that drives anything but flip-flop clock
pins and one buffer. ``make report-clock-gates-negative`` moves
u_register_file.axi_rdata[0] of the top's netlist behind the first gate and
fails as it must::

    GATES-FAULT AXI port register u_register_file.axi_rdata[0]
    (u_register_file.axi_rdata) is behind the gate clockgate$_1

On the partition's placed netlist (build/gating/sic_stage/4_place_func.v)
the report passed as well, with every SCE on a buffered scan_en net: the
layout scripts of the working tree at the time of that run already joined
them, and the placement is not a committed state of the flow.

The partition's gates by unit are listed below (report of
build/gating/sic_stage/synth.v).

====================  =====  ===========  =========  ======
Unit                  Gates  Gated bits   Registers  Share
====================  =====  ===========  =========  ======
u_north               155    1,129        1,378      81.9%
u_east                52     416          418        99.5%
u_despread            30     207          861        24.0%
u_regen               48     192          1,388      13.8%
u_input               16     128          204        62.7%
u_south               21     124          137        90.5%
u_despread_code       8      72           90         80.0%
u_spread_code         8      72           90         80.0%
u_spread              4      32           80         40.0%
u_sequencer           4      24           32         75.0%
over two units        2      -            -          -
total                 348    2,396        4,678      51.2%
====================  =====  ===========  =========  ======

3 Results
=========

The synthesis runs before (main at commit 8e577fe, ungated) and after are
compared below. Cells and area are standard cells alone, without the SRAMs,
the partitions and the PLL. The top before and after was synthesized against
the gated partition's views (build/gating/sic_stage/views), which change its
timing only.

=============  ==========================================  ======  ===========  =====  ===========  =====
Level          Synthesis run                               Cells   Area (um2)   Gates  Gated bits   Share
=============  ==========================================  ======  ===========  =====  ===========  =====
sic_stage      before, build/gating/before/sic_stage       29,244  465,895      0      0 of 4,678   0%
sic_stage      after, build/gating/sic_stage               26,024  439,173      348    2,396        51.2%
monowai_sic    before, build/gating/before/monowai_sic     15,006  277,936      0      0 of 3,604   0%
monowai_sic    after, build/gating/monowai_sic             14,876  277,015      9      65           1.8%
=============  ==========================================  ======  ===========  =====  ===========  =====

In the partition the multiplexers that hold a value went from 518 to 15
(sg13g2_mux2_1) and buffers from 1,455 to 1,029, for 5.7% less standard cell
area. Synthesis still meets 8.477 ns by its estimate, with 0.05 ns to spare
against 0.21 ns before. The top's one hand-instantiated gate is counted in
neither row.

The partition's synthesized netlist was proved equal to the RTL by the
equivalence checker with the synthesis hints (``make LEVEL=sic_stage
BUILD=build/gating/sic_stage equivalence``, synth.pass in 8 s), and its
placed netlist register by register against the synthesized one
(place.pass). The RTL proof takes clock gates as the enables of their
flip-flops, a weaker claim that the job names::

    Verdict: EQUIVALENT (exit 0): ... clock_gates: as_enables (a library clock
    gate may stand for the enable of its flip-flops)

The top's RTL proof (``make LEVEL=monowai_sic BUILD=build/gating/monowai_sic
STAGE_BUILD=build/gating/sic_stage equivalence``) did not pass. After 7 min
54 s the checker gave no answer, so synth.pass failed and place.pass was not
reached::

    diagnosis: registers without partner (clock gates): candidate
    clockgate$_1, candidate clockgate$_2, candidate clockgate$_3, candidate
    clockgate$_4 and 5 more
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the
    registers was found; name the reset, if there is one

The nine gates of the top sit on clk_core, which comes from the PLL's black
box through the clock mux and the core gate, and no job clock reaches it
(the job lists clk_ref, clk_scan, clk_mdmn and clk_mdms), so the gates were
not taken as enables there. This is the likely cause, not a proved one. A second
job with the five reset ports named (held for 4 cycles) was inconclusive in
the same way (build/gating/monowai_sic/equiv/try).

The sign-off's own equiv and rtl checks passed on the partition (``signoff
run`` with a copy of the level's configuration pointing at the gated
netlists, ``--only equiv,rtl``, build/gating/signoff_sic_stage, 2 min 31 s).
Both read the final netlist from the layout, so ``[files] def`` must name a
DEF of the layout, and both stop at once without one. As in release 1.4, 147
of 15,213 compare points of the rtl check rest on random cycles. The top's
sign-off checks were not run, because its layout was not built and its own
proof is open.

4 Open items
============

The top's RTL proof is open (section 3), so **the gated top is not proved
equal to its RTL**. The top gates only the residual egress register (65 bits), because
synthesis offers no other bank of the top for gating: its note counts no bank
as too small, late or untimed. The same count came with the register policy
``free``, without the kept registers, without dont_touch on the kit cells of
the RTL, without any timing exception, with the core clock defined on the
core gate's output, with gates shut in reset, and with no bank limit. The
sample path synthesized alone, with its own clocks, gets 18 gates for 88 bits.
The cause in the top's context is not found, so the top's figures stand as
measured and the clk_axi registers outside the AXI port set have no gate.

The least bank rests on the kit's figures and a load duty that was not
measured. Scan insertion, which has to join each gate's SCE to scan_en, and
the layout's buffer after each gate are outside this change. The sign-off
runs here checked equiv and rtl only; timing, power and every other check of
the gated layouts are not run.

5 Outcome
=========

The top's egress words were then named as exceptions too (e820551), so the
top has no inferred gate and its RTL proof stands as in release 1.4. The
partition's gates were taken through scan, the clock tree and sign-off in
runs 63 to 70 (runs/release_2_0.rst): each gate's test enable is joined to
scan_en at scan insertion, each drives one leaf buffer, and the partition
passes the sign-off, its equiv and rtl checks included, at 25.53 mW. The
block meets its power goal at 121.94 mW without gates at the top.
