# monowai-sic

monowai-sic is a four-stage successive interference canceller for the reverse link of a cdma2000 1x base station, in IHP SG13G2 at 117.9648 MHz (96 core cycles per chip). Samples from four antennas enter at the west end; each of four identical hardened stage partitions (`sic_stage`, four SRAMs each) despreads its group of users with four complex multipliers, decides their symbols, regenerates their signal through a 3-tap half-chip pulse and subtracts it, and passes the residual east. The top (`monowai_sic`) holds the PLL black box, the clock and reset logic, the crossings to the two modem clocks, an AXI4-Lite register file, two rise-over-thermal meters and the spines.

![Routed top level: the PLL at the west edge, four partitions in a row](doc/images/monowai_sic_final.png)

This is release 2.2 of the block. It mends the reset crossings that release 2.1 left: the AXI reset reached the push word through the write handshake, and the core reset reached the AXI read data and STATUS, each as soon as it was asserted. The core and AXI resets now pass synchronizers on the core clock when asserted as when released, so a reset reaches the registers that another domain reads only at a clock edge, in both directions (doc/release.rst, section 2). Only the top changed and was laid out again; the partitions are release 2.1's, unchanged in RTL, layout and views. ID stays 0x53494302. **The partition is signed off (SIGNOFF PASS). The top passes every check of the sign-off but the mutant bar, which stays open on its 'tool:' row (see Status), so the top, and with it the design, is not signed off.** After the release, two sentences of the specification's reset timing (sections 2.3 and 8) were corrected to the design's behaviour, and the testbench now judges that timing at the ports; the design, layout and views are unchanged (doc/release.rst, section 7). Every figure below comes from run 98, `make signoff` with `--record` in a clean checkout of commit 561d04f (runs/corrections_2_2.rst), except where a row names another run or commit. Run 98 built the same layout as run 95 at 4e16d27, byte for byte, and every figure that the sign-off records is equal.

| Target | Specification or goal | Measured | Run, check |
|---|---|---|---|
| Power, partition | goal: at most 25.8 mW at the sign-off's workload | **25.16 mW**: clock 6.65, registers 13.78, logic 3.33, SRAMs 1.41 mW | sign-off power and goals, make report-power |
| Power, block | goal: at most 125 mW | **121.40 mW**, of which the four partitions 100.65 mW | sign-off power and goals, make report-power |
| Clock gating | gates inferred from the RTL's load conditions, kit gate, AXI port registers ungated | partition: 350 gates for 2,396 of 4,680 flip-flops, each gate and its leaf buffer within 49.1 um of its bank's centre (limit 60 um); top: none (see Status) | make report-clock-gates, check-gate-placement |
| Partition utilization | 52%, between 51.5% and 52.5% | 52.21% of the core less the macros, routed, spares aside | make check-utilization |
| Die area | goal: below release 1.4's 1,496,707 and 8,127,929 um2 | partition 1188.00 x 1190.70 um (1,414,552 um2, 5.5% less); top 5552.16 x 1394.82 um (7,744,264 um2, 4.7% less) | sign-off goals |
| Outline | 4:1, channels at most 25 um | 3.98:1, channels 24.96 um | doc/plan.rst 2.2, build/monowai_sic/floorplan.txt |
| Core clock | 8.477 ns at slow 1.08 V, 125 C, with OCV and 0.25 ns setup uncertainty (150 ps of PLL jitter) | setup slack +1.214 ns (partition), +0.336 ns (top); flat +0.334 ns | sign-off slack, make check-flat-timing |
| Hold | 0.05 ns uncertainty, every mode, slow and fast | +0.087 ns (partition), +0.073 ns (top, shift at fast); flat +0.072 ns | sign-off slack, make check-flat-timing |
| Clock gating checks | enable setup at slow with OCV and uncertainty, hold at fast | +2.063 ns and +0.325 ns at the worst of the 1,401 gates, flat | make check-flat-timing |
| Input delays | samples 10.2 ns and estimates 12.7 ns on the modem clock, AXI 8.5 ns | worst setup slack at slow: samples +9.442, estimates +7.533, AXI inputs +3.941 ns; hold at fast +0.138, +0.138, +0.459 ns | make check-flat-timing |
| Output delays | residual and soft symbols 11.4 ns and estimate ready 12.7 ns on the modem clock, AXI 7.6 ns | worst setup slack at slow: residual +11.613, soft symbols +10.961, estimate ready +10.459, AXI outputs +8.173 ns; hold at fast +0.516, +0.498, +0.472, +0.098 ns | make check-flat-timing |
| Flat timing | budgets per partition, flat timing with extracted parasitics across both levels in every mode | within 3.6 ps of the sign-off in every mode, corner and check | make check-flat-signoff |
| Core clock insertion, skew | 5.1 ns from the PLL pin, 0.8 ns; aim 0.75 ns | 4.330 ns, 0.437 ns over all core registers and SRAMs of both levels | make check-clocks |
| clk_axi_out | within 0.34 ns of the AXI port registers | 0.222 ns (slow), 0.092 ns (fast) | make check-clocks |
| Clock slew | 150 ps at the typical corner | 98.1 ps (partition), 71.4 ps (top) | sign-off clocks |
| Throughput | 96 core cycles per chip, residual delayed by exactly 192 chips | 96 cycles per chip; 192 chips at every stage | sign-off bench |
| Estimate slot | an estimate word reaches the farthest partition's SRAMs within 5 cycles | at most 4 core clock edges from the FIFO's read register to the writes of both estimate copies at stage 3 (24 words in the workload run); copies of the RTL with one more spine register read 5 and pass, with two 6 and fail | make check-bench-slots, check-bench-slots-negative |
| Partition size | 17,000 cells estimated, at most 34,000 | 23,943 logic cells, buffers and ties aside | sign-off size |
| Top size | 13,000 cells estimated, at most 26,000 | 13,768 logic cells | sign-off size |
| Routing layers | signals on Metal1 to Metal5; grid Metal5 and TopMetal1 in the partition, TopMetal1 and TopMetal2 at the top | 0 router violations; DRC, antenna and LVS pass at both levels | sign-off routing, drc, antenna, lvs |
| Static IR drop | core 3% (2% partition, 1% top) | 0.044% partition; 0.383% top | sign-off ir |
| PLL supply, keep-out, load | 2% at 4 mA on its own pins; 20 um free of cells, core nets and grid; at most 40 fF | 0.028% on VDDPLL and VSSPLL; the keep-out holds only the PLL's four signal nets, each in its own lane; the sign-off judges the PLL's outputs against the view's 40 fF | make check-pll, sign-off electrical |
| Metal density | the kit's density rules, in the block | every rule met; least margin over the die Metal2 +1.93 points in the partition and TopMetal1 +2.74 points at the top | sign-off drc with the density deck, make report-density |
| Spare cells | a few percent of the logic cells, on a grid, every logic cell near one | 378 in the partition (21 clusters), 612 at the top (34 clusters); farthest logic cell 174 um (limit 182) and 225 um (limit 250) | make check-spare-reach |
| Hand-off views | timing views per corner, fast below slow | every arc ordered fast < typ < slow; the committed views equal those rebuilt | make check-view-corners, sign-off rebuilt |
| Reset crossings | a reset reaches registers that another domain reads only at a clock edge (specification, section 2.3) | 0 crossings over the 1,835 registers on the PLL's clocks; paths from the core and AXI reset synchronizers through the clear pins into the register file +0.410 ns (setup, slow) and +0.330 ns (hold, fast) | make check-reset-crossing, check-reset-assertion |
| Coverage | 90% lines and branches | 100% / 97.9% (partition), 99.8% / 98.6% (top) | sign-off coverage |
| Mutants | 26 of 30 and 14 of 20 control | 28 of 30 and 19 of 20 (partition); **24 of 30** and 18 of 20 (top) | sign-off mutants |

## Status

Closed: the reset crossings of release 2.1, mended in the RTL of the top (reset synchronizers that assert at a clock edge, the register file's status registers and the FIFO words' clear), the specification (section 2.3), a testbench that follows it, the project's reset crossing check extended to every register on the PLL's clocks (`make check-reset-crossing`, which fails on release 2.1's RTL with 37 crossings, and on its negative case), a timing check of the paths through the clear pins into the register file (`make check-reset-assertion`), and the top laid out again, signed off and handed over from one clean `make signoff` with `--record` at 4e16d27 (run 95). In that run the partition gave SIGNOFF PASS (30 passed, with its layout byte for byte that of release 2.1), the top SIGNOFF OPEN on its mutant row alone (30 passed), the views rebuilt equal to those committed, and every project check and negative case passed but `make report-load-duty`, which could not name the top's new status registers; the check was mended (a890dfa), and it and its negative case pass on run 95's build (runs/repairs_2_2.rst). After the release, section 2.3 was corrected where it gave ARREADY at the second clk_axi_out edge after the clock starts, which is the third where rst_axi_n is released just before that edge, and sections 2.3 and 8 where they gave CFG_PUSH refused only while the core is in reset, when the design refuses it up to the fourth clk_axi edge after rst_core_n is released; a new testbench sweep found the second. The testbench judges ARREADY before the AXI reset acts and after every AXI or PLL reset, and pushes around the end of a core reset, each seen to fail on copies of the RTL with the fault it is for (runs/bench_reset_timing.rst). Run 98, `make signoff` with `--record` at 561d04f, gave the same verdicts and figures as run 95, and every project check and negative case passed, `make report-load-duty` included (runs/corrections_2_2.rst). The top meets every other target and goal of the table, and the aims of +0.10 ns setup and +0.03 ns hold in every mode and corner. doc/design_review.rst lists the review findings (F9 for this release) and the test or run that covers each.

Open:
- The top's mutant bar: 24 of 30 caught in runs 95, 96 and 98, 26 needed. The RTL of the top changed, so the draw changed too: the survivors are 2, 5, 7, 17, 21 and 23. The sign-off's own proofs leave 2, 5, 7, 17 and 21, in the partition and the SRAM wrappers, undecided at their CPU limits and prove none of them equivalent; they are the changes that run 86 drew as 2, 4, 6, 17 and 22, and the project's stand-in proofs (`make check-mutants-standin`, `make check-mutants-standin-sram`) prove each equal to the RTL at the ports of its module or part and passed in run 98, with their negative cases. They stand in for the check in the 'tool:' row of signoff/pending, which was tried again in runs 96 and 98 with the same result. Survivor 23 (status_rot_post never reset) stays a miss: it differs from the design only in the core clock cycle after a core reset acts, which an AXI read sees only with real delays; a sweep of reads around that edge did not catch it in the simulator, and the sign-off's testbench may not reach inside the design (runs/mutants.rst, section 9).
- `make signoff` fails, as it must, because the top is not SIGNOFF PASS.
- The top has no inferred clock gate. Synthesis offers only the egress words on clk_mdms (65 bits, about 0.05 mW), and the equivalence checker leaves the RTL proof of those gates undecided, so they are excepted too (runs/clock_gating.rst). The block meets its power goal without them.
- The extraction reads no fill, so the hand-off SPEF leaves it out; `make check-fill-bound` holds every slack positive with the fill as grounded wires (top setup at slow +0.215 ns, hold at fast +0.075 ns).

Weaknesses: a push at the first clk_axi edge after a core reset is asserted is taken and then dropped with the reset, as section 2.3 now says, since refusing it there would need the reset to reach the AXI registers at once. The sign-off takes the core side's clear of the sample and estimate FIFOs' words on its reason (a crossing of scheme other), and the margin from that clear's release to the first word written is reasoned from the synchronizers' lengths, not simulated at the limits of the modem clock. The sign-off does not time paths through clear pins; `make check-reset-assertion` does so only for the paths into the register file. The testbench judges ARREADY before the AXI reset acts and after every AXI or PLL reset ends, and the response to pushes accepted at the first to third and the fifth to seventh clk_axi edges after rst_core_n rises, with the release in either phase of clk_axi_out. It leaves out the edge at which CFG_PUSH's waiting word, its tag and NOISE are cleared, which cannot be seen at the ports, and a push at the fourth edge, where section 2.3 allows either answer, so a core ready path one core edge slower or faster than the design's passes (runs/bench_reset_timing.rst). Its check that ARREADY is high by the fourth edge of clk_axi_out after a reset lets a slave one core edge slower than the design pass. In the RTL simulation a clk_axi edge that falls on a clk_core edge samples the core's registers after that edge's update, since clk_axi is a register's output, where silicon samples them before it; a value that crosses from the core to the AXI domain at such an edge arrives there one core edge early (runs/corrections_2_2.rst, section 2), which section 2.3's 'fourth or fifth' edge for CFG_PUSH allows for. The reverse link's HPSK spreading of a real mobile is not modelled: the cases spread each user's symbols by long-code-masked I/Q PN as the specification, section 6.4, describes, and the unit cases judge the short PN and long code by the signs of the decisions only. The estimate slot is met with one edge to spare (4 of 5). The flow's own drop estimate after placement reads more than the sign-off at the top (doc/integration.rst, section 4). The load duties are lower bounds, since a load of an equal value is not seen. The top's 612 spares are 4.4% of its logic cells. The partition's global route reports 18 tracks of overflow, which detailed routing clears. The SPEF files carry date lines, so rebuilt hand-offs match their manifests but for those lines. The bench places its reads around each meter's latch from its own word times, with bounds of 1.5 to 4.5 chips that the specification does not state. Antennas: the stricter copy of the kit's antenna deck (the kit's deck with a diode no longer excusing a gate, as the sign-off command's help gives it) was run by hand on the top's merged GDS of run 95 and gave 0 markers in 2,152 s; it was not seen to fail on a bad input here, and the run is not kept in the tree. ID was raised neither for release 2.1's repaired function nor for release 2.2's reset timing. doc/release.rst gives the release's views and open items.

## Use

The project needs the installed tools listed in tools/README.rst and the sign-off command `signoff`, which judges every level (`signoff help`).

| Command | Result |
|---|---|
| `make ci` | the test command (1,114 s at 5c34c2f with an empty HOME, alone on the machine; the function checks of both levels and the reset crossing check with its negative case side by side in 783 s): model self-test and vectors, the partition's unit cases, lock, design, testbench, coverage and mutants of both levels, the reset crossing check, the partition through global placement, its equivalence with the RTL, the floorplan checks and the early sign-off of both levels |
| `make model` | the model's self-test, and the testbench's vectors written again into tests/cases/revision02 and tests/cases |
| `make sic_stage-finish`, `make monowai_sic-finish` | a level from RTL to GDS in build/ (synthesis with clock gating, floorplan, grid, spares, scan, placement, clock tree, routing, repair, fill) |
| `make handoff` | the block's views for chip integration in build/handoff/ (doc/integration.rst); `make handoff-commit` copies the views that the repository holds into handoff/views |
| `make signoff` | both levels to GDS with their hand-off views, the sign-off command on each level, then every project check and its negative cases; fails unless every level gives SIGNOFF PASS (run 98, 2 h 34 min on an empty build folder) |
| `make check-flat-timing`, `check-clocks`, `check-utilization`, `check-floorplan`, `check-pll`, `check-scan-shift`, `check-four-state`, `check-fill-bound`, `check-view-corners`, `check-gate-placement`, `check-spare-reach`, `check-reset-assertion` | one project check on the routed levels in build/; `make report-density` gives the density margins |
| `make check-unit`, `check-reset-crossing`, `check-bench-slots` | the partition's unit cases against the RTL (the standard short PN and long code from an independent transmitter, commits before the sync, and the model's cases); asynchronous reset crossings among the registers on the PLL's clocks, on the RTL; the south spine's slots and the estimate slot in the testbench |
| `make report-power`, `report-load-duty`, `report-clock-gates`, `report-hold-cells` | power by group, unit and register bank from a sign-off record, the load duty of every register bank in the workload run, the inferred gates and their banks, and the top's hold cells by cause |
| `make LEVEL=... equivalence` | the synthesized netlist proved against the RTL with the synthesis hints, and the placed netlist against the synthesized one |
| `make LEVEL=... corner-latency` | clock arrivals and hold by group at the fast corner of a routed level, read with slow and fast loaded and with fast alone |
| `make spares-near`, `make spares-table` | the free spare cells of a type nearest a point or an instance, and the spares by type and region (doc/integration.rst, section 11) |
| `make check-mutants-standin`, `check-mutants-standin-sram` | the stand-in proofs of the top's undecided mutant survivors |
| `signoff run signoff/LEVEL.toml` | the sign-off of a level: sic_stage or monowai_sic |

Releases 1.3, 1.4, 2.0 and 2.1 are rebuilt from their release commits (1ca802d, 3c18f62, 756f5ad and 405c4f4), whose own README gives the commands. Their hand-off views are kept in handoff/records/ (handoff/records/README.rst).

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification (interface.rst), plan, constraints, integration notes, design review, release notes of 2.2, 2.1, 2.0, 1.4 and 1.3 |
| rtl/ | SystemVerilog of the partition (stage/), the top (top/), wrappers (common/) and the PLL model (models/) |
| tb/, tests/ | testbench with its slot checks, model vectors (tests/cases/, generated by model/gen_cases.py, with the cases of function revision 02 in tests/cases/revision02) and the partition's unit harness with its independent cdma2000 transmitter (tests/unit/) |
| model/ | the bit-exact reference model |
| constraints/, views/ | SDC by level and mode; the PLL's LEF and Liberty |
| flow/, tools/ | layout scripts and settings; the tool include, synthesis script and tool options |
| handoff/ | scripts of the hand-off views, the views of release 2.2 that the repository holds (handoff/views, refreshed by `make handoff-commit`), and those of releases 1.3, 1.4, 2.0 and 2.1 as records (handoff/records) |
| checks/ | the project's own checks: flat timing, clocks, utilization, gate placement, clock gates, power and load duty, spare reach, PLL, scan shift, four-state simulation, fill bound, density figures, hold cells by cause, mutant stand-ins, timing views against their corners, reset crossings and the timing of the resets' clears, unit cases |
| signoff/, designs/, design.json | sign-off configuration, the specification's limits, the goals of power and die area (set for release 2.0 and kept) and pending items |
| runs/ | run table and run records |
