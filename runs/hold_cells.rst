=====================================
Hold cells of the top by path class
=====================================

1 Run
=====

The routed top of run 9, as its sign-off exported it, holds 2,127 cells
that the hold repair inserted and named ``hold*`` (``repair_timing -hold``
in the clock tree stage and again on global routes), 1,373 delay cells and
754 buffers. The clock tree stage reported 1,261 delay cells, and the
routed netlist holds 1,555, of which the 1,373 above carry the repair's
names. ``make report-hold-cells`` (commit 92e9232) traced each of the 2,127
through the timer on that layout, with the sign-off's constraints and
extracted parasitics of run 9, in four views: the functional and shift modes
at the slow and fast corners. In the functional mode the scan enable is left
free, as the repair had it. For each cell the worst hold path through its
input was taken in every view, and the cell is counted in the view where the
path's slack, less the delay of its own hold cells, is least.

The class follows from the path's end pin and units: a scan input (SCD or
SCE), a scan port or a lockup latch gives scan shift, a reset removal check
or a synchronizer register gives synchronizers, and a partition pin at
either end gives the partition classes. The other paths are classed by the
functional clock of their start and end registers, which the functional
views give even where the cell binds in shift mode, where every domain runs
on clk_scan. Clock arrivals are read at the registers' clock pins, and at a
partition's clock pin for a partition startpoint.

2 Results
=========

The counts and clock arrivals of each class are listed below. Arrivals and
slacks are over the distinct paths of a class, given as median (min to
max). "Met" counts the cells whose path still meets hold when the delay of
every hold cell on it is taken off, and "late" those captured more than
0.1 ns after the launch clock arrives.

====================  =====  =====  =======  ======================  ======================  =====  =====  ==============
Class                 Cells  Delay  Buffers  Capture less launch     Slack less hold cells   Met    Late   Binding view
                                             (ns)                    (ns)
====================  =====  =====  =======  ======================  ======================  =====  =====  ==============
other                 1,317  711    606      0.203 (0.052 to 0.580)  0.084 (-0.081 to 29.1)  1,167  1,004  shift fast 855,
                                                                                                           func fast 447
other crossing        483    464    19       0.230 (0.094 to 0.333)  0.048 (-10.4 to 23.9)   414    382    shift fast 389,
                                                                                                           func 93
AXI to core           123    102    21       0.335 (0.291 to 0.357)  0.209 (0.052 to 0.426)  123    123    shift fast 123
synchronizers         91     71     20       0.215 (0.111 to 0.671)  0.010 (-0.130 to 28.6)  56     91     shift 78
scan shift            64     25     39       0.178 (0.038 to 1.688)  0.113 (-0.749 to 28.7)  58     51     func fast 54
partition pin to top  49     0      49       0.610 (0.587 to 0.615)  0.259 (0.235 to 0.305)  49     49     func fast 49
core to AXI           0      0      0        -                       -                       -      -      -
top to partition pin  0      0      0        -                       -                       -      -      -
total                 2,127  1,373  754
====================  =====  =====  =======  ======================  ======================  =====  =====  ==============

The class "other crossing" holds paths between registers of different
functional clocks other than AXI and core. Most are FIFO memories read in
the other domain: clk_mdmn to clk_core from u_estimate_fifo into
u_north_spine (150 cells) and inside u_sample_path (128), and clk_core to
clk_mdms inside u_residual_egress (81) and u_south_spine (22). The 93 that
bind in the functional mode are mostly the AXI port paths from clk_axi to
clk_axi_out. Slacks of more than a period come from paths whose worst route
through the cell is a multicycle or slow-clock path.

The sign-off's own fast hold report of the functional mode lists 28 paths,
the worst at +0.121 ns, and its endpoints meet 32 of the traced cells. Its
worst core path, u_north_spine.head_data[39] to head_data[20] (scan input),
shows the arrival difference behind most classes:

::

    1.8129 ^ u_north_spine.head_data[39]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
    2.0497 ^ u_north_spine.head_data[20]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
    0.1208   slack (MET)

Its shift report has the worst shift path from u_sample_path's read pointer
into its synchronizer, u_read_pointer_sync.first_stage[3], at +0.054 ns.

3 Causes
========

Clock arrival difference is the cause in every class. In all but the
synchronizers, more than 85% of the cells lie on paths that meet hold by
delay alone without them at the sign-off's extraction. The repair ran on
placement and global route estimates with a margin of 0.15 ns above the
0.05 ns uncertainty, so most cells were bought to reach the margin, not to
remove a violation that the routed layout would show.

- Other (1,317). Paths inside one unit and clock, mostly the FIFO memories
  on clk_mdmn (u_estimate_fifo 202, u_sample_path 111) and the north spine
  on clk_core (124), captured 0.20 ns after launch. Two thirds bind in shift
  mode, where the scan mux of each domain and its scan clock delay cells add
  to the tree. Some are real short paths, such as registers that load their
  own output through the enable mux.
- Other crossing (483) and AXI to core (123). Paths between domains that
  the functional mode treats as crossings, but that shift mode times as one
  clock, clk_scan. The AXI tree under clk_scan reaches the register file
  0.34 ns before the core tree reaches u_north_spine and the meters, and the
  other crossings are captured a median 0.23 ns after launch. In the
  functional mode the divider tap keeps AXI and core balanced, and no AXI to
  core cell binds there.
- Synchronizers (91). Gray pointers wired straight into the first
  synchronizer stage, a real short path of about one clock-to-Q, captured a
  median 0.22 ns late in shift mode, and the reset synchronizer outputs into
  removal checks.
- Scan shift (64). Chain hops inside u_meter_pre (25) and u_north_spine (12)
  onto later leaves of the same tree. No traced path passes the top's one
  lockup latch, so no cell is there for a lockup.
- Partition pin to top (49 buffers). u_stage1's symbol outputs to
  u_south_spine (46) and u_stage3's residual outputs to u_residual_egress
  (3). The launch figure is the partition's clock pin, and its own insertion
  of 0.540 ns at the fast corner (run 8) brings the launch to within about
  0.07 ns of the capture. All 49 meet hold without them.

A change of the shift-mode clock tree, balancing each domain's scan mux
output to the core's under clk_scan, would remove the AXI to core cells and
most of the shift-bound crossing ones (512 together), and reduce the shift-bound
cells of the other class. (Tried after run 31, with closer balances of the
scan clock at the tree stage: each bought more cells than the rule in use,
since a chain of cells does not track the wire-heavy core tree across
corners and a later domain trades crossing cells for port cells;
runs/hold_repair.rst, section 5.) A chain order that steps from later to earlier
leaves, or within one leaf, would remove most of the 64 scan shift cells.
Neither touches the synchronizer cells, which are real short paths. A lower
repair margin would remove most of the cells that meet hold without them in
every class.

4 Not checked
=============

"Met" subtracts the cells' delays from the path only. The cells also carry
load and slew, and a path without them was not timed again. The clock tree
stage counted its 1,261 delay cells before routing, and the split of the
1,373 named ones between the clock tree and the global route repair was not
read. The sign-off hold reports list the five worst paths of each group, so
they cover 32 of the 2,127 cells and the other figures come from the traced
paths alone. The class rules match names (``sync``, ``scan``) as well as
pins, so a register named so outside a synchronizer or chain would be
misclassed. The flow was not changed.
