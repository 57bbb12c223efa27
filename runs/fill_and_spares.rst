===============================
Metal fill and spare cells
===============================

1 Change
========

Release 1.3 adds metal fill and spare cells to both levels, with the RTL
unchanged (commit 5e0f00a, views at 9510288).

- Spares. Placement first fixes clusters of spare cells on a grid over the
  standard-cell area (flow/spares.tcl): 21 in the partition and 16 in the
  top, each of four flip-flops, four multiplexers, three NAND2, two NOR2,
  three inverters and two buffers, with five tie cells (doc/plan.rst,
  section 8). Every later stage stops if a spare was moved, changed or
  wired (flow/check_spares.tcl).
- Core reset. With the spares in, the top's placement repair hung a
  partition's rst_n on a branch of the core reset tree that ran through
  the channel between u_stage1 and u_stage2, along the south spine and up
  the east end, 51 buffers in all, and the top missed setup by 1.26 ns
  after routing (u_core_reset_sync to u_stage3/rst_n). The four rst_n pins
  now hang on a buffer of their own, split off the shared net before
  placement (place_split_loads). Placement then read +0.077 ns.
- Fill. A stage after the routed repair fills every layer of each level
  with the kit's shapes (flow/fill.tcl, flow/fill_shapes.tcl, integration
  notes section 10), outside the PLL's keep-out, and keeps it 2 um off the
  clock nets over 100 um long on Metal4 to TopMetal1.
- Repair with fill. The extraction reads no fill (section 3), so the routed
  repair also times two corners whose parasitics carry the fill stage's
  shapes as ground wires, and ``make check-fill-bound`` times the filled
  layout that way.

2 Fill and density
==================

The partition alone was checked with the kit's density deck (klayout on
build/sic_stage/final.gds, 5.7 minutes), and the top, merged with its four
partitions, by the sign-off's drc with ``[decks] density = true`` (run 44).
The sign-off's density input holds the partition cell, with its fill, under
its four instances, and its figures are those of the merged block: over the
die they equal the project's report (``make report-density``) on the same
GDS to 0.05 points on every layer, and Metal1 reads 43.3%, where a GDS
without the partitions' cells read 9.1% (runs/density.rst, section 4). The
density deck therefore reads the partitions' cells in the top's GDS. Its report for the top::

    Activ      Density % = 36.81%  [Min = 35.00%,  Max = 55.00%]
    Metal2     Density % = 39.09%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 38.54%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 28.56%  [Min = 25.00%,  Max = 70.00%]

In run 46, whose main deck left the partitions out as black boxes once the
partition had passed, the density deck gave the same figures to the last
digit, so it reads the partitions' cells either way. The deck's markers for
the partition alone were TM2.c only, since the partition draws no
TopMetal2. No marker of any density rule was left at the top in either
run.

The fill shapes were chosen on the partition's first routed layout. With
the kit's 1 x 1 and 3.5 x 3.5 um squares alone, its Metal2 and Metal3
reached 28.1% and 29.4%. Rectangles from 5 x 5 down to 1 x 1 um,
1.2 um apart, brought them to 35.6% and 36.1%.

3 Extraction and fill
=====================

Neither extraction reads fill. The flow's extraction (flow/extract.tcl,
OpenRCX in OpenROAD) wrote equal SPEF files, but for the date line, from the
partition's DEF with and without its FILLS section. The sign-off reads the
DEF into its own database, fill included (its layout/final.def holds
``FILLS 140501 ;`` for the partition), and runs the same extraction on it.
Its log and total capacitance equal the flow's extraction of the filled
DEF and differ from an extraction with the fill as ground wires::

    sign-off        [INFO RCX-0045] Extract 34998 nets, 219628 rsegs, 219628 caps, 283073 ccs
    flow            [INFO RCX-0045] Extract 34998 nets, 219628 rsegs, 219628 caps, 283073 ccs
    fill as ground  [INFO RCX-0045] Extract 34998 nets, 219628 rsegs, 219628 caps, 238245 ccs

The typical-corner totals are 208.788 pF (sign-off and flow) and 235.639 pF
with the fill as ground wires, 12.9% more.

The fill is therefore neither floating nor grounded in either extraction:
it is absent. As a bound, the fill is copied onto VSS as special wires and
extracted (``EXTRACT_FILL=ground``). Grounded fill loads a wire more than
floating fill does.

4 Timing with fill
==================

The first filled layouts, with neither clock clearance nor repair against
the bound, met every corner in the sign-off's view, but with the fill as
ground wires the top missed hold in shift mode by 0.125 ns at slow and
0.026 ns at typ (write_gray[3] to the residual FIFO's synchronizer). The
scan clock reached the capture flop 0.771 ns later with fill and the launch
flop only 0.474 ns later, because fill loads the long wires of the core
tree more than the delay cells of the scan balance. Keeping fill off the
clock trunks halved that (-0.052 ns at slow), and the repair against the
bound closed it. ``make check-fill-bound`` on the layouts of this release
gave these slacks (ns).

======  ======  ==============  ==============  ==============  ==============
Mode    Corner  Partition       Partition       Top setup       Top hold
                setup           hold
======  ======  ==============  ==============  ==============  ==============
func    slow    0.929           0.300           0.118           0.336
func    typ     1.657           0.180           1.656           0.202
func    fast    2.058           0.095           2.409           0.120
shift   slow    11.962          0.300           7.348           0.121
shift   typ     12.690          0.180           7.807           0.063
shift   fast    13.091          0.095           8.028           0.081
======  ======  ==============  ==============  ==============  ==============

The top's figures use the partition's timing views, which are written
without fill, so the bound covers the top's own wires and not those inside
the partitions.

5 Before and after
==================

Each level of release 1.2 (runs 29 and 39) is compared below with release
1.3 (runs 43, 45 and 46). Slack figures are the sign-off's, in ns.
Partition figures that release 1.2 did not record are marked n/r.

======================================  ==============  ==============
Partition                               Release 1.2     Release 1.3
======================================  ==============  ==============
setup func slow, typ, fast              1.164, 2.052,   1.226, 1.868,
                                        2.302           2.193
setup shift slow, typ, fast             12.645, n/r,    12.337, 12.902,
                                        n/r             13.226
hold func slow, typ, fast               n/r, n/r,       0.279, 0.168,
                                        0.098           0.092
hold shift slow, typ, fast              n/r             0.279, 0.168,
                                                        0.092
worst clock slew (ps)                   n/r             52.5
static drop VDD                         0.056%          0.046%
cell area (um2)                         586,541         588,228
placed cells, of which spares and ties  n/r             35,002, 483
======================================  ==============  ==============

======================================  ==============  ==============
Top                                     Release 1.2     Release 1.3
======================================  ==============  ==============
setup func slow, typ, fast              0.452, 1.996,   0.297, 1.889,
                                        2.631           2.567
setup shift slow, typ, fast             7.517, 7.888,   7.432, 7.845,
                                        8.080           8.052
hold func slow, typ, fast               0.187, 0.186,   0.330, 0.198,
                                        0.110           0.119
hold shift slow, typ, fast              0.050, 0.059,   0.283, 0.189,
                                        0.049           0.054
worst clock slew (ps)                   76.9            72.1
core insertion, skew (slow)             4.433, 0.518    4.477, 0.719
clk_axi_out to AXI registers            0.241, 0.099    0.231, 0.100
(slow, fast)
static drop VDD, VSS                    0.556%, 0.526%  0.539%, 0.510%
power (mW)                              171.71          166.99
cell area (um2)                         408,895         421,095
placed cells, of which spares and ties  21,854, 0       22,414, 368
======================================  ==============  ==============

Core insertion, skew and clk_axi_out come from ``make check-clocks`` on
each release's layout, over the core registers and SRAMs of both levels.
The skew grew from 0.518 to 0.719 ns against the limit of 0.8 ns. The
latest core registers are the top's (4.477 ns) and the earliest the SRAMs
inside the partitions (3.759 ns).

The density of each layer over the die is compared below, from the kit's
density deck on each GDS.

==========  ===========  ===========  ===========  ===========
Layer       Partition    Partition    Top          Top
            1.2          1.3          1.2          1.3
==========  ===========  ===========  ===========  ===========
Activ       38.24%       38.23%       36.82%       36.81%
GatPoly     23.23%       23.20%       24.03%       23.97%
Metal1      39.16%       42.40%       38.00%       43.33%
Metal2      13.68%       35.63%       10.98%       39.09%
Metal3      16.46%       36.14%       14.10%       38.54%
Metal4      13.29%       41.11%       10.62%       41.25%
Metal5      8.45%        45.76%       7.58%        44.93%
TopMetal1   11.14%       28.74%       9.62%        28.56%
TopMetal2   unused       unused       30.88%       51.41%
==========  ===========  ===========  ===========  ===========

6 Runs
======

Run 43 is the partition's whole sign-off with ``--record`` at 9510288:
SIGNOFF PASS, 30 checks passed, 23 minutes.

Run 44 checked the top's drc (with the density deck), lvs and routing at the
same commit, started while run 43 was still going. Routing passed, with the
fill traced for shorts. The density deck finished with no marker. The drc
ended in an error, because the machine ran out of memory while the extra
rules, the tiled main deck and run 43 ran together, and the kernel stopped
four of the extra decks. lvs and the main deck checked the partitions
inside, since no passed run of the partition was there when run 44 began.
The main deck then marked 14,336 off-grid Metal1 pin vertices, every one
inside an SRAM of a partition, where the kit's own layout lies and which the
partition's own run leaves to the kit as a black box. A whole run of the top
started after run 43 was stopped by the same lack of memory, nine minutes
in. Its density input was the same GDS as run 44's, byte for byte in size,
while its drc input left the partitions out as black boxes, as a whole run
does once the partition has passed.

Run 45 checked the top's placement, grid, antenna, power and static drop:
all passed (0.539% on VDD, 0.510% on VSS, 166.99 mW).

Run 46 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
ec5f3da, which rebuilt both levels and their hand-off views byte for byte
as in runs 43 to 45, but for the SPEF date lines, and wrote the manifest
that handoff/views/MANIFEST now holds. The partition gave SIGNOFF PASS with
the figures of run 43 (23 minutes) and the top SIGNOFF OPEN on its mutant
row alone, 30 checks passed (42 minutes, 38 of them in drc, where the
density deck runs on one core)::

    PASS  drc          3 of 3 items passed, 2300 s
            note: black boxes, not checked inside: sic_stage (passed in .../signoff/sic_stage/report.json)
    SIGNOFF OPEN monowai_sic (not signed off): 30 passed; open: mutants; not applicable: frozen, faults, record

The drc ran 862 rules and the density deck, and found no marker. Its main
deck left the partitions out as black boxes, and its density deck read them
with their fill. Every project check passed but ``check-scan-shift``, which
counted the 84 spare flip-flops of the partition as flops left out of the
chains, and ``check-scan-shift-negative``, whose swap case stopped on the
same count and not on the swapped flops. The check was fixed at b7d73a2,
and both targets then passed in the same checkout, with the spares outside
every chain at both levels::

    Scan shift simulation of sic_stage, 1282 shift cycles. Every one of the 4678 flops of the level's netlist stands in a chain, and none of its 84 spare flops.
    Scan shift simulation of monowai_sic, 4792 shift cycles. Every one of the 3598 flops of the level's netlist stands in a chain, and none of its 64 spare flops.

Flat timing on the hand-off views lay within 4.0 ps of the sign-off in every mode,
corner and check (``make check-flat-signoff``).

The flow's own final timing (build/LEVEL/timing.txt) and the sign-off's
slack of run 46 are compared below, in ns. The worst setup and hold of
each level agree within 1.1 ps.

======  ======  ======  ==========  ==========  ==========  ==========
Mode    Corner  Check   Partition   Partition   Top         Top
                        flow        sign-off    flow        sign-off
======  ======  ======  ==========  ==========  ==========  ==========
func    slow    setup   1.226       1.226       0.296       0.297
func    typ     setup   1.814       1.868       1.728       1.889
func    fast    setup   2.157       2.193       2.458       2.567
shift   slow    setup   12.319      12.337      7.432       7.432
func    fast    hold    0.092       0.092       0.118       0.119
shift   slow    hold    0.280       0.279       0.200       0.283
shift   typ     hold    0.169       0.168       0.091       0.189
shift   fast    hold    0.092       0.092       0.055       0.054
======  ======  ======  ==========  ==========  ==========  ==========

The rows that differ by more than 20 ps are port paths whose budget counts
from a reference register (the partition's scan_out[0], and at the top
scan_out[4] from u_stage3 and res_data[4] in shift), which the flow's timer
reads short, as in release 1.2 (runs/partition_budgets.rst, section 5).
The other rows agree within 18 ps.

``signoff run --release`` was then run on each level in the same checkout.
The partition gave SIGNOFF PASS, 31 checks passed (run 47, 22 minutes), and
the top SIGNOFF FAIL on its mutant row alone, 31 checks passed, with the
figures of run 46 (run 48, 38 minutes)::

    SIGNOFF PASS sic_stage: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF FAIL monowai_sic (not signed off): 31 passed; failed: mutants; not applicable: frozen, faults

The strict copy of the kit's antenna deck (``signoff help closing``, which
counts a diode only where it joins the net below the layer under test) ran
on the top's GDS of this build, sha256 49c7f47aa0547090, the hand-off GDS,
in 31.5 minutes: no marker in any of its 31 rules.

7 Not checked
=============

Floating fill was not modelled, only its grounded bound, and the
partition's timing views are written without fill.
