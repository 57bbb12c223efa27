=========================================
Power baseline of release 1.4 by register
=========================================

1 Run
=====

The power of release 1.4 was broken down on the records of its sign-off run
57: the partition's and the changed top's power tables (the typical corner,
1.20 V and 25 C, mode func), computed by the sign-off from the gate-level
workload run (``+test=workload``) over the whole run of 1,501,922.947 ns.
``make report-power`` read each record's ``power/instances.tsv``,
``power/clocks.log``, ``report.json`` and routed netlist at commit b09d39e.
The partition draws 36.850 mW and the whole block 167.029 mW, of which
147.399 mW are the four partitions at the partition's own figure.

The load duty of every register bank was measured in the simulator of
record on the RTL with the locked testbench, ``+test=workload``, over the
same whole run, by ``make report-load-duty`` at commit b09d39e. A monitor
bound into every partition and one bound into the top compare, at each rising
edge of a bank's own clock, the bank with its value at the edge before. The
banks and their widths come from release 1.4's own register records of
synthesis, 4,678 flip-flops in 152 banks in the partition and 3,604 in 174
at the top. A bank is one RTL variable, and a variable inside a generate
block counts once for each of its copies. The partition's figures are those
of ``u_stage0``, as in the sign-off. Both targets were run with the records
of run 57 in place of their defaults, as follows.

::

  make report-power POWER_STAGE_RECORD=.../signoff/sic_stage POWER_TOP_RECORD=.../signoff/monowai_sic_eco
  make report-load-duty DUTY_STAGE_REGISTERS=.../sic_stage/stages/ladder.txt \
    DUTY_TOP_REGISTERS=.../monowai_sic_eco/stages/ladder.txt POWER_STAGE_RECORD=.../signoff/sic_stage \
    POWER_TOP_RECORD=.../signoff/monowai_sic_eco DUTY_ABSENT_CELL=sg13g2_dfrbpq_1

The simulation took 4 s. Its core clock made 176,949 rising edges from
1,933.759 ns on, against 176,948 in the sign-off's activity run, so the
windows agree to one edge.

2 Groups
========

A group is defined as the sign-off defines it. A macro is every instance
without a standard cell (SRAM, PLL, partition), clock is every other instance
with an output that carries a clock (buffers, gates and muxes of the clock
network), sequential is every other register, and the rest is combinational.
The sums of both levels equal report.json's four group figures to within
0.0001 mW, so no difference remains to explain. The partition's groups are
listed below.

=============  =========  ========  =========  =========  =====
Group          Instances  Internal  Switching  Total      Share
                          (mW)      (mW)       (mW)
=============  =========  ========  =========  =========  =====
clock          891        3.893     4.706      8.599      23.3%
sequential     4,762      22.899    0.662      23.564     63.9%
combinational  82,829     1.176     2.068      3.277      8.9%
macro          4          1.386     0.023      1.410      3.8%
total          88,486                          36.850
=============  =========  ========  =========  =========  =====

The clock network of the partition is 891 clock buffers alone (738 leaves
at 6.484 mW), with no gate, inverter or mux. The flip-flops' clock pins in
cycles where they hold their value take 11.866 mW of the sequential group,
from the Liberty's clock pin energy of 0.02150 pJ a cycle (sg13g2_sdfrbpq_1,
mean of holding 0 and 1, at the sign-off's clock slew of 52.5 ps) at
117.96 MHz. This is an estimate, because the power table gives no pin of an
instance.

The top's groups are listed below.

=============  =========  =========  =====
Group          Instances  Total      Share
                          (mW)
=============  =========  =========  =====
clock          989        7.689      4.6%
sequential     3,663      11.717     7.0%
combinational  126,762    0.223      0.1%
macro          5          147.400    88.2%
total          131,419    167.029
=============  =========  =========  =====

The top's clock group holds 984 buffers (7.666 mW), four clock muxes
(0.015 mW) and the core clock gate (0.007 mW).

3 Units
=======

A unit is a first-level instance of the level. Registers and macros carry
their unit in their names. Synthesis names other cells by number, so each
unnamed cell (logic, repair and clock buffers) is given to the unit whose
registers, macros or ports its outputs reach through other unnamed cells, or
to "shared" where they reach several. The scan inputs are left out of that
trace. The partition's units are listed below.

===================  =====  ======  ==========  =============  ======  =====
Unit                 Flops  Clock   Sequential  Combinational  Macro   Total
                            (mW)    (mW)        (mW)           (mW)    (mW)
===================  =====  ======  ==========  =============  ======  =====
u_regen              1,388  1.483   7.892       1.687                  11.062
u_north              1,378  1.530   6.902       0.001                  8.433
u_despread           861    1.061   4.291       0.831                  6.183
shared                      3.757               0.195                  3.952
u_east               418    0.348   1.836       0.413                  2.597
u_input              204    0.205   0.893       0.022                  1.120
u_south              137    0.136   0.553       0.006                  0.695
u_ib                        0.007               0.022          0.659   0.689
u_despread_code      90     0.018   0.348       0.005                  0.371
u_spread             80     0.019   0.346       0.001                  0.366
u_spread_code        90             0.348       0.005                  0.353
u_est0                      0.004               0.028          0.288   0.320
u_est1                      0.026               0.010          0.270   0.306
u_hist                      0.006               0.012          0.192   0.210
u_sequencer          32             0.154                              0.154
other                                           0.038                  0.038
===================  =====  ======  ==========  =============  ======  =====

"Other" holds fill, decap and taps, ports, the spare cells and 877 cells
whose outputs reach nothing. The top's units are listed below.

=====================  =====  =====  ==========  ======
Unit                   Flops  Clock  Sequential  Total
                              (mW)   (mW)        (mW)
=====================  =====  =====  ==========  ======
u_stage0 to u_stage3                             147.511
u_residual_egress      686    0.914  2.707       3.633
u_north_spine          463    0.980  2.184       3.170
shared                        2.823              2.835
u_south_spine          348    0.516  1.299       1.821
u_sample_path          643    0.474  1.126       1.623
u_meter_post           296    0.228  1.354       1.623
u_meter_pre            296    0.253  1.242       1.519
u_estimate_fifo        617    0.437  1.053       1.492
u_register_file        212    0.248  0.527       0.775
u_clock_reset          17     0.674  0.079       0.755
other                                            0.270
=====================  =====  =====  ==========  ======

The partition rows hold 4 x 36.850 mW and 0.111 mW of ties and buffers at
their pins. "Other" holds u_chip_timer (0.102 mW), u_event_stretch, the PLL,
fill, ports and the spare cells.

4 Load duty
===========

The workload configures each stage once and commits once. In u_stage0 the
estimates are written at edges 484 to 5,380 (24 words), the delays at 580
to 5,476 (24), the user settings at 1,252 to 5,572 (6), and the commit at
edge 5,668. The new entries take effect at edge 31,002, when the commit's
chip comes round (the later stages 5,280 edges apart each). Edges count from
the core clock's first edge. A load counts where any bit differs from the
bank's value at the edge before, so a load of an equal value is not seen
and every duty is a lower bound of its enable's duty. The 20 largest banks
of the partition are listed below.

=========================  =====  ======  =======  ========
Bank                       Width  Enable  Duty     Held
                                          (%)      (mW)
=========================  =====  ======  =======  ========
u_north.settings_bank      708    hold    0.003    1.796
u_east.residual            352    hold    22.937   0.688
u_north.delay_bank         336    hold    0.014    0.852
u_despread.product         256    every   25.090   0.486
u_regen.term               240    every   57.456   0.259
u_regen.previous           192    hold    19.576   0.392
u_despread.accumulator     162    hold    5.803    0.387
u_regen.select_older       112    every   52.535   0.135
u_regen.select_newer       112    every   34.109   0.187
u_south.hold               102    hold    0.256    0.258
u_despread.antenna_real    68     every   23.226   0.132
u_despread.antenna_imag    68     every   23.226   0.132
u_regen.estimate_data      64     every   21.468   0.128
u_north.word_data          64     every   0.124    0.162
u_north.estimate_data      64     hold    0.014    0.162
u_input.sample_data        64     every   25.126   0.122
u_input.late_word          64     hold    1.040    0.161
u_input.buffer_write_data  64     hold    2.080    0.159
u_east.res_out_data        64     hold    1.863    0.159
u_despread.estimate_data   64     every   23.226   0.125
=========================  =====  ======  =======  ========

"Hold" marks a bank whose enable is a feedback multiplexer, and "every" one
that loads every cycle. "Held" is the clock pin power of the bank's flops in
the cycles in which it does not load. The shares of flip-flops by load duty
are listed below.

=============================  =========  ===========
Flip-flops in banks loading    Partition  Top
=============================  =========  ===========
in fewer than 10% of cycles    2,227      3,596
in fewer than 50% of cycles    4,200      3,596
in fewer than 90% of cycles    4,589      3,596
all                            4,678      3,604
=============================  =========  ===========

In the partition 2,554 flip-flops (33 banks) already hold through a
multiplexer and 2,124 (119 banks) load every cycle. The seven banks that
load in more than 99.9% of cycles are the period counters and the finger
and address pipelines (cycle_count, stage_finger, address_finger and the
estimate port addresses). At the top only the AXI clock divider and seven
chip timer bits load in more than 10% of cycles.

5 Gating estimate
=================

Ideal gating stops a bank's clock in every cycle in which it does not load.
It saves the held power above, 9.797 mW in the partition and 6.495 mW in the
top's own registers (5.181 mW on clk_core, 0.919 mW on clk_mdmn, 0.099 mW on
clk_mdms and 0.267 mW on clk_axi). The comparison with the targets is given
below, with the top counting each partition at u_stage0's figure as the
sign-off does.

================  =========  ==========  ===========  ========
Level             Release    Ideal       Target       Short by
                  1.4 (mW)   gating      (mW)         (mW)
================  =========  ==========  ===========  ========
partition         36.850     27.053      25.8         1.253
whole block       167.029    121.346     125.0        met
================  =========  ==========  ===========  ========

The partition's target therefore needs more than the flip-flops' clock pins.
The leaf buffers draw 6.484 mW, and a leaf buffer placed after a gate
switches only in its bank's loading cycles. At the held share of 83% (9.797
of 11.866 mW) that is up to 5.35 mW, less the gates' own clock energy of
about 1.0 mW (585 gates of 8 bits at 0.0145 pJ a cycle). This part is an
estimate from the tables above, and the layout of release 2.0 will measure it.

6 Not done and weaknesses
=========================

- Glitch power is left out, as in the sign-off, because the activity comes
  from a run without cell delays.
- The six registers of metal revision 02 stand on spare flip-flops under the
  spares' names, so the top's power table does not name them. Their clock
  pin energy is taken from the spare master sg13g2_dfrbpq_1.
- The clock pin share is a Liberty estimate at one slew and with equal
  weight for holding 0 and 1. The power table holds no pin power, so it was
  not measured.
- Duties are bounds from value change only. A bank's enable can assert more
  often, which would lower the saving.
- Stages 1 to 3 hold more in the same run (ideal saving 9.961, 10.178 and
  10.416 mW), but the sign-off counts every partition at u_stage0's figure.
- Unnamed cells are attributed by the units their outputs reach, and 10.7%
  of the partition's power (mostly the clock trunk) stays "shared".
- The defaults of ``make report-load-duty`` read the register records of the
  flow's own build folders, which were not rebuilt for this run.
