============================================
Release 2.0: gated partition and new outline
============================================

1 Start
=======

Release 2.0 begins from release 1.4 (3c18f62). Function revision 02 was
folded into the mainline at 8e577fe: its patches to the RTL, model, cases
and four-state bench were applied, tb/ became release 1.4's locked
testbench, and the metal-change configuration, eco/ and its flow scripts left
the build. Before the fold both releases were rebuilt from their release
commits in clean checkouts and compared with their MANIFEST files.

===  =========  ===============================  ======  =============================================
Run  Commit     Command                          Time    Result
===  =========  ===============================  ======  =============================================
60   1ca802d    ``make handoff``                 541 s   release 1.3: every file equal but the SPEF
                                                         date lines and doc/integration.rst
61   3c18f62    ``make handoff eco-handoff``     889 s   release 1.4: the same
62   8e577fe    ``make ci-model ci-function``    570 s   both levels run release 1.4's bench runs
===  =========  ===============================  ======  =============================================

The SPEF files differ from run 57's in their ``*DATE`` line alone, and the
integration notes were edited after their MANIFEST was written. In run 62
the regenerated cases equal the committed ones, the partition passes bench
(15 items), coverage and mutants, and the top passes bench (18 items) and
coverage with the mutant bar open at 25 of 30 on its 'tool:' row, as in run
57.

2 Partition
===========

Synthesis gates 2,396 of the partition's 4,678 flip-flops with 348 gates
(runs/clock_gating.rst). The first trial (run 63) kept the old sizing rule
and the tree builder's defaults. The builder copied the leaf buffer behind
each gate where a cluster suited it, 376 copies in all, and put a buf_16
between 63 gates of drive 1 and their copies. With the copies barred (run
64) it still split the leaf nets of 240 gates under leaf buffers of its
own. Building the tree on the partition's clock net alone (run 65) leaves
each gate with its one leaf buffer, and counts the time behind the gate into
the balance. The table gives the trials in order.

===  ===========================  ===================  ===========  ============  ========
Run  Change                       Die (um)             Utilization  Clock nets    Power
===  ===========================  ===================  ===========  ============  ========
63   gated netlist, old sizing    1196.16 x 1202.04    52.15%       -             25.967 mW
64   no copies, growth 1.219      1199.52 x 1202.04    51.36%       1,469         25.834 mW
65   tree on the clock net        1199.52 x 1202.04    -            1,258         -
66   growth 1.228, 19,060 um2     1192.80 x 1198.26    52.05%       1,258         25.532 mW
===  ===========================  ===================  ===========  ============  ========

Utilization is that of ``make check-utilization`` (spares aside) and power
that of ``signoff run --only power`` on the routed layout. Each trial ran in
the working tree with its change not yet committed. The changes landed in
ab317aa (leaf buffers and scan, run 63), 1d7f2bc and 0acdc20 (run 64) and
e820551 (runs 65 and 66). Each change of the
tree also changed the routed area, so the sizing rule was fitted twice:
growth from synthesis to placement, counted without spares, and the area
that the tree, hold repair and antenna diodes add after placement.

On run 66 the gate level, from a gate's clock pin to its flip-flops through
the leaf buffer, takes 0.306 to 0.418 ns at the slow corner (mean 0.340 ns,
a session without the late derate). The tree clocks the gates at 0.822 to
1.073 ns and the ungated flip-flops at 1.292 to 1.425 ns, so the gated banks
land among the ungated ones and the partition's insertion stays where it
was in release 1.4.

The partition's global route reports 121 tracks of overflow on Metal2, in
gcells east of the estimate pair (tightest at 864 to 893 um, 677 to 706
um), where every net between band A and band B turns round the pair and the
east column is 23 um narrower than before. Detailed routing leaves no
violation, and the overflow was not mended.

3 Top
=====

Synthesis finds no load condition to gate at the top beyond the egress words
on clk_mdms (65 bits), whose RTL proof the equivalence checker left
undecided (runs/clock_gating.rst), so they are excepted and the top has no
inferred gate. On run 66's partition the top (run 67) is 5571.36 x 1402.38
um (3.97:1), and routes without overflow or router violations.
``make check-clocks`` gives these figures on its flat netlist.

==============================  =========  =========  ======
Figure                          Release    Release    Limit
                                1.4 (57)   2.0 (67)
==============================  =========  =========  ======
Core insertion, slow (ns)       4.477      4.656      5.1
Core skew, slow (ns)            0.719      0.446      0.8
clk_axi_out to AXI registers    0.231      0.175      0.34
Flat setup, func slow (ns)      -          +0.469     0
Flat hold, func fast (ns)       -          +0.069     0
Gating setup, slow (ns)         -          +2.144     0
Gating hold, fast (ns)          -          +0.292     0
==============================  =========  =========  ======

The gating checks are the worst enable setup and hold at the 1,393 kit gates
of the flat netlist (four times 348, and the RTL's core gate).

4 Builds of record
==================

Run 68 built both levels and the hand-off in a clean checkout of 557e60b
(``make handoff``, 529 s), with the areas of runs 66 and 67 to the last
digit. Its LEF, Liberty and SDC views are committed in handoff/views at
d32b4be.

5 Sign-off
==========

Run 69 was ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
d32b4be with an empty build folder. It built both levels with the cell areas
of run 68, and the rebuilt views equal those committed from run 68. The
verdicts and main figures are below.

===========  ==============  ========  ========  ========  ==========  =========
Level        Verdict         Setup     Hold      Power     Die (um2)   IR drop
===========  ==============  ========  ========  ========  ==========  =========
sic_stage    SIGNOFF PASS    +1.292    +0.092    25.53 mW  1,429,285   0.038%
monowai_sic  SIGNOFF OPEN    +0.465    +0.029    121.94    7,813,164   0.386%
===========  ==============  ========  ========  ========  ==========  =========

The top's open item is its mutant bar: the check drew the same mutants as
in release 1.4, proved 4 equivalent and left 2, 6, 17 and 22 undecided, so
25 of 30 are caught (signoff/pending). The partition caught 27 of 30 and 19
of 20 control mutants.

Of the project's checks, ``make check-floorplan`` failed::

    utilization 0.526 (standard cells 569290 um2 over 1081294 um2)
    FLOORPLAN-FAULT utilization 0.526 is above 0.520

Its own bound counted the spares, which the sizing rule and ``make
check-utilization`` leave out, and stood at the target itself rather than at
the window's upper edge. Commit e0f01be counts the spares out and bounds it
at 52.5%. On run 69's layouts the check then reads 0.519 for the partition
and passes at both levels. The case of ``make report-clock-gates-negative``
also failed, because it moved an AXI register behind the top's first
inferred gate and the top has none. Commit 0b4c44c gives the register a
gate of its own in a copy of the netlist, and on run 69's netlist the report
then fails as it must. Every other project check and negative case passed,
among them the new ones: the gate placement check (348 gates, farthest 27.9
um from its bank's centre), the gate report, the power and load-duty
reports, the spare reach, the scan shift through the gated branches and its
case with a gate's test enable tied low, and the clk_axi_out case with delay
cells below the tap.

``make report-hold-cells`` on run 69's top classes its 588 hold cells
(release 1.4: 692) as follows.

===================  =====  ==========================================================
Class                Cells  Clocks, mostly
===================  =====  ==========================================================
AXI to core          36     clk_axi to clk_core in shift at fast
scan shift           8      clk_core within the spines
synchronizers        53     modem clocks to clk_core in shift
other crossing       310    clk_mdmn to clk_core in shift at fast (estimate FIFO, samples)
other                181    clk_mdms to its ports in shift
===================  =====  ==========================================================

Most of them hold paths between clocks in shift, where every clock is
clk_scan and the launch and capture trees differ by up to 0.44 ns.

6 The top's hold margin
=======================

The top's least hold slack in run 69, +0.029 ns in shift at the fast corner
(u_register_file.cfg_data_lo[14]), lay 1 ps under the aim of +0.03 ns. The
repair on the routed layout reads the sign-off's parasitics and repaired the
top to its margin of 0.05 ns, but the nets that it routes again came out
slower in hold than its estimate. At a margin of 0.08 ns (ff3e61a) the
repair changes 118 cells where it changed 61. ``signoff run --only slack``
in a clean checkout then read +0.058 ns with setup unchanged.

Run 70 built both levels in a clean checkout of 042b1c6 (``make handoff``,
455 s) and signed off the top with ``--record`` (1,662 s). The partition's
DEF and GDS equal run 69's byte for byte. The top gave SIGNOFF OPEN on its
mutant bar alone, with the same survivors, and these figures.

==============================  =========  =========
Figure                          Run 69     Run 70
==============================  =========  =========
Setup, slow (ns)                +0.465     +0.465
Hold, shift at fast (ns)        +0.029     +0.058
Hold, func at fast (ns)         +0.069     +0.085
Cell area (um2)                 423,989    424,466
Hold cells                      588        617
Block power (mW)                121.94     121.94
Fill bound, least hold (ns)     +0.052     +0.073
==============================  =========  =========

The project's checks and negative cases were run again on run 70's build
(the partition's sign-off record taken from run 69), and all passed; the
mutant stand-ins read the RTL alone and were not run again. The first run
of ``make report-load-duty`` failed, because it ran before the sign-off had
written the clock slew that it reads, and passed once the sign-off had
ended. ``make report-hold-cells`` classes the 617 hold cells as AXI to core
36, scan shift 12, synchronizers 53, other crossings 333 and other 183.

7 Release run and CI
====================

``signoff run signoff/sic_stage.toml --release`` in the checkout of run 70
gave SIGNOFF PASS on the partition, 30 checks passed (run 71, 1,776 s). The
top's release run was not made: a release admits no open item, and the
top's mutant row is open. CI passed at 069d510 in 735 s with an empty HOME,
the function checks of both levels side by side in 531 s, and again at
a7e0f40 in 960 s, beside run 71.
