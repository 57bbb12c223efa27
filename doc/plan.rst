====================================
monowai-sic implementation plan
====================================

1 Design
========

monowai-sic cancels the strongest groups of users from the reverse-link
samples of a cdma2000 1x carrier, one group of up to 8 users in each of four
identical stages. The ports, words, registers and arithmetic are given in the
interface specification (doc/interface.rst). This document gives the
physical plan: the levels, the floorplan, the clock and power structure and
the timing budgets, with the derivation of each main size.

The design has two levels. The partition ``sic_stage`` is hardened once and
placed four times in one orientation. The top ``monowai_sic`` holds the PLL
black box ``sic_pll``, the clock root, the crossings, the register file, both
meters and the spines.

2 Partition
===========

2.1 Memories
------------

Each stage holds four single-port SRAMs of the kit. None is rotated, and each
faces its pin edge towards the logic that uses it.

========  ===============================  ==================  ===========  =================
Instance  Macro                            Size (um)           Orientation  Pins face
========  ===============================  ==================  ===========  =================
u_ib      RM_IHPSG13_1P_512x64_c2_bm_bist  784.48 x 191.34     MX           band A (north)
u_est0    RM_IHPSG13_1P_64x64_c2_bm_bist   784.48 x 64.36      R0           band A (south)
u_est1    RM_IHPSG13_1P_64x64_c2_bm_bist   784.48 x 64.36      MX           band B (north)
u_hist    RM_IHPSG13_1P_256x32_c2_bm_bist  416.64 x 118.78     R0           band B (south)
========  ===============================  ==================  ===========  =================

2.2 Floorplan
-------------

The macros fill the west 800 um of the partition. u_ib lies on the south
edge, u_est0 and u_est1 back to back in the middle, and u_hist on the north
edge. u_ib and u_hist are flush with the west core edge. The estimate pair
stands 15.36 um off it, because each write bit and every net between the
bands turns round an end of the pair, and the 10 um die margin alone left 54
tracks of global-route overflow at the west end (runs/partition_overflow.rst).
Band A, between u_ib and u_est0, holds the despreading multipliers and
the capture registers of both macros, so the 512-word read reaches the four
multipliers over less than 100 um. Band B, between u_est1 and u_hist, holds
regeneration. The east column holds the spine capture, the estimate writes,
the code generators, cancellation and the south port logic.

The partition's core area A follows from the cell area of the first
synthesis at a utilization of 52%, counted over the core less the macros:

    A = A_macros + A_cells / 0.52

The outline is square, so that four partitions and their channels fill the
4:1 die. Scan, the clock tree and timing repair add to the synthesized area,
so the flow sizes the core from the area expected after routing, spares
aside:

    A_final = g x A_synthesis + A_tree
    A       = A_macros + A_final / 0.52

Release 1.3 fitted g = 1.204 and A_tree = 33,600 um2 on the netlist with
feedback multiplexers, which gave a die of 1222.08 x 1224.72 um. The gated
netlist of release 2.0 has less logic for the same scan flops, so scan adds a
larger share, and its tree is built on the clock net alone with one leaf
buffer a gate. On the trial route of the gated netlist (run 65) placement
grew 439,173 um2 of synthesis to 539,269 um2 and routing added 19,058 um2,
so g = 1.228 and A_tree = 19,060 um2:

    A_final = 1.228 x 439,173 + 19,060 = 558,365 um2
    A       = 300,569 + 558,365 / 0.52 = 1,374,348 um2

The square side is 1172.33 um. Sites of 0.48 um and rows of 3.78 um round
it to a core of 1172.64 x 1175.58 um inside a margin of 10 um, so a die of
1192.80 x 1198.26 um. The routed partition holds 561,098 um2 of cells,
spares aside, 52.05% of the free core (``make check-utilization``, run 66),
within the window of 51.5 to 52.5%. The SRAMs (784.48 um wide) and the pins
do not bound this outline: the east column is still 378 um wide.
The top is then 600 um (west end) + 4 x 1192.80 um + 3 x 24.96 um (channels)
+ 125.28 um (east end) wide and 1198.26 um + two channels of 102.06 um high,
5571.36 x 1402.38 um (3.97:1).

2.3 Pins
--------

res_in on the west edge and res_out on the east edge lie at the same heights,
bit for bit, so the chain between neighbours is a straight wire across a
channel of at most 25 um. The clock pin is in the middle of the north edge,
east of u_hist, below the top's clock trunk. The spine pins are on the north
edge and the symbol and scan pins on the south edge.

3 Top level
===========

The die is 5571.36 x 1402.38 um (3.97:1). The PLL sits against the west
edge, with a keep-out of 20 um that holds no cell, core net or core grid. Its
rows are removed, and routing on every layer is blocked there except for a
corridor from the PLL's signal pins to the keep-out's east edge. The west
end (about 600 um) holds the clock root, the sample and estimate FIFOs, the
AXI slave and the first meter. The four partitions follow west to east in R0
with channels of 25 um. The north channel (about 100 um) holds the estimate
spine and the clock trunk, the south channel (about 100 um) the symbol spine,
and the east end (about 125 um) the egress FIFOs and the second meter.

The estimate spine has register A above the gap between partitions 0 and 1
and register B above the gap between partitions 2 and 3. A word leaves the
FIFO read register at edge 0 and is written into both estimate copies of the
farthest partition at edge 4, one cycle inside the limit of 5.

4 Clocks
========

The PLL output (at most 40 fF) drives only the func/scan clock mux beside the
keep-out, and the core clock gate follows it. The gate's test enable is
test_mode, so in shift the core clock passes without lock. The core tree is
the tree builder's balanced tree from the gate. It takes each partition clock
pin as a sink with the insertion that the partition's timing view states, so
the top's registers are balanced to the partition registers.

The limits from the PLL pin are 5.1 ns of insertion and 0.8 ns of skew. Both
are measured flat over both levels (``make check-clocks``) at the slow
corner, with the 5% late derate, on the late arrival of the rising edge at
every clk_core register and SRAM clock pin. Insertion is the latest such
arrival, and skew the latest less the earliest. The AXI divider register is
left out of the skew and reported apart, because it is clocked early on
purpose (below). Its data loads are timed as any other path.

In release 2.0 the partition's tree is built on its clock net alone, and
each inferred gate with its leaf buffer is a sink whose time behind it the
tree counts (section 4.1). The gate level, from a gate's clock pin to its
flip-flops, takes 0.31 to 0.42 ns at slow (run 66), within the 0.3 to
0.5 ns expected. The tree clocks the gates that much earlier than the
ungated flip-flops, so the gates sit higher in the tree and the insertion
from the PLL pin grows only from 4.48 to 4.66 ns against 5.1 ns, while the
skew falls from 0.72 to 0.45 ns, within the aim of 0.75 ns (``make
check-clocks``, run 67). No bank therefore had to be gated wider or higher.

A designed trunk was also tried: placed buffers from the gate through the
north channel to the middle of the row, a two-level H-tree to the four
partition clock pins, a like tree in the south channel, and the top's
registers in nine regions with local trees. It brought the partition
registers within 0.16 ns of each other, but the regions' trees, padded to the
partitions on placement estimates, spread by 0.87 ns after extraction, so
the tool's tree was kept (runs/clock_trunk.rst).

clk_axi is divided from clk_core. The tree builder balances the divider
register with the core leaves, which would clock the AXI registers one AXI
tree later than the core registers. The flow therefore moves the divider's
clock pin up the core tree to the level at which the AXI registers' mean
arrival equals the core registers', and gives the divider's data loads a
buffered net so that hold repair can reach them. clk_axi_out is taken from
the leaf level of the AXI tree, within 0.34 ns (2% of its period) of the AXI
port registers.

In shift mode one mux per domain selects clk_scan. The top has one scan chain
per domain and four chains through the partitions, with a lockup latch at
every change of tree.

4.1 Clock gating
----------------

Synthesis turns the load condition of every register bank into a latch clock
gate of the kit (sg13g2_slgcp_1), whose enable is the whole load condition,
and removes the bank's feedback multiplexers. Synthesis leaves the gate's test
enable tied low, and scan insertion joins it to scan_en. A bank is gated from
3 bits up, and one gate takes at most 8 bits, so that the single buffer that
the layout puts after each gate drives its bank within the fanout limit of 8
of the kit's Liberty. A larger bank gets several gates on one enable.

A gate pays in area where the multiplexers that it removes outweigh the gate
and its leaf buffer. The areas are these.

==========================  ================  ==========
Item                        Cell              Area (um2)
==========================  ================  ==========
Clock gate                  sg13g2_slgcp_1    30.845
Leaf buffer                 sg13g2_buf_4      14.515
Leaf buffer, larger         sg13g2_buf_8      23.587
Feedback multiplexer a bit  sg13g2_mux2_1     18.144
==========================  ================  ==========

A gate with a buf_4 equals 2.5 multiplexers and one with a buf_8 equals 3.0,
so a bank of 3 bits is the least that pays in area.

In energy, N flip-flops clocked every cycle are held against the gate, which
sees every clock edge and passes it to the bank only in the cycles that load
it, a share d of all cycles (the load duty). The energies below are the
internal energies of one clock cycle (rise and fall) at the typical corner
(1.20 V, 25 C), at a clock slew of 0.1 ns, with the register holding its
value. The scan flop that scan insertion places costs the same at 0 and less
at 1, so the smaller figure is used for both.

====================================================  ==================  ===========
Energy                                                Cell                pJ a cycle
====================================================  ==================  ===========
Flip-flop clock pin, holding 0 / 1                    sg13g2_dfrbpq_1     0.0208 / 0.0314
Scan flip-flop clock pin, holding 0 / 1               sg13g2_sdfrbpq_1    0.0208 / 0.0214
Gate clock pin, every cycle                           sg13g2_slgcp_1      0.0145
Gate clock to gated clock, each loading cycle         sg13g2_slgcp_1      0.0147
Gate enable, rise and fall once a load                sg13g2_slgcp_1      0.0460
====================================================  ==================  ===========

A gate saves energy where N x 0.0208 x (1 - d) exceeds 0.0145 + d x (0.0147
+ 0.0460). The least bank that pays therefore grows with the load duty, as the
table shows. The leaf buffer is left out, because the ungated tree drives the
same pins through a leaf buffer of its own, and the switched capacitance of
the clock pins and wire, which gating also saves, is left out too, so the
figures favour the ungated bank.

==========  =====================
Load duty   Least bank that pays
==========  =====================
0.10        2 bits
0.25        2 bits
0.39        3 bits
0.50        5 bits
0.67        8 bits
==========  =====================

Most banks of the design load once in a sample, a symbol or a chip, well
under a duty of 0.39, so the least bank is set at 3 bits by area, where it
saves energy up to a duty of 0.39, and banks of 8 bits up to 0.67. The load
duty of each bank was not measured for this choice.

The AXI port registers stay ungated, because clk_axi_out is held within
0.34 ns of them and a gate adds 0.3 to 0.5 ns of insertion. They are the
registers that launch an AXI output or load from an AXI input (the set
that ``make check-clocks`` measures), 212 bits, all in the register file,
and are named to synthesis as exceptions.

==================  ====  ==================================
Register            Bits  AXI port
==================  ====  ==================================
active              1     drives arready
write_ready         1     loads from the valids, drives awready and wready
axi_bvalid          1     drives bvalid
axi_bresp           2     drives bresp
axi_rvalid          1     drives rvalid
axi_rdata           32    drives rdata
axi_rresp           2     drives rresp
cfg_data_lo         32    loads from wdata
cfg_data_hi         32    loads from wdata
noise_pre           13    loads from wdata
noise_post          13    loads from wdata
sticky              6     loads from wdata
rot_read            2     loads from araddr
push_request        1     loads from awaddr
push_tag            9     loads from wdata
push_data           64    loads on a write to awaddr
==================  ====  ==================================

The other registers on clk_axi are gated wherever they meet the least bank.

5 Power
=======

The partition grid is Metal5 (horizontal, crossing the SRAMs' Metal4 supply
pins) and TopMetal1 (vertical), with the partition's supply pins on
TopMetal1. The top grid is TopMetal1 and TopMetal2, cut out over the PLL and
its keep-out, and joins the partitions from TopMetal2. The partitions block
TopMetal1, so over them current runs north and south only in the 25 um
channels. The top is therefore fed at all four die edges: the TopMetal1
straps end in pins at the north and south edges, and the TopMetal2 straps,
12 um wide at a pitch of 75.6 um, end in pins at the east and west edges,
outside the PLL's keep-out. Fed at the north and south edges alone, the top
dropped 2.2% (VDD) and 2.5% (VSS) in sign-off, and with the east and west
pins 0.54% and 0.51% (runs/top_closure.rst). Sign-off feeds a net over its
pins on their highest layer only, so those figures leave out the north and
south pins. The core drop limit of 3% is divided as 2.0% inside
a partition and 1.0% at the top, since the drops add. The PLL's own supply
VDDPLL and VSSPLL reaches only its pins over TopMetal1 straps from the west
die edge, held to 1.0% at 4 mA within its own limit of 2%.

5.1 Workload power and gating plan
----------------------------------

Release 1.4 draws 36.85 mW in the partition and 167.0 mW in the whole block
on the sign-off's workload at the typical corner. The specification's
targets for release 2.0 are at most 25.8 mW and 125 mW. In the partition
the clock network takes 8.60 mW (its 738 leaf buffers 6.48 mW), the
registers 23.56 mW, of which about 11.9 mW are clock pins while a flip-flop
holds its value, the logic 3.28 mW and the SRAMs 1.41 mW. The breakdown by
unit and the load duty of every bank are recorded in the run record "Power
baseline of release 1.4 by register" (``make report-power``, ``make
report-load-duty``).

Stopping each bank's clock in the cycles in which it does not load saves at
most 9.80 mW in the partition and 6.50 mW in the top's own registers. The
whole block then reaches 121.3 mW, within its target. The partition reaches
27.05 mW, so it needs part of the leaf buffers' power too. The gates of
section 4.1 therefore stand before the leaf buffers, each of which then
switches only in its bank's loading cycles. The gates are placed as follows.

- Every bank of u_north, u_east, u_input, u_south, u_despread, u_regen,
  u_spread, both code generators and the sequencer that loads in at most
  half the cycles. The largest are u_north.settings_bank, delay_bank and
  estimate_data, u_south.hold, u_input's capture words, u_east.residual,
  u_regen.previous and u_despread.accumulator, which together hold about
  4.9 mW. The entry banks of u_north load only while a stage is configured.
- At the top, the four FIFO memories, both meters' slot words and the spine
  words on clk_core and clk_mdmn, which all load in under 7% of cycles.

The following stay ungated.

- Banks that load in more than half the cycles, where a gate saves little
  or nothing: the period counter, the finger and address pipelines of
  u_despread and u_regen, u_regen.term, select_older and the other words
  of the older chip, the AXI clock divider and the chip timer.
- The AXI port registers on clk_axi (section 4.1).
- The SRAM enables, which already assert only in access cycles.

Operand isolation is not planned for release 2.0. The multipliers of
u_despread see new operands in 23 to 25% of cycles and use them in the 2%
in which a finger is fetched, but the whole of u_despread's logic draws
only 0.83 mW (u_regen's 1.69 mW) in the breakdown. The input buffer's read
register (u_input.sample_data) feeds cancellation in cycles 2 and 3 and is
not isolated, so only the estimate operand could be. Should the layout of
release 2.0 miss the partition's target, isolation at the inputs of
u_despread's multipliers from u_despread.estimate_data comes next, with
that line of the breakdown as its reason.

Synthesis gated the partition as planned, but at the top it found no load
condition to gate beyond the egress words, so the top's FIFO memories,
meters and spine words stay on the ungated tree (runs/clock_gating.rst). The
partition's routed layout draws 25.53 mW on the same workload (run 66), so
no isolation was made.

6 Timing budgets
================

The tightest paths at the slow corner are these.

=========================================  ==================================================
Path                                       Budget
=========================================  ==================================================
u_ib clock to A_DOUT into a register       8.477 - 0.25 - 6.6 x 1.05 leaves 1.30 ns for setup,
                                           wire and skew
SRAM input hold                            two delay cells per input, or a falling-edge launch
Estimate FIFO to the farthest SRAM         4 edges, limit 5
Residual chain across a 25 um channel      register to register, hold set by partition skew
=========================================  ==================================================

7 Size
======

The specification estimates the partition at 17,000 cells and the top at
13,000, and limits each to twice its estimate. The flat synthesis of the
frozen RTL, as counted by the sign-off's size check of runs 8 and 9, gives
27,783 logic cells for the partition at USERS = 6 and 13,726 for the top.
Logic cells are the synthesized standard cells less buffers and tie cells.
These figures replace the estimates as the planned sizes. The partition
grows by about 400 cells a user (run 1), so USERS = 8 stays near 28,600 and
inside the limit of 34,000.

The units were counted in a second synthesis of each level with every unit
kept as a module and logic still optimised over the borders
(``make report-unit-sizes``, on commit 8d4192b with the RTL of commit
4337c3b). Cells and area are standard cells only, each unit with the units
inside it. The level's own logic is what synthesis left outside every unit.

7.1 Partition
-------------

The partition's units add up to 27,784 logic cells, one more than the flat
netlist. The 109 more buffers of this run lie at the unit borders and are
not logic cells. The units are listed below.

====================  ======  ===========  =========  ==========
Unit                  Cells   Logic cells  Registers  Area (um2)
====================  ======  ===========  =========  ==========
u_regen               9,865   9,467        1,388      147,656
u_despread            7,389   7,047        861        104,012
u_north               3,775   3,635        1,378      91,662
u_east                3,042   2,927        418        46,376
u_despread_code       1,002   913          90         15,611
u_spread_code         1,001   913          90         15,597
u_input               635     578          204        13,813
u_south               612     570          137        10,959
u_spread              355     337          80         6,685
u_sequencer           111     107          32         2,299
SRAM wrappers (4)     109     0            0          791
level logic           1,458   1,290        0          11,230
total                 29,354  27,784       4,678      466,692
====================  ======  ===========  =========  ==========

The four SRAMs (300,569 um2) come on top of the area in the table.

7.2 Top level
-------------

The top's units add up to 13,621 logic cells, 105 fewer than the flat
netlist, because synthesis maps each kept unit apart. The partitions and the
PLL are black boxes and are not counted. The units are listed below.

====================  ======  ===========  =========  ==========
Unit                  Cells   Logic cells  Registers  Area (um2)
====================  ======  ===========  =========  ==========
u_residual_egress     2,762   2,459        686        51,747
u_sample_path         2,507   2,227        643        48,139
u_estimate_fifo       2,063   1,853        617        42,279
u_north_spine         1,978   1,835        463        37,047
u_meter_pre           1,587   1,495        296        26,091
u_meter_post          1,594   1,504        296        26,082
u_south_spine         1,112   1,008        348        23,946
u_register_file       949     881          212        16,932
u_chip_timer          46      46           14         963
u_clock_reset         32      31           17         1,051
u_event_stretch       6       6            6          294
level logic           304     276          0          2,910
total                 14,940  13,621       3,598      277,482
====================  ======  ===========  =========  ==========

8 Spare cells
=============

Each level carries spare cells for changes after release that alter metal
and vias only. The change that such a block usually takes is a register
field of a few bits with its write decode, one decode term, or one pipeline
stage on a bus. One cluster covers a field of four bits: four flip-flops,
four multiplexers to hold them, a decode term of NAND, NOR and inverter
cells, and two buffers for a longer wire. A pipeline stage on a 16-bit bus
takes the flip-flops of four neighbouring clusters. The cluster holds these
cells, in the drive strengths that the design already uses.

=================  =====  =====================================
Cell               Count  Use
=================  =====  =====================================
sg13g2_dfrbpq_1    4      register bits, pipeline stages
sg13g2_mux2_1      4      hold multiplexers, selects
sg13g2_nand2_1     2      decode terms
sg13g2_nand2_2     1      decode term with a larger load
sg13g2_nor2_1      2      decode terms
sg13g2_inv_1       2      polarity
sg13g2_inv_4       1      polarity with a larger load
sg13g2_buf_2       1      wire repair
sg13g2_buf_4       1      wire repair
=================  =====  =====================================

The 18 cells of a cluster take 39 inputs, which five sg13g2_tielo cells hold
low, at most eight inputs each. A spare flip-flop's clock and reset pins are
tied low with the rest, so it stands in reset, joins no clock tree and no
scan chain, and its output is left open like every other spare output.

The clusters lie on a grid over the standard-cell area, in regions bounded
by edges of the core and of the placed macros, so that the grid follows the
outline. The partition has 21 clusters: a grid of 3 x 2 in each band between
the SRAMs, 2 x 4 in the east column and one east of u_hist. In release 2.0
the top has 34: a grid of 2 x 4 in the west column, outside the PLL's
keep-out, eleven along each spine and a column of four in the east end
(runs/spares_and_fill_2_0.rst). ``make check-spare-reach`` holds every
logic cell of the top within 250 um of a complete cluster and every cell of
the partition within 182 um.

Release 1.3's grid reached as follows, on its layouts. In the partition the
median logic cell lies 91 um from the nearest cluster and the farthest 182 um. The top's grid is
much coarser. Its spine clusters stand 1,241 um apart and the grid stops at
x = 5,563 um, so the east end, about 125 um wide with the egress FIFOs and the
front of the post-cancellation meter, lies about 620 um from the nearest
cluster. The farthest top cell, an output buffer at the east edge, lies
979 um from one, and 56% of the top's logic cells lie more than 150 um away.
A change at the east end must therefore reach a spine cluster over a long
wire (section 10). Release 2.0 therefore adds the east end's clusters and
brings the spine pitch to 443 um, which leaves the farthest logic cell of
the top 225 um from a cluster and of the partition 177 um (run 70). This
gives 378 spare cells in the partition, 1.5% of its 24,989 logic cells, and
612 in the top, 4.4% of its 13,768. The spares and their ties are counted
apart in every size figure, and no size target is judged with them.

9 Metal fill
============

Both levels are filled to the kit's density rules by the flow, each in its
own cell, so that the chip's fill need not enter the block (integration
notes, section 10). Metal2 and Metal3 carry most of the partition's signal
wires and leave the least room: with fill shapes down to 1 x 1 um they
reach 35.6% and 36.1% over the partition, against the minimum of 35%.
Metal4 to TopMetal1 have room to spare, so there the fill keeps 2 um off
the clock trunks, which carry most of the clock's wire. The front
end needs no fill, since the cells, decap and SRAMs give 36.8% Activ and
24.0% GatPoly over the block.

10 Metal revision 02
====================

Release 1.4 changes the metal of the top alone, on its spares, to add the
NEW flag of ROT_PRE and ROT_POST and the new ID (interface specification,
section 9). The partition and every base layer stay as in release 1.3. This
section records that change. Release 2.0 builds the same function from the
mainline RTL, and the make targets named below run at the release commit of
1.4 (3c18f62).

10.1 Mapping
------------

The patched RTL adds two flip-flops to each meter, which hold a latch for
two core cycles, and one flip-flop per ROT register in the register file,
which holds that the current ROT has been read. Synthesized whole onto the
spare masters alone, the register file would take 1,139 cells and the meter
1,874 (``make eco-spare-map``), so the change is patched at its smallest
point instead: the data pins of the new flip-flops and the data pins of
read-data bits 30, 1 and 0. The patch takes existing nets wherever the
netlist already has the term, each proved over its sources before the stage
runs: the read accepted at an aligned address, the index decodes of ROT_PRE
and ROT_POST, the accepted read of ID, and each meter's latch and
window-ended flags. It then needs 27 spare gates.

=================  =====  ==================================================
Master             Count  Use
=================  =====  ==================================================
sg13g2_dfrbpq_1    6      latch flags (two per meter), read flags (two)
sg13g2_nand2_1/_2  6      selects of the ROT registers, read-flag logic
sg13g2_nor2_1      2      latch seen in either cycle
sg13g2_mux2_1      8      AND and OR terms, read-data bits 30, 1 and 0
sg13g2_inv_1/_4    2      buffered copy of the ID select
sg13g2_buf_2/_4    3      copies of two taps, hold delay of a read flag
=================  =====  ==================================================

A multiplexer with a tied input serves as an AND gate, and one whose data
input equals its select as an OR gate, so that the change fits the two west
clusters beside the register file, west_02 and west_03, which lie 300 um
apart. The gates of ROT_PRE sit in west_02 and those of ROT_POST in west_03,
beside their taps, so that each net between the clusters is driven by a
flip-flop, a multiplexer or a buffer. An estimate of each such hop and of each tap
into the clusters, from the driver's Liberty table at its loads and the
layer's resistance and capacitance, gives at most 0.50 ns at the slow corner
against the slew limit of 0.8 ns (``make eco-hop-budget``). The estimate is
a guide only: on the first split, by nearest spare alone, it gave 0.57 ns
for a NAND2 across the gap where the sign-off measured 0.81 ns, and the ID
select on a NOR2 there reached 1.03 ns.

The meter after cancellation keeps its front end at the east end, but the
placement of release 1.3 put its last stages (latch flag, ROT and window
flag) beside the register file in the west column, 190 um from west_03. The
change therefore needs no wire from the east end. Had it needed one, the
meter's own flip-flop would have reached the nearest spine cluster, 620 um
away, at an estimated 0.80 ns on Metal3 with its four loads, and at 0.42 ns
on Metal5.

Each new flip-flop takes its clock from the nearest leaf of its own tree
with fewer than eight sinks, and its reset from the nearest reset net of its
domain's registers under the same limit. In shift mode every tree carries
clk_scan, and the read flag of ROT_POST is clocked 0.17 ns after the latch
flags that feed it. Its data therefore takes a turn through the spare
buffer of west_02, which holds hold at the fast corner.

10.2 Nets and masks
-------------------

The change needs the nets below. A new net is drawn whole. An existing net
that only gains a load keeps its wires and gains a branch. A net that loses
a pin (a spare's tie, or the old data net of a read-data bit) keeps only the
wiring that reaches its other pins, and the router draws the rest.

===========================================  =====
Nets                                         Count
===========================================  =====
New nets, one per spare gate                 27
Tapped nets that gain a load                 8
Clock leaves of the six new flip-flops       5
Reset nets of the six new flip-flops         5
Old data nets of read-data bits 30, 1, 0     3
Tie nets of the used spares                  10
Total                                        58
===========================================  =====

The sign-off's figure of rerouted nets also counts the fill of the changed
layers as one, as a run on a copy of release 1.3's DEF with one fill shape
taken out showed (one rerouted net, no other change), so its bound is 59.

The route holds every other net of the top as fixed shapes, so that the
router can neither move nor rip it up, and puts the changed nets' wiring into
release 1.3's database. Two notches between shapes of one changed net on
Metal1 are filled with patches, as the router's own patches do. No other net
changes.

The spares are on Metal1 pins, and every gate and tap lies within 400 um,
so Metal2 and Metal3 with Via1 and Via2 carry the whole change. Fill on
Metal1 to Metal3 is taken out within 4 um of each changed net's pins and
drawn again after the route. Metal4, Metal5, TopMetal1, TopMetal2 and their
vias, and every base layer, are those of release 1.3, so the change needs
five new masks: Metal1, Via1, Metal2, Via2 and Metal3.
