=========================
Integration notes
=========================

1 Design
========

monowai-sic is delivered as a hard block for the channel card, which places
two copies, one for each carrier, between the searcher to the north and the
channel decoder to the south. Each copy is the top level ``monowai_sic`` with
the PLL black box ``u_pll`` (cell ``sic_pll``) and four instances
``u_stage0`` to ``u_stage3`` of the hardened partition ``sic_stage``. The
partition of the views below is signed off (runs 43, 56 and 57). The top's
mutant bar stays open (section 13), in release 1.3 and in release 1.4
(section 12), so the top is not signed off. The run of each
figure below is listed in runs/runs.rst.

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
registers, which a helper of the sign-off tool finds on the layout. The
hand-off SDCs hold that arrival as a value instead: each lists the reference
register and its early and late arrival, measured on the routed level (the
top with the partition views) as the sign-off measures them, and adds it to
the port delays. The values differ by corner,
so there is one SDC for each mode and corner. A maximum delay counts from
the late arrival and a minimum delay from the early one, as the sign-off's
timer counts from a reference pin. handoff/reference_arrivals.tcl measures
the arrivals and handoff/write_sdc.tcl writes the SDCs. Flat timing on the
hand-off netlist, parasitics and SDCs is compared with the sign-off's slack
in every mode and corner by ``make check-flat-signoff``. A view written with
several corners loaded could carry the slow corner's delays in its fast
view and hide hold misses at the level that reads it, so each view is
written in a session of its own (flow/views.tcl), and ``make
check-view-corners`` requires every delay arc of the three views of each
level to be ordered fast < typ < slow; on the views of run 57 the fast
view's smallest delays are 0.39 to 0.53 of the slow view's.

The LEF, Liberty and SDC files and the manifest are also committed in
handoff/views/ (``make handoff-commit`` refreshes them), and the sign-off's
rebuilt check compares each LEF, Liberty and SDC with the one just built.
The netlists, GDS and SPEF are never committed. They are checked by their
manifest entry only, with ``sha256sum -c MANIFEST`` in build/handoff/. The
manifest itself changes with every build, because it names the commit.

3 Outline and pins
==================

The die is 5688.48 x 1428.84 um, and each partition 1222.08 x 1224.72 um. The
west edge holds the PLL and the
sample, AXI, reset, test and reference pins, the north edge the estimate port
at its west end, the east edge the residual port and the south edge the soft
symbols at its east end.

The pins by edge are listed below, with their span along the edge (x on the
north and south edges, y on the east and west edges, from the die origin).
The table is written by handoff/pin_table.py from the routed DEF of the
hand-off build (runs/handoff.rst).

=====  =========  ===========  ======  =====  ==================  ===========================
Edge   Layer      Pins         Dir     Count  Span (um)           Bit order
=====  =========  ===========  ======  =====  ==================  ===========================
north  TopMetal1  VSS          inout   75     23.68 to 5618.08    -
north  Metal4     clk_mdmn     input   1      39.84 to 39.84      -
north  Metal4     est_valid    input   1      47.04 to 47.04      -
north  Metal4     est_ready    output  1      54.24 to 54.24      -
north  Metal4     est_tag      input   9      61.44 to 119.04     [0] to [8], west to east
north  TopMetal1  VDD          inout   75     61.48 to 5655.88    -
north  Metal4     est_data     input   64     126.24 to 579.84    [0] to [63], west to east
east   TopMetal2  VSS          inout   19     31.34 to 1392.14    -
east   Metal3     res_valid    output  1      31.92 to 31.92      -
east   Metal3     res_sync     output  1      52.92 to 52.92      -
east   TopMetal2  VDD          inout   18     69.14 to 1354.34    -
east   Metal3     res_data     output  64     73.92 to 1396.92    [0] to [63], south to north
south  TopMetal1  VSS          inout   75     23.68 to 5618.08    -
south  TopMetal1  VDD          inout   75     61.48 to 5655.88    -
south  Metal4     clk_mdms     input   1      5566.08 to 5566.08  -
south  Metal4     sym_valid    output  1      5570.40 to 5570.40  -
south  Metal4     sym_data     output  22     5574.72 to 5665.44  [0] to [21], west to east
west   Metal3     clk_ref      input   1      29.82 to 29.82      -
west   TopMetal2  VSS          inout   16     31.34 to 1392.14    -
west   Metal3     clk_scan     input   1      32.76 to 32.76      -
west   Metal3     clk_axi_out  output  1      35.70 to 35.70      -
west   Metal3     rst_pll_n    input   1      38.64 to 38.64      -
west   Metal3     rst_core_n   input   1      41.58 to 41.58      -
west   Metal3     rst_axi_n    input   1      44.52 to 44.52      -
west   Metal3     rst_mdmn_n   input   1      47.46 to 47.46      -
west   Metal3     rst_mdms_n   input   1      50.40 to 50.40      -
west   Metal3     test_mode    input   1      53.34 to 53.34      -
west   Metal3     scan_en      input   1      56.28 to 56.28      -
west   Metal3     scan_in      input   8      59.22 to 79.80      [0] to [7], south to north
west   TopMetal2  VDD          inout   16     69.14 to 1354.34    -
west   Metal3     scan_out     output  8      82.74 to 103.32     [0] to [7], south to north
west   Metal3     smp_valid    input   1      106.26 to 106.26    -
west   Metal3     smp_sync     input   1      109.20 to 109.20    -
west   Metal3     smp_data     input   64     112.14 to 297.36    [0] to [63], south to north
west   Metal3     axi_awvalid  input   1      300.30 to 300.30    -
west   Metal3     axi_awready  output  1      303.24 to 303.24    -
west   Metal3     axi_awaddr   input   12     306.18 to 338.52    [0] to [11], south to north
west   Metal3     axi_wvalid   input   1      341.46 to 341.46    -
west   Metal3     axi_wready   output  1      344.40 to 344.40    -
west   Metal3     axi_wdata    input   32     347.34 to 438.48    [0] to [31], south to north
west   Metal3     axi_wstrb    input   4      441.42 to 450.24    [0] to [3], south to north
west   Metal3     axi_bvalid   output  1      453.18 to 453.18    -
west   Metal3     axi_bready   input   1      456.12 to 456.12    -
west   Metal3     axi_bresp    output  2      459.06 to 462.00    [0] to [1], south to north
west   Metal3     axi_arvalid  input   1      464.94 to 464.94    -
west   Metal3     axi_arready  output  1      467.88 to 467.88    -
west   Metal3     axi_araddr   input   12     470.82 to 503.16    [0] to [11], south to north
west   Metal3     axi_rvalid   output  1      506.10 to 506.10    -
west   Metal3     axi_rready   input   1      509.04 to 509.04    -
west   Metal3     axi_rdata    output  32     511.98 to 603.12    [0] to [31], south to north
west   Metal3     axi_rresp    output  2      606.06 to 609.00    [0] to [1], south to north
west   TopMetal1  VSSPLL       inout   1      678.82 to 678.82    -
west   TopMetal1  VDDPLL       inout   1      748.82 to 748.82    -
=====  =========  ===========  ======  =====  ==================  ===========================

4 Power
=======

The core supplies VDD and VSS enter through the ends of the top grid's
straps. The TopMetal2 straps are 12 um wide at a pitch of 75.6 um and end in
pins of 10 x 12 um at the east and west edges (18 VDD and 19 VSS pins east,
16 of each west, where the PLL's keep-out interrupts the grid). The TopMetal1
straps end in pins at the north and south edges. The chip's ring must join at
least the TopMetal2 pins at the east and west edges, which the sign-off's
static drop assumes (1% allowed at the top and 2% inside the partition, whose
drop is 0.05% in run 43).

VDDPLL and VSSPLL are the PLL's own supply, on TopMetal1 pins at the west
edge next to the PLL. The PLL draws 4 mA from them. They must be joined to the
analog supply only and never to the core grid. Within 20 um of the PLL the
block holds no cell and no wiring but the PLL's supply straps and the four
nets to its signal pins, which leave through a 2 um corridor on its east
side. The PLL stands 20.16 um from the west edge, so the keep-out ends inside
the die, and the chip's own cells and wiring must stay outside the die there.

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

clk_axi_out is the AXI clock taken at the leaf level of its tree. The host
times the AXI port from clk_axi_out at the pin, and the block holds
clk_axi_out within 0.34 ns of its AXI port registers (0.231 ns at slow and
0.100 ns at fast, make check-clocks on the hand-off layout).

clk_mdmn and clk_mdms are asynchronous to the core and to each other. Each
may run up to 1% above or below its nominal frequency, independently of the
other and of clk_ref. Outside that range clk_mdmn moves the sample FIFO out of
its band for good (interface specification, section 2.4).

6 Resets
========

Every reset is active low and asserted asynchronously. Each reset may be
asserted at any time, alone or while others are asserted, and must last at
least its minimum length below.

============  =======  ============================================================
Reset         Minimum  Effect alone
============  =======  ============================================================
rst_pll_n     210 ns   PLL restarts and loses lock, and the core and AXI domains are
                       held in reset until lock returns
rst_core_n    110 ns   core domain and all four stages, FIFOs with a core side flushed
rst_axi_n     110 ns   AXI slave and register file
rst_mdmn_n    110 ns   sample and estimate FIFOs, and the core domain as by rst_core_n
rst_mdms_n    110 ns   residual and symbol FIFOs
============  =======  ============================================================

The core and AXI domains leave reset by themselves once the PLL reports lock.
The interface specification, section 2.3, gives the effect of each reset in
full.

7 Scan
======

The block has eight scan chains. Shift mode is set by test_mode = 1 and
scan_en = 1, in which every clock mux selects clk_scan. The chains are listed
below, with their lengths from the scan stitching of the hand-off layout
(build/monowai_sic/scan_chains.txt).

=====  ===========  ============  =========  ==============================================
Chain  Input        Output        Length     Content
=====  ===========  ============  =========  ==============================================
0      scan_in[0]   scan_out[0]   2,121      top, clk_core domain
1      scan_in[1]   scan_out[1]   212        top, clk_axi domain
2      scan_in[2]   scan_out[2]   1,142      top, clk_mdmn domain
3      scan_in[3]   scan_out[3]   123        top, clk_mdms domain
4      scan_in[4]   scan_out[4]   4 x 1,170  chain 0 of u_stage0 to u_stage3 in turn
5      scan_in[5]   scan_out[5]   4 x 1,170  chain 1 of u_stage0 to u_stage3 in turn
6      scan_in[6]   scan_out[6]   4 x 1,170  chain 2 of u_stage0 to u_stage3 in turn
7      scan_in[7]   scan_out[7]   4 x 1,168  chain 3 of u_stage0 to u_stage3 in turn
=====  ===========  ============  =========  ==============================================

A lockup latch sits at every change of clock tree along a chain. In func the
scan ports still toggle, and each is held to the budget of its domain
(section 8).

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

9 Antennas
==========

The router's antenna repair left no antenna net at either level of the
hand-off layout (route and repair reports of both levels), and the
sign-off's antenna check passed on the partition (run 43). That check reads
the partitions by their abstracts. The kit's antenna deck, in a stricter
copy that counts a diode only where it joins the net below the layer under
test, found no marker in any of its 31 rules on the merged top GDS of
release 1.2 (runs/hold_repair.rst, section 6), and none on the hand-off GDS
of this release (sha256 49c7f47a..., runs/fill_and_spares.rst).

10 Metal fill and density
=========================

Both levels carry metal fill of their own, drawn by the fill stage of the
flow (flow/fill.tcl) after the routed repair. The fill is part of each
level's database, DEF and GDS. The partition fills Metal1 to Metal5 and
TopMetal1 in its own cell, so each of the four instances carries it, and
draws no TopMetal2. The top fills every layer in its own area, TopMetal2
over the partitions included. The shapes are the kit's: rectangles of 1 x 1
to 5 x 5 um on Metal1 to Metal5, 1.2 um apart and 0.42 um from drawn metal,
and 5 x 10 um on TopMetal1 and TopMetal2, 3.05 um apart and 3.0 um from
drawn metal, on the kit's fill datatype 22. Fill keeps 1 um (3 um on the
top metals) inside the die's edge. No fill lies over the PLL or inside its
20 um keep-out, and the fill keeps the kit's distance from the PLL's own
supply straps as from any drawn metal. On Metal4, Metal5 and TopMetal1 the
fill stays 2 um off every clock net longer than 100 um and off its
footprint on the layers above and below, so that it loads the clock trunks
less (runs/fill_and_spares.rst).

The sign-off runs the kit's density deck on the top's merged GDS, which
holds the four partitions with their fill. Its figures for the block are
given below, with the extremes over the 42 windows of 800 x 800 um from the
project's report (``make report-density``) on the same GDS.

==========  ======  ==========  ==========  ============  ============
Layer       Die     Window min  Window max  Global limit  Window limit
==========  ======  ==========  ==========  ============  ============
Activ       36.8%   -           -           35 to 55%     25 to 65%
GatPoly     24.0%   -           -           15% or more   none
Metal1      43.3%   41.2%       44.3%       35 to 60%     25 to 75%
Metal2      39.1%   31.7%       42.7%       35 to 60%     25 to 75%
Metal3      38.5%   31.6%       43.2%       35 to 60%     25 to 75%
Metal4      41.3%   36.4%       44.6%       35 to 60%     25 to 75%
Metal5      44.9%   40.6%       48.3%       35 to 60%     25 to 75%
TopMetal1   28.6%   27.1%       30.3%       25 to 70%     none
TopMetal2   51.4%   48.3%       52.1%       25 to 70%     none
==========  ======  ==========  ==========  ============  ============

Every layer meets the kit's rules over the die and in every window. Activ
and GatPoly meet theirs with the cells, decap and SRAMs alone, so the block
has no front-end fill, and the chip's own front-end fill cannot enter it.
The partition alone meets every rule but TM2.c, since it draws no
TopMetal2 (Metal2 35.6% over its die, its lowest margin).

The extraction of the flow and of the sign-off reads no fill, so the
parasitics handed over leave it out. Fill extracted as metal tied to ground,
a pessimistic bound on the floating fill, adds 13 to 15% to the total net
capacitance. The routed repair of both levels holds setup and hold with that
bound as well, and every slack of both levels stays positive with it
(``make check-fill-bound``).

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
The spares of each level are listed by type and region below.

=================  =======  =======  =======  =======  =======  =======  =======
Cell               Band A   Band B   East     North    West     North    South
                   (part.)  (part.)  (part.)  (part.)  (top)    (top)    (top)
=================  =======  =======  =======  =======  =======  =======  =======
sg13g2_dfrbpq_1    24       24       32       4        32       16       16
sg13g2_mux2_1      24       24       32       4        32       16       16
sg13g2_nand2_1     12       12       16       2        16       8        8
sg13g2_nand2_2     6        6        8        1        8        4        4
sg13g2_nor2_1      12       12       16       2        16       8        8
sg13g2_inv_1       12       12       16       2        16       8        8
sg13g2_inv_4       6        6        8        1        8        4        4
sg13g2_buf_2       6        6        8        1        8        4        4
sg13g2_buf_4       6        6        8        1        8        4        4
clusters           6        6        8        1        8        4        4
=================  =======  =======  =======  =======  =======  =======  =======

The partition holds 378 spares in 21 clusters, so the block holds 1,512 in
its four partitions, and the top 288 in 16 clusters, with 105 and 80 tie
cells. ``make spares-near LEVEL=... SPARE_MASTER=... SPARE_AT=...`` lists
the free spares of a type nearest a point or an instance, with the tie nets
that an ECO must disconnect, and ``make spares-table`` counts them.

12 Release 1.4
==============

Release 1.4 is metal revision 02 of the top, made on the top's own spares
after release 1.3 (interface specification, section 9). It adds the NEW
flag to bit 30 of ROT_PRE and ROT_POST and reads ID as 0x53494302, whose low
byte is the metal revision. The partition and every base layer are those of
release 1.3, and the top's outline, pins and cell placement are unchanged,
so the chip's floorplan, its connections to the block and its own fill
stand as they are.

``make eco-handoff`` writes release 1.4's hand-off into build/handoff_eco/,
with the top built by the ECO and the partition of release 1.3. The views
compare with release 1.3's as follows.

==============================  ===========================================================
View                            Against release 1.3
==============================  ===========================================================
gds/monowai_sic.gds             new: Metal1, Via1, Metal2, Via2 and Metal3 differ, with
                                their fill; every other layer is equal
gds/sic_stage.gds               equal
lef/monowai_sic.lef             equal but for the line that names its source
lef/sic_stage.lef, lib/sic_*    equal
lib/monowai_sic_CORNER.lib      new: the arcs of the AXI read data move by a few ps
netlist/monowai_sic.v           new: 27 spares are wired into the logic
netlist/monowai_sic_flat.v      new, for the same reason
netlist/sic_stage.v             equal
spef/monowai_sic_CORNER.spef    new: the changed nets and their neighbours' coupling
sdc/monowai_sic_*.sdc           new: the reference arrivals move by a few ps
sdc/sic_stage_budgets_*.sdc     equal
pll/, doc/                      equal but for these notes
==============================  ===========================================================

The mask shop needs five new masks, Metal1, Via1, Metal2, Via2 and Metal3,
for the block's area. Release 1.4's LEF, Liberty and SDC views are committed
in handoff/revision02/ with their manifest, beside release 1.3's in
handoff/views/.

The change used 27 of the top's 288 spares, all in the west clusters
west_02 and west_03: six flip-flops, eight multiplexers, six NAND2, two
NOR2, two inverters and three buffers (``make eco-spares-table``). The six
used flip-flops joined clock leaves of clk_core and clk_axi and stand in no
scan chain, since the spares carry no scan multiplexer and a metal change
cannot add one. The 261 other spares are free, and ``make spares-near``
lists them as before. Core skew and insertion stay at 0.719 ns and
4.478 ns at the slow corner, and clk_axi_out at the AXI registers at
0.231 ns, as in release 1.3.

13 Open items
=============

The items below are open at hand-off.

- The top is not signed off. Its mutant bar stands at 25 of 30 caught
  against 26 (run 57, at release 1.3's top and at release 1.4's). The
  survivors that the sign-off's proofs leave undecided, four or five from
  run to run, are proved equal by the project's own stand-ins, and one
  survivor, which inverts clk_ref at the PLL, is a miss that the
  specification allows (runs/mutants.rst).
- The extraction reads no fill, so the hand-off parasitics leave it out
  (section 10).
