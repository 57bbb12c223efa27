=====================================
Run 2: floorplan and placement
=====================================

1 Run
=====

Both levels were taken from the RTL through synthesis, floorplan, scan swap,
power grid, global placement, scan stitching and detailed placement with
``make sic_stage-place`` and ``make monowai_sic-place``, on the RTL,
constraints and PLL views of commit "Constraints by mode, PLL views, sign-off
configuration; registered AXI write ready". The top used the partition's
abstract and timing views written from this placement. Every stage ran on 8
threads. Timing is at the slow corner with the functional SDC of each level,
so it includes the scan flops, the kept clock gates, 5% derates and 0.25 ns
of setup uncertainty, with ideal clocks.

2 Floorplan
===========

The partition's core is a square sized so that the synthesized standard
cells fill 52% of the core less the macros. The derivation, as the floorplan
script prints it, is given below.

==============================  =================
Figure                          Value
==============================  =================
standard cells (synthesis)      29,244
standard cell area              465,895 um2
macro area (four SRAMs)         300,569 um2
core area needed                1,196,522 um2
core                            1093.92 x 1096.20 um
die (10 um margin)              1114.08 x 1118.88 um
band A (y)                      212.68 to 515.42 um
band B (y)                      667.82 to 976.58 um
east column (x)                 804.56 to 1104.00 um
==============================  =================

The partition is 5% wider than the planned 1,060 um because synthesis gave
29,244 cells against the estimate of 17,000. The top follows from the
partition and the planned ends and channels, as the next table shows.

==============================  =================
Figure                          Value
==============================  =================
west end                        600.00 um
partition pitch                 1139.52 um (channel 25.44 um)
east end                        125.28 um
north and south channels        102.06 um each
die                             5257.92 x 1323.00 um
PLL origin                      20.16, 585.90 um
==============================  =================

3 Results
=========

The placement reports of both levels give the figures below. Utilization is
the standard cell area over the core less the macros.

==================================  ===========  ===========
Figure                              sic_stage    monowai_sic
==================================  ===========  ===========
cells after synthesis               29,248       14,973
cells after placement               32,621       18,439
standard cell area (um2)            556,814      364,473
utilization                         0.620        0.203
setup WNS, global placement (ns)    +0.796       -2.957
setup TNS, global placement (ns)    0.000        -585.313
setup WNS, detailed placement (ns)  +1.135       +0.452
setup TNS, detailed placement (ns)  0.000        0.000
scan flops, chains                  4,678, 4     3,596, 4 + 4
lockup latches                      0            16
scan enable tree cells, fanout      803, 8       642, 8
global route overflow (tracks)      0            0
static drop VDD, VSS (%)            0.70, 0.70   0.59, 0.52
run time synthesis to place (s)     15           15
==================================  ===========  ===========

The worst paths after detailed placement are these.

===========  ===========================================================  =========
Level        Path                                                         Slack (ns)
===========  ===========================================================  =========
sic_stage    u_ib.u_mem read data to u_input.sample_data                  +1.135
monowai_sic  u_stage3 scan_out[1] to scan_out[5]                          +0.452
monowai_sic  core reset synchronizer to u_stage3 rst_n                    +0.774
===========  ===========================================================  =========

At global placement the top misses by 2.96 ns on the core reset, which runs
from u_clock_reset.u_core_reset_sync in the west end to u_residual_egress in
the east end, 5 mm away, in one core cycle. Repair buffers it to +0.77 ns at
the far partition's rst_n pin, against a partition budget that already takes
45% of the period. A reset synchronizer of its own in the east end would
remove this path. In the partition, the worst path at global placement is
u_despread.negate_imag to u_despread.chip_value (+0.80 ns).

4 Changes in this run
=====================

The first grid of the partition had TopMetal1 straps at the kit's usual
75.6 um pitch. The static drop estimate, at 1.08 V with the default activity
and 76 mW, read 1.44% on VDD with the worst point in the code generators at
the north end of the east column, too near the budget of 2% before the clock
tree adds its power. Halving the pitch to 37.8 um halved the drop and left
timing as it was.

==========================  ==========  ==========
Figure                      75.6 um     37.8 um
==========================  ==========  ==========
static drop VDD (%)         1.44        0.68
static drop VSS (%)         1.53        0.71
setup WNS, global (ns)      0.970       0.970
setup WNS, detailed (ns)    0.957       0.961
==========================  ==========  ==========

The functional SDC holds scan_en at 0 by case analysis, and the open
placement repair leaves such a net unbuffered (one net of 5,266 loads in a
trial). The placement script therefore frees scan_en for the electrical
repair and holds it again afterwards, so both the router and the open tools
build the tree (926 cells, fanout 8, in the open trial).

At the top, the row cutter did not honour the placement blockage of the PLL
keep-out, so rails ran into it. The floorplan script now cuts the rows there
itself, and no grid shape is left in the keep-out but the VDDPLL and VSSPLL
straps and one rail edge at its boundary.

5 Checks
========

The following checks were run on these layouts and passed.

- The macro check (inside the core, on the manufacturing and placement grids,
  fixed, no overlap) and the supply check (every supply pin on a net, every
  grid shape connected) at both levels.
- No unconstrained endpoint and no constraint that matches nothing, at both
  levels after stitching.
- Every chain traced from its scan input to its scan output through the
  elements of the chain file, with no inversion.
- The synthesized netlist proved equal to the RTL, and the placed netlist
  register by register to the synthesized one with scan_en (and test_mode at
  the top) held at 0, at both levels.
- The sign-off command's early run on each placed DEF: lock, sdc,
  constrained and exceptions passed, verdict PARTIAL as an early run gives.

Each of the flow's own checks was seen to stop once on a bad input in the
continuous-integration target (``make ci-place``): a macro moved 1 um off the
site grid, SRAM supply pins without their Metal4 to Metal5 vias, an output
without a delay, an exception on a pin that does not exist, and a chain file
with two flops swapped. The placed-netlist proof failed (exit 1) on a copy in
which one NAND2 was made a NOR2.

6 Not checked
=============

- Hold is not repaired or judged at this stage, and the clocks are ideal.
- The top's drop estimate leaves out the partitions' own current, because
  their timing views carry no power. The top's supply pins are whole
  TopMetal2 straps, so a sign-off run that feeds at its pins feeds the grid
  everywhere and not at the north and south edges of the plan.
- The scan chains were traced structurally, not shifted in simulation.
- The lockup latches' clock pins are not checked by the trace. The top has
  one at each of the 12 partition boundaries and 4 in the core chain, where
  it passes between the lock synchronizer's ungated clock and the gated core
  clock.
