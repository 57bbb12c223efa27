=========================
Integration notes
=========================

1 Design
========

monowai-sic is delivered as a hard block for the channel card, which places
two copies, one for each carrier, between the searcher to the north and the
channel decoder to the south. Each copy is the top level ``monowai_sic`` with
the PLL black box ``u_pll`` (cell ``sic_pll``) and four instances
``u_stage0`` to ``u_stage3`` of the hardened partition ``sic_stage``.

These notes describe release 2.2, a new top level on the partitions of
release 2.1. It mends the reset crossings that release 2.1 left between the
core and AXI domains (doc/release.rst, section 2), with ID 0x53494302 and
the register map of function revision 02. The top was laid out again from
its repaired RTL with the flow of release 2.1, and keeps the outline, the
pin positions and the spare grid of release 2.1 (section 12).

The layouts and views were built and signed off by ``make signoff`` with
``--record`` in a clean checkout of commit 4e16d27 (run 95), which signed
off the partition (SIGNOFF PASS) and left the top SIGNOFF OPEN on its
mutant bar alone (section 13). Each figure names its run and check.

2 Hand-off views
================

``make handoff`` builds both levels to GDS with their views and their
parasitics at the three RC corners of the sign-off, and writes the hand-off
into build/handoff/. The views are listed below.

================================  ====================================================================
File                              Content
================================  ====================================================================
gds/monowai_sic.gds               top with the four partitions and their SRAMs merged, the PLL as an
                                  empty cell of its outline, with the fill of both levels
gds/sic_stage.gds                 the partition alone, with its fill
netlist/monowai_sic_flat.v        top flattened through the four partitions, partition cells and nets
                                  named by their instance path (u_stage0/...)
netlist/monowai_sic.v             hierarchical netlist of the top, partitions as cells, with its spares
netlist/sic_stage.v               netlist of the partition, with its spares
spef/monowai_sic_CORNER.spef      flat parasitics on the flat netlist's names, one for each RC corner
                                  (slow, typ, fast), every net across a partition pin in one D_NET
sdc/monowai_sic_MODE_CORNER.sdc   top constraints of func and shift at each corner, self-contained
sdc/sic_stage_budgets_*.sdc       partition constraints with its port budgets, func and shift at each
                                  corner (sic_stage_budgets_MODE_CORNER.sdc), self-contained
lef/monowai_sic.lef, sic_stage    abstracts of both levels
lib/LEVEL_CORNER.lib              timing views of both levels at slow, typ and fast, each written with
                                  only its own corner loaded
pll/                              the PLL's LEF, Liberty at each corner and behavioural model
doc/                              these notes and the timing constraints
MANIFEST                          sha256 of every file above, with the commit that built them
================================  ====================================================================

The corners are slow (1.08 V, 125 C, +12% capacitance), typ (1.20 V, 25 C,
nominal) and fast (1.32 V, -40 C, -12% capacitance). The constraints in
constraints/ count the port budgets of the modem ports, of the scan ports
and of every partition port from the mean clock arrival at the level's
registers, which a function of the sign-off tool finds on the layout. The
hand-off SDCs hold that arrival as a value instead. Each lists the reference
register and its early and late arrival, measured on the routed level (the
top with the partition views) as the sign-off measures them, and adds it to
the port delays. The values differ by corner, so there is one SDC for each
mode and corner. A maximum delay counts from the late arrival and a minimum
delay from the early one, as the sign-off's timer counts from a reference
pin. handoff/reference_arrivals.tcl measures the arrivals and
handoff/write_sdc.tcl writes the SDCs.

A view written with several corners loaded could carry the slow corner's
delays in its fast view and hide hold misses at the level that reads it, so
each view is written in a session of its own (flow/views.tcl). ``make
check-view-corners`` requires every delay arc of the three views of each
level to be ordered fast < typ < slow. On the views of run 95 the fast
view's smallest delays are 0.39 to 0.52 of the slow view's. ``make
check-flat-signoff`` compares flat timing on the hand-off netlist,
parasitics and SDCs with the sign-off's slack in every mode and corner. In
run 95 they agree within 3.6 ps, against a limit of 20 ps.

The LEF, Liberty and SDC files of release 2.2, as built in run 93, and the
manifest of run 95 are committed in handoff/views/ (``make handoff-commit``
refreshes them), and the sign-off's rebuilt check compares each LEF, Liberty
and SDC with the one just built; in run 95 all equal those committed. The
views of releases 1.3, 1.4, 2.0 and 2.1 are kept as records in
handoff/records/, whose README names the commit and command that rebuild
each (section 12). The netlists, GDS and SPEF are never committed. They are
checked by their manifest entry only, with ``sha256sum -c MANIFEST`` in
build/handoff/. The manifest changes with every build, because it names the
commit. The manifest of run 95 names commit 4e16d27. Its entry for
doc/integration.rst is that of the edition at that commit, which still
described release 2.1, because these notes were brought to release 2.2's
figures after that build.

3 Outline and pins
==================

The die is 5552.16 x 1394.82 um (3.98:1), and each partition 1188.00 x
1190.70 um. The partitions stand in one row at y = 102.06 um, the first at
x = 600.00 um and the others at a pitch of 1212.96 um, which leaves channels
of 24.96 um between them and an east end of 125.28 um. The west edge holds
the PLL and the sample, AXI, reset, test and reference pins, the north edge
the estimate port at its west end, the east edge the residual port and the
south edge the soft symbols at its east end.

The pins by edge are listed below, with their span along the edge (x on the
north and south edges, y on the east and west edges, from the die origin).
The table is generated by handoff/pin_table.py from the routed DEF of run 95
(build/monowai_sic/final.def) and is given here as the script printed it.

=====  =========  ===========  ======  =====  ==================  ===========================
Edge   Layer      Pins         Dir     Count  Span (um)           Bit order
=====  =========  ===========  ======  =====  ==================  ===========================
north  TopMetal1  VSS          inout   73     23.68 to 5466.88    -
north  Metal4     clk_mdmn     input   1      39.84 to 39.84      -
north  Metal4     est_valid    input   1      47.04 to 47.04      -
north  Metal4     est_ready    output  1      54.24 to 54.24      -
north  Metal4     est_tag      input   9      61.44 to 119.04     [0] to [8], west to east
north  TopMetal1  VDD          inout   73     61.48 to 5504.68    -
north  Metal4     est_data     input   64     126.24 to 579.84    [0] to [63], west to east
east   TopMetal2  VSS          inout   18     31.34 to 1316.54    -
east   Metal3     res_valid    output  1      42.00 to 42.00      -
east   Metal3     res_sync     output  1      62.16 to 62.16      -
east   TopMetal2  VDD          inout   18     69.14 to 1354.34    -
east   Metal3     res_data     output  64     82.32 to 1352.40    [0] to [63], south to north
south  TopMetal1  VSS          inout   73     23.68 to 5466.88    -
south  TopMetal1  VDD          inout   73     61.48 to 5504.68    -
south  Metal4     clk_mdms     input   1      5429.76 to 5429.76  -
south  Metal4     sym_valid    output  1      5434.08 to 5434.08  -
south  Metal4     sym_data     output  22     5438.40 to 5529.12  [0] to [21], west to east
west   TopMetal2  VSS          inout   15     31.34 to 1316.54    -
west   Metal3     clk_ref      input   1      61.74 to 61.74      -
west   Metal3     clk_scan     input   1      64.26 to 64.26      -
west   Metal3     clk_axi_out  output  1      66.78 to 66.78      -
west   TopMetal2  VDD          inout   15     69.14 to 1354.34    -
west   Metal3     rst_pll_n    input   1      69.30 to 69.30      -
west   Metal3     rst_core_n   input   1      71.82 to 71.82      -
west   Metal3     rst_axi_n    input   1      74.34 to 74.34      -
west   Metal3     rst_mdmn_n   input   1      76.86 to 76.86      -
west   Metal3     rst_mdms_n   input   1      79.38 to 79.38      -
west   Metal3     test_mode    input   1      81.90 to 81.90      -
west   Metal3     scan_en      input   1      84.42 to 84.42      -
west   Metal3     scan_in      input   8      86.94 to 104.58     [0] to [7], south to north
west   Metal3     scan_out     output  8      107.10 to 124.74    [0] to [7], south to north
west   Metal3     smp_valid    input   1      127.26 to 127.26    -
west   Metal3     smp_sync     input   1      129.78 to 129.78    -
west   Metal3     smp_data     input   64     132.30 to 291.06    [0] to [63], south to north
west   Metal3     axi_awvalid  input   1      293.58 to 293.58    -
west   Metal3     axi_awready  output  1      296.10 to 296.10    -
west   Metal3     axi_awaddr   input   12     298.62 to 326.34    [0] to [11], south to north
west   Metal3     axi_wvalid   input   1      328.86 to 328.86    -
west   Metal3     axi_wready   output  1      331.38 to 331.38    -
west   Metal3     axi_wdata    input   32     333.90 to 412.02    [0] to [31], south to north
west   Metal3     axi_wstrb    input   4      414.54 to 422.10    [0] to [3], south to north
west   Metal3     axi_bvalid   output  1      424.62 to 424.62    -
west   Metal3     axi_bready   input   1      427.14 to 427.14    -
west   Metal3     axi_bresp    output  2      429.66 to 432.18    [0] to [1], south to north
west   Metal3     axi_arvalid  input   1      434.70 to 434.70    -
west   Metal3     axi_arready  output  1      437.22 to 437.22    -
west   Metal3     axi_araddr   input   12     439.74 to 467.46    [0] to [11], south to north
west   Metal3     axi_rvalid   output  1      469.98 to 469.98    -
west   Metal3     axi_rready   input   1      472.50 to 472.50    -
west   Metal3     axi_rdata    output  32     475.02 to 553.14    [0] to [31], south to north
west   Metal3     axi_rresp    output  2      555.66 to 558.18    [0] to [1], south to north
west   TopMetal1  VSSPLL       inout   1      659.92 to 659.92    -
west   TopMetal1  VDDPLL       inout   1      729.92 to 729.92    -
=====  =========  ===========  ======  =====  ==================  ===========================

4 Power
=======

The core supplies VDD and VSS enter through the ends of the top grid's
straps. The TopMetal2 straps are 12 um wide at a pitch of 75.6 um and end in
pins of 10 x 12 um at the east and west edges (18 VDD and 18 VSS pins east,
15 of each west, where the PLL's keep-out interrupts the grid). The TopMetal1
straps end in pins of 2.2 x 10 um at the north and south edges. The chip's
ring must join at least the TopMetal2 pins at the east and west edges, which
the sign-off's static drop assumes. The drop may reach 1% at the top and 2%
inside the partition. The sign-off's static drop at the workload's power
is 0.383% at the top and 0.044% in the partition (run 95). The flow's own
estimate after placement, with default activity and an ideal clock, reads
1.90% (VDD) and 1.06% (VSS) at the top and 0.15% and 0.16% in the partition
(placement reports of run 95).

VDDPLL and VSSPLL are the PLL's own supply, on TopMetal1 pins of 6 x 6 um at
the west edge next to the PLL. The PLL draws 4 mA from them. They must be
joined to the analog supply only and never to the core grid. Their drop is
0.028% on each net against the PLL's own limit of 2% (``make check-pll`` on
run 95). Within 20 um of the PLL the block holds no cell and no wiring but
the PLL's supply straps and the four nets to its signal pins, each of which
leaves through a lane of its own on the pin's layer (Metal3), and the same
check found no cell and no core net shape in that keep-out. The PLL stands 20.16 um from the
west edge, so the keep-out ends inside the die, and the chip's own cells and
wiring must stay outside the die there.

5 Clocks
========

The clocks at the block's pins are listed below.

============  ======  ============  =====================================================
Clock         Dir     Period (ns)   Use
============  ======  ============  =====================================================
clk_ref       in      50.862        from the board (19.6608 MHz), PLL reference only
clk_mdmn      in      25.431        modem clock from the searcher, 39.3216 MHz
clk_mdms      in      25.431        modem clock from the decoder, 39.3216 MHz
clk_scan      in      40.0          scan shift clock, shift mode only
clk_axi_out   out     16.954        the host's AXI clock, core clock divided by 2
============  ======  ============  =====================================================

The PLL multiplies clk_ref by 6 to the core clock of 8.477 ns. Its output CLK
drives at most 40 fF (its Liberty limit) and reaches only the clock mux
beside it. clk_ref must be running before rst_pll_n is released.

The core clock reaches 20,990 register and SRAM clock pins of both levels:
2,254 at the top, 18,720 in the four partitions and 16 at the SRAMs.
Measured flat at the slow corner from the PLL pin, its insertion is 4.330 ns
against the limit of 5.1 ns and its skew 0.437 ns against 0.8 ns (``make
check-clocks`` on the hand-off netlist and parasitics of run 95).

In the partition, synthesis turns the load condition of each register bank
into a latch clock gate of the kit (sg13g2_slgcp_1, instances
``clockgate$_N``), one gate for at most 8 bits. The partition holds 350
gates for 2,396 of its 4,680 flip-flops (``make report-clock-gates`` on run
95). Each gate drives one leaf buffer, which drives its bank's clock pins
alone, and both stand within 49.1 um of the bank's centre (``make
check-gate-placement`` on run 95, limit 60 um).
The clock tree balances the gated banks with the ungated ones. Scan
insertion joins the test enable (SCE) of every gate to scan_en, so every
gated bank is clocked while scan_en is asserted. The top has no inferred
gate, and its one gate cell is the core clock gate, whose test enable is
test_mode.

Flat timing writes the worst enable checks at the gate cells apart
(``build/checks/timing/flat/*_gates.txt``). Over the 1,401 gate cells of the
flat netlist (four times 350, and the core clock gate) the worst enable
setup is +2.063 ns at the slow corner and the worst hold +0.325 ns at the
fast corner (``make check-flat-timing`` on run 95).

clk_axi_out is the AXI clock taken at the leaf level of its tree. The host
times the AXI port from clk_axi_out at the pin, and the block holds
clk_axi_out within 0.34 ns of its 212 AXI port registers, which synthesis
leaves ungated. The figure is 0.222 ns at slow and 0.092 ns at fast
(``make check-clocks`` on run 95).

clk_mdmn and clk_mdms are asynchronous to the core and to each other. Each
may run up to 1% above or below its nominal frequency, independently of the
other and of clk_ref. Outside that range clk_mdmn moves the sample FIFO out of
its band for good (interface specification, section 2.4).

6 Resets
========

Every reset is active low and may be asserted at any time, alone or while
others are asserted, and must last at least its minimum length below. The
modem sides are reset at once. The core and AXI domains take their resets
through synchronizers on the core clock, when asserted as when released, so
a core reset acts from the second core clock edge and the AXI slave from the
third. Only a loss of lock resets them at once.

============  =======  ============================================================
Reset         Minimum  Effect alone
============  =======  ============================================================
rst_pll_n     210 ns   PLL restarts and loses lock, and the core and AXI domains are
                       held in reset until lock returns; clk_axi_out stops with whole
                       phases
rst_core_n    110 ns   core domain and all four stages, FIFOs with a core side flushed
rst_axi_n     110 ns   AXI slave and register file
rst_mdmn_n    110 ns   sample and estimate FIFOs, and the core domain as by rst_core_n
rst_mdms_n    110 ns   residual and symbol FIFOs
============  =======  ============================================================

The core and AXI domains leave reset by themselves once the PLL reports lock.
clk_axi_out never has a phase shorter than one core period. When rst_pll_n
is asserted it ends a high phase on the next core edge and stops low, or,
where the PLL's output stops at once, holds its level until the PLL runs
again. A reset reaches the registers that another domain reads only at a
clock edge, so no reset asserted alone disturbs a domain that runs on, and a
read returns a value from before the reset or after it. The interface
specification, section 2.3, gives the effect of each reset in full.

7 Scan
======

The block has eight scan chains. Shift mode is set by test_mode = 1 and
scan_en = 1, in which every clock mux selects clk_scan. The chains are listed
below, with their lengths from the scan stitching of run 95
(build/monowai_sic/scan_chains.txt and build/sic_stage/scan_chains.txt).

=====  ===========  ============  =========  ==============================================
Chain  Input        Output        Length     Content
=====  ===========  ============  =========  ==============================================
0      scan_in[0]   scan_out[0]   2,255      top, clk_core domain
1      scan_in[1]   scan_out[1]   214        top, clk_axi domain
2      scan_in[2]   scan_out[2]   1,142      top, clk_mdmn domain
3      scan_in[3]   scan_out[3]   123        top, clk_mdms domain
4      scan_in[4]   scan_out[4]   4 x 1,170  chain 0 of u_stage0 to u_stage3 in turn
5      scan_in[5]   scan_out[5]   4 x 1,170  chain 1 of u_stage0 to u_stage3 in turn
6      scan_in[6]   scan_out[6]   4 x 1,170  chain 2 of u_stage0 to u_stage3 in turn
7      scan_in[7]   scan_out[7]   4 x 1,170  chain 3 of u_stage0 to u_stage3 in turn
=====  ===========  ============  =========  ==============================================

The chains shift through the gated branches of the partition without lockup
latches, because each inferred gate is open while scan_en is asserted and
its branch is balanced into the tree that feeds it. A lockup latch is placed
only where a chain passes to another branch behind a clock mux or the core
clock gate. The block has one, in chain 0, between the reset synchronizers
ahead of the core clock gate and the registers behind it, placed beside the
last synchronizer. The simulator shifted every chain of the routed netlists
of both levels, with all 4,680 flip-flops of the partition and 3,734 of the
top in their chains and no spare flip-flop, and every chain passed (``make
check-scan-shift`` on run 95). In func the scan ports still toggle, and each
is held to the budget of its domain (section 8).

8 Port budgets
==============

The chip must meet the budgets below at the block's pins. Minimum delays are
0. Every input is taken as driven by sg13g2_buf_4 and every output as loaded
with 20 fF. The hand-off SDCs hold them with the reference arrivals written
in.

============================  ===========  ==========  ===========  =========================
Ports                         Clock        Input (ns)  Output (ns)  Counted from
============================  ===========  ==========  ===========  =========================
smp_*                         clk_mdmn     10.2        -            mean register arrival
est_valid, est_tag, est_data  clk_mdmn     12.7        -            mean register arrival
est_ready                     clk_mdmn     -           12.7         mean register arrival
res_*, sym_*                  clk_mdms     -           11.4         mean register arrival
axi_* inputs                  clk_axi_out  8.5         -            clk_axi_out at the pin
axi_* outputs                 clk_axi_out  -           7.6          clk_axi_out at the pin
scan ports 0, 4 to 7, func    clk_core     4.239       4.239        mean register arrival
scan ports 1, func            clk_axi      8.477       8.477        mean register arrival
scan ports 2, func            clk_mdmn     12.716      12.716       mean register arrival
scan ports 3, func            clk_mdms     12.716      12.716       mean register arrival
data and scan ports, shift    clk_scan     16.0        16.0         mean register arrival
============================  ===========  ==========  ===========  =========================

The reasons for each budget, and the partition's own budgets, are in the
timing constraints, sections 4 and 5.

``make check-flat-timing`` on the hand-off netlist, parasitics and SDCs of
run 95 meets every budget in both modes and at every corner. Its least
interface slacks are +3.941 ns setup (AXI inputs, func, slow) and +0.072 ns
hold (samples and estimates, shift, fast), and its least slack on any path
is +0.334 ns setup (func, slow).

9 Antennas
==========

The router's antenna repair left no antenna net at either level of run 95
(route and repair reports of both levels), and the sign-off's antenna
check passes at both levels (run 95). The stricter copy of the kit's
antenna deck, in which a diode no longer excuses a gate, was run by hand on
the top's merged GDS of run 95 (build/handoff/gds/monowai_sic.gds) and gave
no marker in 2,152 s. That copy was not seen to fail on a bad input, and
the run is not kept in the tree.

10 Metal fill and density
=========================

Both levels carry metal fill of their own, drawn by the fill stage of the
flow (flow/fill.tcl) after the routed repair. The fill is part of each
level's database, DEF and GDS. The partition fills Metal1 to Metal5 and
TopMetal1 in its own cell, so each of the four instances carries it, and
draws no TopMetal2. The top fills every layer in its own area, TopMetal2
over the partitions included. The shapes are the kit's: rectangles of 1 x 1
to 5 x 5 um on Metal1 to Metal5, 0.42 um from drawn metal, and 5 x 10 um on
TopMetal1 and TopMetal2, 3.05 um apart and 3.0 um from drawn metal, on the
kit's fill datatype 22. Fill shapes on Metal1 to Metal5 stand 1.2 um apart,
except on Metal2 and Metal3 of the partition, where they stand 1.0 um apart
to keep those layers more than a point over the kit's minimum
(runs/spares_and_fill_2_0.rst). Fill keeps 1 um (3 um on the top metals)
inside the die's edge. No fill lies over the PLL or inside its 20 um
keep-out, and the fill keeps the kit's distance from the PLL's own supply
straps as from any drawn metal. On Metal4, Metal5 and TopMetal1 the fill
stays 2 um off every clock net longer than 100 um and off its footprint on
the layers above and below, so that it loads the clock trunks less
(runs/fill_and_spares.rst).

The metal density of the block is given below, from ``make report-density``
on the top's GDS of run 95, which holds the four partitions with their
fill. The windows are 800 x 800 um at a step of 400 um, 39 in all.

==========  ======  ==========  ==========  ============  ============
Layer       Die     Window min  Window max  Global limit  Window limit
==========  ======  ==========  ==========  ============  ============
Metal1      43.30%  41.06%      44.38%      35 to 60%     25 to 75%
Metal2      39.96%  33.38%      42.29%      35 to 60%     25 to 75%
Metal3      39.87%  33.75%      43.33%      35 to 60%     25 to 75%
Metal4      38.46%  31.78%      42.16%      35 to 60%     25 to 75%
Metal5      42.56%  36.73%      46.48%      35 to 60%     25 to 75%
TopMetal1   27.74%  25.61%      30.73%      25 to 70%     none
TopMetal2   51.22%  48.03%      52.00%      25 to 70%     none
==========  ======  ==========  ==========  ============  ============

Every metal meets the kit's limits over the die and in every window. The
least margin over the die is TopMetal1 at +2.74 points and in a window
Metal4 at +6.78 points. The partition alone meets every limit but that of
TopMetal2, which it does not draw. Its least margin is Metal2 at 36.93%,
+1.93 points (same report). Activ and GatPoly take no fill, and the chip's
own front-end fill cannot enter the block. The sign-off's DRC runs the
kit's density deck, which reads them, on the top merged with its four
partitions, and it passes (run 95). On a build of the same spare and fill
changes at commit 0acdc20, at a slightly larger outline, the deck alone
read Activ 36.67% (+1.67 points over 35%) and GatPoly 23.83% on the top
(runs/spares_and_fill_2_0.rst).

The extraction of the flow and of the sign-off reads no fill, so the
parasitics handed over leave it out. The routed repair of both levels also
times the layout with the fill extracted as metal tied to ground, a
pessimistic bound on the floating fill. ``make check-fill-bound`` judges
both levels with that bound: every slack is positive, and the least are the
top's hold at the fast corner, +0.075 ns in shift and +0.096 ns in func, and
its setup at slow, +0.215 ns (run 95). The repair on the routed top reads
that bound and mends the setup misses that it shows before the repair
(-0.311 ns in func at slow, eco report of run 95).

11 Spare cells
==============

Each level carries clusters of spare cells for changes after release in
metal and vias only. A cluster holds four sg13g2_dfrbpq_1 flip-flops, four
sg13g2_mux2_1 multiplexers, three NAND2, two NOR2, three inverters and two
buffers, with five sg13g2_tielo cells that hold every input low. Every
output is open, and a spare flip-flop's clock and reset pins are tied low,
so it joins no clock tree and no scan chain. The spares are placed before
the clock tree and are fixed and marked dont_touch in the database. Their
instance names begin with ``spare_`` and name their region and cluster.
Each region is bounded by edges of the core and of the placed macros, so
the grid follows the outline. The top's north and south regions lie in the
channels along the spines, with eleven clusters each, and its east region
covers the east end. The spares of each level are listed by type and region
below (``make spares-table LEVEL=sic_stage`` and ``LEVEL=monowai_sic`` on
run 95).

=================  =======  =======  =======  =======  =======  =======  =======  =======
Cell               Band A   Band B   East     North    West     North    South    East
                   (part.)  (part.)  (part.)  (part.)  (top)    (top)    (top)    (top)
=================  =======  =======  =======  =======  =======  =======  =======  =======
sg13g2_dfrbpq_1    24       24       32       4        32       44       44       16
sg13g2_mux2_1      24       24       32       4        32       44       44       16
sg13g2_nand2_1     12       12       16       2        16       22       22       8
sg13g2_nand2_2     6        6        8        1        8        11       11       4
sg13g2_nor2_1      12       12       16       2        16       22       22       8
sg13g2_inv_1       12       12       16       2        16       22       22       8
sg13g2_inv_4       6        6        8        1        8        11       11       4
sg13g2_buf_2       6        6        8        1        8        11       11       4
sg13g2_buf_4       6        6        8        1        8        11       11       4
clusters           6        6        8        1        8        11       11       4
=================  =======  =======  =======  =======  =======  =======  =======  =======

The partition holds 378 spares in 21 clusters, so the block holds 1,512 in
its four partitions, and the top 612 in 34 clusters, with 105 and 170 tie
cells. Every spare of release 2.2 is free. ``make check-spare-reach``
requires every logic cell of a routed level to lie within a limit of a
cluster that holds every type. Its figures on run 95 are given below.

===========  ========  ===============  =============  ======  ================
Level        Clusters  Median distance  Farthest cell  Limit   Cells over limit
===========  ========  ===============  =============  ======  ================
sic_stage    21        88 um            174 um         182 um  0
monowai_sic  34        117 um           225 um         250 um  0
===========  ========  ===============  =============  ======  ================

``make spares-near LEVEL=... SPARE_MASTER=... SPARE_AT=...`` lists the free
spares of a type nearest a point or an instance, with the tie nets that an
ECO must disconnect.

12 Releases
===========

The releases of the block are listed below. ID reads the function
revision in its low byte and names the function and register map, not the
mask set (interface specification, section 9).

=======  ====================================  ==========  ===========================  ========  ============================
Release  Mask set                              ID          Views                        Built at  Rebuild
=======  ====================================  ==========  ===========================  ========  ============================
1.3      first set, all layers of both levels  0x53494301  handoff/records/release_1_3  1ca802d   ``make handoff``, run 60
1.4      metal revision 02 of the 1.3 set,     0x53494302  handoff/records/release_1_4  3c18f62   ``make handoff eco-handoff``,
         the top's Metal1, Via1, Metal2, Via2                                                     run 61
         and Metal3
2.0      new set, all layers of both levels    0x53494302  handoff/records/release_2_0  756f5ad   ``make handoff``, run 72
2.1      new set, all layers of both levels    0x53494302  handoff/records/release_2_1  196eb23   ``make handoff``, run 87
2.2      the top's layers, on the partitions   0x53494302  handoff/views                4e16d27   ``make handoff``, run 95
         of release 2.1
=======  ====================================  ==========  ===========================  ========  ============================

Release 1.4 added the NEW flag to bit 30 of ROT_PRE and ROT_POST and raised
ID to 0x53494302. It was made as a metal change on 27 of the top's spares,
with the partition and every base layer of release 1.3. Release 2.0 keeps
that function, now part of the RTL, and is built from RTL to GDS at both
levels. Its outline, most pin positions, partitions and fill are new, so
the chip's floorplan, its wiring to the block and its own fill must be made
again from release 2.0's views, and no view of release 1.3 or 1.4 fits it.

Release 2.1 repairs the function of release 2.0 where it departed from the
cdma2000 standard (short PN and long code) and from the specification
(commits before a stage's sync, byte strobes on CFG_PUSH and STATUS,
clk_axi_out at rst_pll_n, reset crossings into the core, a push during a
core reset). A host must set M(u) as the specification, section 6.1, now
gives it. ID is unchanged, since the register map and the function revision
of the specification are. The new netlists gave slightly smaller outlines by
the sizing rule of release 2.0, so the chip's floorplan, its wiring to the
block and its own fill must be made again from release 2.1's views, and no
view of an earlier release fits it.

Release 2.2 mends the reset crossings between the core and AXI domains of
release 2.1 (section 6). Only the top changed. It keeps release 2.1's
outline, every pin shape and the spare grid, and its partitions are release
2.1's, byte for byte. The top's GDS, netlist, timing views, SDC and the
antenna figures of its LEF changed, so the chip must take release 2.2's top
views and GDS, while its floorplan, its wiring to the block and its own fill
stand.

Releases 1.3, 1.4, 2.0 and 2.1 are rebuilt from their own commits in a
clean checkout, not from this tree. In runs 60, 61 and 72 every GDS,
netlist, LEF, Liberty and SDC file of the first three matched its manifest,
and in run 87 release 2.1's DEF, GDS and views equalled those of run 86
(handoff/records/README.rst).

13 Open items
=============

The items below are open at hand-off.

- The top is not signed off: its sign-off in run 95 gave SIGNOFF OPEN on
  its mutant bar alone. The partition is signed off (SIGNOFF PASS).
- The top's mutant bar stands at 24 of 30 caught against 26, on its
  'tool:' row in signoff/pending (run 95). The survivors that the
  sign-off's proofs leave undecided (2, 5, 7, 17 and 21) are proved equal
  by the project's own stand-ins, and survivor 23, which removes the reset
  of one of the register file's status registers, is a miss that only a
  simulation with real delays can show (runs/mutants.rst, section 9).
  ``make signoff`` fails while that row is open.
- The extraction reads no fill, so the hand-off parasitics leave it out.
  The fill bound holds every slack positive (section 10).
