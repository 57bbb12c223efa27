=====================================================
Run 12: flow and sign-off timing on one extraction
=====================================================

1 Cause
=======

Up to commit 0d32f84 the flow extracted the routed layout once, at nominal,
with the router's own extraction and the wire estimates' via resistances
(2 ohm against the technology LEF's 20 ohm for Via1 to Via4), and timed all
corners and modes in one session. Its final slacks then lay up to 0.19 ns
from the sign-off's (top, shift mode, hold -0.073 against +0.114 ns), and no
repair ran on the routed layout, so the partition's fast-corner hold stayed
at +0.021 ns, and the top's setup at +0.026 ns.

2 Fix
=====

Commits 57b4bc0 and d191518 add three stages after routing:

- ``flow/extract.tcl`` extracts the routed DEF in OpenROAD with the LEF's via
  resistances and the kit's rules, and writes it at +12%, nominal and -12%
  capacitance, the RC corners that the sign-off reads. The router's own
  extraction of the same top had read up to 35 ps off (tools/README.rst).
- ``flow/eco.tcl`` repairs the routed layout on those parasitics: clock
  buffers whose loads read over 0.18 ns at the slow corner are sized up,
  then slew and load, setup and hold are repaired, and the changed nets are
  routed again.
- ``flow/timing.tcl`` times each mode at each corner in a session of its
  own, as the sign-off does, and ``flow/views.tcl`` writes each partition
  view on the final layout with its corner's parasitics.

The top's worst path was the core reset into u_stage3 (+0.063 ns after the
repair), and after a small change upstream the south spine's reset into the
residual FIFO, 4.4 mm from the west end, read -0.19 ns of recovery. The core,
north and south core reset synchronizers now stand at the middle of their
registers in their channel (d191518).

3 Results
=========

Both levels were built at d191518 and checked with ``signoff run --only
slack,electrical,clocks`` (build/so_slack_stage, build/so_slack_top), which
passed at both. The table compares the flow's final timing
(build/LEVEL/timing.txt) with the sign-off's figures, in ns.

===========  =====  ======  =============  =============  =============  =============
Level        Mode   Corner  Flow setup     Sign-off       Flow hold      Sign-off
                                           setup                         hold
===========  =====  ======  =============  =============  =============  =============
sic_stage    func   slow    +0.481         +0.4813        +0.277         +0.2768
sic_stage    func   typ     +1.317         +1.3175        +0.164         +0.1635
sic_stage    func   fast    +1.786         +1.7863        +0.101         +0.1014
sic_stage    shift  fast    +12.819        +12.8193       +0.101         +0.1014
monowai_sic  func   slow    +0.099         +0.0971        +0.402         +0.4026
monowai_sic  func   typ     +1.589         +1.5868        +0.253         +0.2535
monowai_sic  func   fast    +2.362         +2.3607        +0.149         +0.1487
monowai_sic  shift  slow    +7.378         +7.3777        +0.402         +0.4025
monowai_sic  shift  fast    +8.036         +8.0365        +0.149         +0.1487
===========  =====  ======  =============  =============  =============  =============

Every figure lies within 2 ps of the sign-off's. Against the last whole
sign-off runs (8 and 9), the margins moved as follows.

====================================  ===========  ===========
Figure                                Runs 8, 9    d191518
====================================  ===========  ===========
partition hold, fast (ns)             +0.021       +0.101
partition setup, slow (ns)            +0.484       +0.481
top setup, slow (ns)                  +0.026       +0.097
top hold, shift fast (ns)             +0.054       +0.149
top hold cells (named by the repair)  2,127        1,779
====================================  ===========  ===========

4 Whole sign-off of the partition (run 19)
==========================================

The partition's layout of d191518 then went through the whole sign-off with
``--record`` (build/signoff/sic_stage, 23 minutes), which renewed its rows of
runs/signoff.csv::

    PASS  mutants      2 of 2 items passed, 944 s
    figures: ... setup_slack_ns=0.4813 hold_slack_ns=0.10138 ...
    SIGNOFF PASS sic_stage: 30 passed; not applicable: frozen, levels, faults, record

Static drop was 0.041%, and DRC, LVS, antenna and gate-level simulation
passed.

5 Not checked
=============

The top's whole sign-off was not run on the d191518 layout, nor was either
level's on a later commit, so the top's DRC, LVS, antenna, drop, gate-level
simulation and record check are unread. The top's setup is +0.097 ns, short of
the +0.10 ns aim by 3 ps. A trial with the tree's hold margin at 0.05 ns in
place of 0.15 ns (build/exp/hold, on the d191518 partition) gave 1,287 hold
cells, setup +0.139 ns and hold +0.096 ns at the flow's final timing; it was
not taken into the settings, because no sign-off run read it. The partition
floorplan change of 6e7feb5 (run 14) came after these layouts and was not
run through the top or the sign-off.
