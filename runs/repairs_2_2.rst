=====================================
Release 2.2: reset crossings mended
=====================================

1 Start
=======

In release 2.1 an asynchronous assertion still reached registers of a
domain that runs on. rst_axi_n reached the push word and NOISE_PRE and
NOISE_POST through the write handshake and the core-ready synchronizer, and
the core reset reached the AXI read data, rot_read and the sticky bits
through the meters, the chip count, PENDING and the event registers, at
once. The project's reset crossing check looked only at clk_core registers,
so it saw none of this. Release 2.2 mends the cause and extends the check.
Only the top changed. The partition's RTL, layout and views are those of
release 2.1.

===  =========  ==================================  ===============================================
Run  Commit     Command                             Result
===  =========  ==================================  ===============================================
88   405c4f4    ``make check-reset-crossing``,      fails on release 2.1's RTL: 37 pairs from 24
                extended check                      source registers
89   -          ``make monowai_sic-place``          reset ports at the chains' data pins: placement
                                                    stopped on 5 unconstrained endpoints
90   -          ``make monowai_sic-finish``,        entry flops: setup +0.301 ns, hold +0.066 ns;
                ``signoff run --only ...``          crossings, slack, electrical pass; the FIFO
                                                    words cross, and the clears into the register
                                                    file read -0.960 ns
91   -          ``make monowai_sic-finish``         status registers, FIFO words without reset:
                                                    setup -0.396 ns
92   -          ``make monowai_sic-finish``         entry flops beside the ports: setup -0.331 ns
93   08a44b9    ``make monowai_sic-finish``,        FIFO words cleared by the reader: setup +0.334
                checks, ``signoff run --only ...``  ns, hold +0.073 ns; the clears +0.410 ns; slack,
                                                    clocks, electrical and crossings pass
94   63233c0    every testbench group               all 12 pass
95   4e16d27    ``make signoff --record``           partition SIGNOFF PASS, top SIGNOFF OPEN on
                                                    mutants; report-load-duty failed
-    a890dfa    ``make report-load-duty``,          both pass on run 95's build
                ``report-load-duty-negative``
===  =========  ==================================  ===============================================

Runs 89 to 93 were made in the working checkout on the partition of run 87,
and their figures are the flow's own timing of the routed top
(build/monowai_sic/timing.txt). Their builds are not kept.

2 The check
===========

The reset crossing check now takes every register on a clock derived from
the PLL's, through the clock cells and the AXI divider, as a target, and a
register without a reset at the reset of most registers on its own clock. On
release 2.1's RTL it reports::

    clock clk_axi: 20 registers, most reset by rst_axi_n, rst_pll_n
    clock clk_core: 1789 registers, most reset by rst_core_n, rst_mdmn_n, rst_pll_n
    CROSSING u_register_file.write_ready (reset also by rst_axi_n) -> u_register_file.noise_post, ...
    CROSSING u_register_file.u_core_ready_sync.q (reset also by rst_axi_n, rst_core_n, rst_mdmn_n) -> ...
    CROSSING u_meter_pre.power (reset also by rst_core_n, rst_mdmn_n) -> u_register_file.axi_rdata
    CROSSING u_south_spine.overflow (reset also by rst_core_n, rst_mdmn_n) -> u_register_file.sticky
    reset crossings on the clocks of pll_clk: 1819 registers checked, 24 source registers, 37 pairs

These are the three cases of the fault: the AXI reset into the push word
through write_ready and cfg_data, the same through the core-ready
synchronizer, and the core reset into the read data and STATUS.

3 The mend and its layouts
==========================

The core and AXI domains now take their resets through synchronizers that
assert, as they release, at a clk_core edge. The first form sampled the
reset ports at the chains' first flops. Run 89 stopped at placement::

    unconstrained endpoints: u_clock_reset.u_axi_reset_sync.stages[0]$_DFF_PP0_/D ...

as in run 73 of release 2.1: the ports' maximum delay bounds the path but
leaves the data pin with no launching clock, and the sign-off's constrained
check would fail the same way. Each chain now has an entry flop that the
port clears and that the chain samples (sic_reset_edge), so every port still
reaches only a clear pin.

Run 90 laid out the top with that form, and the sign-off's crossings,
electrical and slack checks passed on it. Two faults remained. The check
then found the words of the sample and estimate FIFOs crossing into the
core: a modem-side reset cleared them at once while the core side, now
reset two edges later, could still take a word. And with the timer's paths
through clear pins turned on, the core reset reached the register file too
late::

    Startpoint: u_clock_reset.u_core_reset_sync.stages[1]$_DFF_PP0_
    Endpoint: u_register_file.sticky[4]$_DFF_PP0_
       ... 5.2 ns of reset tree to u_south_spine.overflow$_DFF_PP0_/RESET_B ...
                -0.956   slack (VIOLATED)

The core reset fans out over the whole die from the middle of the north
channel, and a register at the east end clears about 5.5 ns after the
synchronizer's edge, too late for a clk_axi edge one core period later.
Twenty paths failed, into sticky and axi_rdata from the overflow flags,
PENDING and the meters' power. The register file now reads the core's
status (chip count, running, PENDING, both meters' POWER, ROT and flags, and
the stretched events) through 120 registers beside it, on the register
file's own copy of the core reset, so a read sees the status from before
the reset or the cleared one.

Run 91 took the FIFO words' reset away. Synthesis then tied 1,815 reset
pins, the flow buffered the tie nets through placement and split them only
in its routed repair (1,991 cells changed), and the top read setup -0.396
ns, on the core reset's path to u_stage2/rst_n. Run 92 placed the five
entry flops beside the reset ports, which cleared the ports' paths (-0.784
ns at the routed repair in run 91), and read -0.331 ns. In the final form
the reader's reset clears the words of the two north FIFOs. It asserts only
while their clk_mdmn side is already in reset, and it is released long
before that side can write a word. Run 93 read::

    func     slow      0.334    0.262
    shift    fast      8.044    0.073

with 79 cells changed in the routed repair, and the new timing check gave
+0.410 ns of setup and +0.330 ns of hold through the clears. The sign-off's
crossings check listed the reader's clear of the FIFO words as unlisted
(1,104 crossings), and it passes with the entry of scheme other and its
reason in signoff/monowai_sic.toml. Slack (45 items), clocks and electrical
passed.

=====================================  ==========  ==========  ==========  ==========
Top, flow timing                       run 90      run 91      run 92      run 93
=====================================  ==========  ==========  ==========  ==========
Setup, func at slow (ns)               +0.301      -0.396      -0.331      +0.334
Hold, least (ns)                       +0.066      +0.073      +0.060      +0.073
Cells changed in the routed repair     -           1,991       -           79
=====================================  ==========  ==========  ==========  ==========

4 Testbench
===========

The testbench follows the new section 2.3. Its AXI reset monitor judges
every ready and valid low from the third core edge after rst_axi_n falls
until the second rising edge of clk_axi_out after its release, and the
master completes an access that the slave takes at the first edge after the
fall. push_in_reset sweeps 12 leads per reset: a push at the first clk_axi
edge after rst_core_n or rst_mdmn_n falls gets OKAY and is dropped with its
tag kept, and a later one gets SLVERR. All 12 groups passed on the final
RTL in run 94. Copies of the RTL with the AXI synchronizer at 4 or 5 stages,
or the push refused at once or one edge late, fail it. A slave reset one
edge early is not caught, since that edge races in a simulation without
delays.

5 Sign-off
==========

Run 95 was ``make signoff`` with ``--record`` in a clean checkout of
4e16d27, on an empty build folder, and took 2 h 12 min. The partition's DEF
and GDS equal those of release 2.1 (run 87) byte for byte, the top's DEF
equals run 93's, and every view that it built equals the one committed
(rebuilt, 10 of 10 at each level). The sign-off gave::

    SIGNOFF PASS sic_stage: 30 passed; not applicable: frozen, levels, faults, record
    figures: ... power_mw=25.162 period_ns=8.477 setup_slack_ns=1.2144 hold_slack_ns=0.087112 ...
    SIGNOFF OPEN monowai_sic (not signed off): 30 passed; open: mutants; not applicable: frozen, faults, record
    figures: ... power_mw=121.4 period_ns=50.862 setup_slack_ns=0.33582 hold_slack_ns=0.072813 ...

The top's crossings check passed 12 of 12 items, with the reader's clear of
the north FIFOs' words taken on its reason. Its mutant check gave::

    fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

The survivors are 2, 5, 7, 17, 21 and 23. The first five are the changes
that run 86 drew as 2, 4, 6, 17 and 22, now numbered anew, and survivor 23
removes the reset of status_rot_post, one of the new status registers. A
sweep of AXI reads around the edge where a core reset acts did not catch
23, since in the simulator every clk_axi edge samples the core's registers
after their update; runs/mutants.rst, section 9, gives the probe. It stays
a miss.

Every project check and negative case passed but one. The new reset checks
read::

    check-reset-crossing: reset crossings on the clocks of pll_clk: 1835 registers checked, 0 source registers, 0 pairs
    func   slow  setup    0.410     pass  u_register_file.push_request$_DFFE_PP0P_/D
    func   fast  hold     0.330     pass  u_register_file.push_request$_DFFE_PP0P_/D

and their negative cases failed as they must. ``make report-load-duty``
failed before its simulation::

    build/power/duty/run/top_load_monitor.sv:94: error: status_chip is not declared

The status registers stand in the top module itself, and the monitor, which
is bound into that module, resolves only dotted names outside itself. It
now names them through the module's name (a890dfa), and on run 95's build
it passes (196 banks, 3,734 flip-flops) with its negative case.

The top's figures against release 2.1 (run 86):

=====================================  ==========  ==========
Top                                    run 86      run 95
=====================================  ==========  ==========
Setup slack, func at slow (ns)         +0.170      +0.336
Hold slack, shift at fast (ns)         +0.076      +0.073
Power at the workload (mW)             121.35      121.40
Logic cells (sign-off size)            13,706      13,768
Cell area (um2)                        429,142     428,971
Core insertion, flat (ns)              4.600       4.330
Core skew, flat (ns)                   0.601       0.437
Static drop (%)                        0.382       0.383
=====================================  ==========  ==========

The stricter copy of the kit's antenna deck, in which a diode no longer
excuses a gate, was run by hand on the top's merged GDS of run 95 and gave
no marker in 2,152 s. It was not seen to fail on a bad input, and the run
is not kept in the tree.

6 Not checked
=============

- The sign-off does not time paths through clear pins. make
  check-reset-assertion does, on the flat hand-off netlist, for the paths
  into the register file only.
- The crossing of the reader's reset into the north FIFOs' words is taken
  on its reason by the sign-off (scheme other), and the margin from the
  reader's release to the first write is reasoned from the synchronizers'
  lengths, not simulated at the limits of the modem clock.
- The bench does not judge the edge at which CFG_PUSH and NOISE are
  cleared, nor when the core reset ends after its release.
