=====================================
monowai-sic timing constraints
=====================================

1 Design
========

The constraints cover two levels in two modes. Each level has one SDC file
per mode in constraints/, and the functional file is the one that synthesis
and layout read.

=====================================  ===========  =====
File                                   Level        Mode
=====================================  ===========  =====
constraints/monowai_sic_func.sdc       monowai_sic  func
constraints/monowai_sic_shift.sdc      monowai_sic  shift
constraints/sic_stage_func.sdc         sic_stage    func
constraints/sic_stage_shift.sdc        sic_stage    shift
=====================================  ===========  =====

All targets apply at the slow corner (1.08 V, 125 C) with 5% on-chip
variation, early and late, on cell and net delays. Hold is checked at the
fast corner as well. Every clock carries 0.25 ns of setup uncertainty (150 ps
of PLL jitter included) and 0.05 ns of hold uncertainty.

The files run before and after clock tree synthesis. With
``::clock_tree_built`` set, the clocks are propagated and the port budgets
that count from the mean register arrival take a reference pin. A session
that writes a timing view sets ``::sdc_for_views``, which leaves out the
port drivers, because the view would otherwise count the clock port's driver
into every arc.

2 Clocks
========

2.1 Functional mode
-------------------

The clocks of the top level in func are listed below.

============  ==========================================  ===========  =========================
Clock         Defined on                                  Period (ns)  Kind
============  ==========================================  ===========  =========================
clk_core      u_pll/CLK                                   8.477        primary
clk_axi       u_clock_reset.u_axi_mux.u_cell/X            16.954       divided by 2 from clk_core
clk_axi_out   port clk_axi_out                            16.954       forwarded copy of clk_axi
clk_mdmn      port clk_mdmn                               25.431       primary
clk_mdms      port clk_mdms                               25.431       primary
clk_ref       port clk_ref                                50.862       primary
============  ==========================================  ===========  =========================

clk_axi is defined on the AXI clock mux that follows the divider register,
because the tree builder stops on a generated clock placed on a register
output. Its source is the PLL pin. With the source on the gated core root the
timer did not finish its latency search on the synthesized top, while the
PLL pin gave the expected latency path through the core mux, the lock gate
and the divider.

clk_axi_out has clk_axi as its master, so the AXI port budgets count from
the clock as it leaves the pin. clk_core, clk_axi and clk_axi_out are timed
together with no exception.

2.2 Shift mode
--------------

In shift, every clock mux selects clk_scan (port clk_scan, 40.0 ns), and
clk_axi_out becomes a copy of clk_scan. clk_ref (50.862 ns) is also defined,
because the PLL keeps running in shift and its lock flag still enters the
lock synchronizer.

2.3 Partition
-------------

The partition has one clock on port clk, named clk_core (8.477 ns) in func
and clk_scan (40.0 ns) in shift.

3 Modes
=======

The modes are set by case analysis on the test ports.

=====  =========  =======  ===========================================================
Mode   test_mode  scan_en  Effect
=====  =========  =======  ===========================================================
func   0          0        muxes select the functional clocks, flops take functional data
shift  1          1        muxes select clk_scan, internal resets inactive, flops shift
=====  =========  =======  ===========================================================

The partition has no test_mode port and takes scan_en alone.

4 Top-level port budgets
========================

4.1 Functional ports
--------------------

The budgets of the functional ports are the specification's. Minimum delays
are 0. Every input is driven by sg13g2_buf_4 and every output drives 20 fF.

============================  ===========  ==========  ===========  ======================
Ports                         Clock        Input (ns)  Output (ns)  Counted from
============================  ===========  ==========  ===========  ======================
smp_*                         clk_mdmn     10.2        -            mean register arrival
est_valid, est_tag, est_data  clk_mdmn     12.7        -            mean register arrival
est_ready                     clk_mdmn     -           12.7         mean register arrival
res_*, sym_*                  clk_mdms     -           11.4         mean register arrival
axi_* inputs                  clk_axi_out  8.5         -            clk_axi_out at the pin
axi_* outputs                 clk_axi_out  -           7.6          clk_axi_out at the pin
============================  ===========  ==========  ===========  ======================

4.2 Scan ports in functional mode
---------------------------------

The scan ports toggle in func as well, and the scan inputs of the flops stay
timing endpoints with scan_en low. Each port belongs to the chain of one
domain and is held to half the period of that domain's clock.

============================  ==========  ==========
Ports                         Clock       Delay (ns)
============================  ==========  ==========
scan_in, scan_out [0], [4:7]  clk_core    4.239
scan_in, scan_out [1]         clk_axi     8.477
scan_in, scan_out [2]         clk_mdmn    12.716
scan_in, scan_out [3]         clk_mdms    12.716
============================  ==========  ==========

4.3 Shift mode
--------------

In shift every data and scan port is timed against clk_scan. Inputs arrive
at most 16.0 ns (40% of the period) after the shift edge, and outputs must be
valid 16.0 ns before the next edge, which leaves the tester the middle of the
period.

5 Partition port budgets
========================

Every partition port is registered inside the partition and at the other
end, either in a neighbouring partition (the residual chain across a 25 um
channel) or in the top (spine register A or B in the north channel, the
symbol spine register in the south channel). The top's tree balances the
top's registers to the partition registers, so the budgets count from the
mean clock arrival at the partition's registers, as the top's own do.

The split is derived from the clock plan. The top's tree reaches the
partition pins at about 3.0 ns and the partition registers at about 4.6 ns
in the plan. On the routed partition the mean register arrival lies 1.2 ns
after the pin clock at the slow corner and 0.5 ns at the fast one (run 28),
as the hand-off SDCs list it.

- An output leaves its register at about the mean arrival and passes a clock
  to output and a port buffer, about 0.7 ns in all. The budget of 35% of the
  period (2.967 ns) holds that with 2.2 ns to spare.
- An input from a top register leaves it at about the same mean arrival and
  crosses the channel wire, about 0.9 ns in all. The budget of 45%
  (3.815 ns) holds that.
- On a hop from one partition to the next, the sender's 35% and the 10%
  between the budgets (0.85 ns, the top's wire and the skew between the two
  partitions' registers) add up to the receiver's 45%, so any two partitions
  that meet their budgets also meet the hop.

A minimum delay of 0 from the mean arrival asks the partition to delay an
input only where its register is clocked later than the mean. Counted from
the clock at the pin, as in the first layouts, it asked for the whole
insertion of the partition's tree on every input, and the tree stage added
703 hold cells where it now adds 313 (runs/partition_budgets.rst).

The budgets are these, with minimum delays of 0, sg13g2_buf_4 on every input
and 20 fF on every output.

=======================================================  =====  =========  =========
Ports                                                    Share  func (ns)  shift (ns)
=======================================================  =====  =========  =========
inputs: rst_n, stage_id, nsp_*, res_in_*, scan_in        45%    3.815      18.0
outputs: res_out_*, sym_*, scan_out (output delay)       35%    5.510      26.0
=======================================================  =====  =========  =========

A split of 30% for inputs and 40% for outputs would let a sender and a
receiver that each meet their budget miss the hop by 10% of the period.

6 Budgets of both levels
========================

The port budgets of both levels are collected below, as the hand-off SDCs
hold them. All minimum delays are 0. A budget that counts from the mean
register arrival is written in the hand-off SDCs with the arrival of the
reference register added, so its value there differs by corner.

===========  =====  ==========================================  ===========  ==========  ===========  ==========================
Level        Mode   Ports                                       Clock        Input (ns)  Output (ns)  Counted from
===========  =====  ==========================================  ===========  ==========  ===========  ==========================
monowai_sic  func   smp_*                                       clk_mdmn     10.2        -            mean register arrival
monowai_sic  func   est_valid, est_tag, est_data                clk_mdmn     12.7        -            mean register arrival
monowai_sic  func   est_ready                                   clk_mdmn     -           12.7         mean register arrival
monowai_sic  func   res_*, sym_*                                clk_mdms     -           11.4         mean register arrival
monowai_sic  func   axi_*                                       clk_axi_out  8.5         7.6          clk_axi_out at the pin
monowai_sic  func   scan_in, scan_out [0], [4:7]                clk_core     4.239       4.239        mean register arrival
monowai_sic  func   scan_in, scan_out [1]                       clk_axi      8.477       8.477        mean register arrival
monowai_sic  func   scan_in, scan_out [2]                       clk_mdmn     12.716      12.716       mean register arrival
monowai_sic  func   scan_in, scan_out [3]                       clk_mdms     12.716      12.716       mean register arrival
monowai_sic  shift  every data and scan port                    clk_scan     16.0        16.0         mean register arrival
sic_stage    func   inputs: rst_n, stage_id, nsp_*, res_in_*,   clk_core     3.815       5.510        mean register arrival
                    scan_in; outputs: res_out_*, sym_*,
                    scan_out
sic_stage    shift  the same ports                              clk_scan     18.0        26.0         mean register arrival
===========  =====  ==========================================  ===========  ==========  ===========  ==========================

The partition's output figures are output delays, so an output must leave
within 35% of the period (2.967 ns in func). The hand-off files are
sdc/monowai_sic_MODE_CORNER.sdc and sdc/sic_stage_budgets_MODE_CORNER.sdc.

7 Electrical limits
===================

The limits below hold on every net of both levels.

===================  ==========  ==========================================================
Limit                Value       Reason
===================  ==========  ==========================================================
max fanout           8           the kit library's limit
max transition       0.8 ns      about a tenth of the core period at the slow corner, inside
                                 the cells' characterized range (the SRAM pins keep their
                                 own Liberty limit of 0.595 ns)
PLL CLK load         0.04 pF     the PLL's output limit, in its Liberty view
===================  ==========  ==========================================================

No limit is set on clock-path transitions beyond the sign-off's own.

8 Exceptions
============

Each exception stands in the SDC with its reason right above it. The table
collects them.

=====  ==============================================  ===========================================
Mode   Exception                                       Reason
=====  ==============================================  ===========================================
func   clk_core on u_pll/CLK                           the core tree starts at the PLL pin
func   clk_axi on u_clock_reset.u_axi_mux.u_cell/X     section 2.1
func   test_mode = 0, scan_en = 0                      functional mode
func   max 8.477 ns, no hold, clk_mdmn to clk_core     Gray pointers and words of the sample and
                                                       estimate FIFOs, overflow toggle
func   max 8.477 ns, no hold, clk_core to clk_mdmn     read pointers and the flush reset of the
                                                       sample and estimate FIFOs
func   max 8.477 ns, no hold, clk_core to clk_mdms     write pointers, words and flush reset of the
                                                       residual and symbol FIFOs
func   max 8.477 ns, no hold, clk_mdms to clk_core     read pointers of the residual and symbol FIFOs
func   max 8.477 ns, no hold, clk_ref to clk_core      PLL lock flag into the lock synchronizer
func   max 8.477 ns, no hold, from rst_pll_n,          reset ports into the first flop of each
       rst_core_n, rst_axi_n, rst_mdmn_n, rst_mdms_n   synchronizer
shift  test_mode = 1, scan_en = 1                      shift mode
shift  max 8.477 ns, no hold, clk_ref to clk_scan      PLL lock flag into the lock synchronizer
shift  max 8.477 ns, no hold, from rst_pll_n           the PLL reset pin is not held by test_mode
both   scan_en by case analysis (partition)            the mode's scan enable
=====  ==============================================  ===========================================

A crossing bound of one core period is below the shorter period of every
pair, so the bits of one Gray pointer value arrive within one sample of the
receiving clock, and a FIFO word has settled before the synchronized pointer
that announces it. The same bound on a reset is far below the shortest reset
of 110 ns. No clock group or full false path is used, so every crossing keeps
a bound.

9 PLL views
===========

The PLL black box sic_pll is 180 x 150 um, of class BLOCK, and is described
by views/sic_pll.lef and one Liberty file per corner (views/sic_pll_slow.lib,
views/sic_pll_typ.lib and views/sic_pll_fast.lib, with the operating
conditions slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C). Its pins are
listed below.

=======  ======  ==========  ===========  ==========================================
Pin      Dir     Layer       Edge         Timing
=======  ======  ==========  ===========  ==========================================
REF      in      Metal3      east         clock input, 4 fF
RST_N    in      Metal3      east         recovery and removal against REF, 3 fF
LOCK     out     Metal3      east         launched on REF, at most 0.04 pF
CLK      out     Metal3      east         no arc, at most 0.04 pF
VDDPLL   power   TopMetal1   west         -
VSSPLL   ground  TopMetal1   west         -
=======  ======  ==========  ===========  ==========================================

CLK carries no arc from REF, because clk_core is created on that pin and an
arc would let clk_ref reach the core registers as a second clock. Metal1 to
TopMetal1 are obstructed over the body, with clearance around the signal
pins and a free strip of 12 um on the west edge for the supply straps.
