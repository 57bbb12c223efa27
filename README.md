# monowai-sic

monowai-sic is a four-stage successive interference canceller for the reverse link of a cdma2000 1x base station, in IHP SG13G2 at 117.9648 MHz (96 core cycles per chip). Samples from four antennas enter at the west end; each of four identical hardened stage partitions (`sic_stage`, four SRAMs each) despreads its group of users with four complex multipliers, decides their symbols, regenerates their signal through a 3-tap half-chip pulse and subtracts it, and passes the residual east. The top (`monowai_sic`) holds the PLL black box, the clock and reset logic, the crossings to the two modem clocks, an AXI4-Lite register file, two rise-over-thermal meters and the spines.

![Routed top level: the PLL at the west edge, four partitions in a row](doc/images/monowai_sic_final.png)

This is release 2.1 of the block, a new mask set of all layers. It repairs seven faults of release 2.0 against the cdma2000 standard and the interface specification: the short PN sequences are now cdma2000's zero-offset I and Q, each user's long code runs on across PN periods, a commit that reaches a stage before its sync is applied, byte strobes no longer act on CFG_PUSH and STATUS, clk_axi_out stops with whole phases at rst_pll_n, the AXI and mdms resets reach core registers only at a clock edge, and a push during a core reset gets SLVERR (doc/release.rst, section 2). ID stays 0x53494302. Both levels were laid out again from the repaired RTL. **The partition is signed off (SIGNOFF PASS). The top passes every check of the sign-off but the mutant bar, which stays open on its 'tool:' row (see Status), so the top, and with it the design, is not signed off.** Every figure below comes from run 86, `make signoff` with `--record` in a clean checkout of commit 196eb23 (runs/repairs_2_1.rst), except where a row names another run or commit.

| Target | Specification or goal | Measured | Run, check |
|---|---|---|---|
| Power, partition | goal: at most 25.8 mW at the sign-off's workload | **25.16 mW**: clock 6.65, registers 13.78, logic 3.33, SRAMs 1.41 mW | sign-off power and goals, make report-power |
| Power, block | goal: at most 125 mW | **121.35 mW**, of which the four partitions 100.65 mW | sign-off power and goals, make report-power |
| Clock gating | gates inferred from the RTL's load conditions, kit gate, AXI port registers ungated | partition: 350 gates for 2,396 of 4,680 flip-flops, each gate and its leaf buffer within 49.1 um of its bank's centre (limit 60 um); top: none (see Status) | make report-clock-gates, check-gate-placement |
| Partition utilization | 52%, between 51.5% and 52.5% | 52.21% of the core less the macros, routed, spares aside | make check-utilization |
| Die area | goal: below release 1.4's 1,496,707 and 8,127,929 um2 | partition 1188.00 x 1190.70 um (1,414,552 um2, 5.5% less); top 5552.16 x 1394.82 um (7,744,264 um2, 4.7% less) | sign-off goals |
| Outline | 4:1, channels at most 25 um | 3.98:1, channels 24.96 um | doc/plan.rst 2.2, build/monowai_sic/floorplan.txt |
| Core clock | 8.477 ns at slow 1.08 V, 125 C, with OCV and 0.25 ns setup uncertainty (150 ps of PLL jitter) | setup slack +1.214 ns (partition), +0.170 ns (top); flat +0.168 ns | sign-off slack, make check-flat-timing |
| Hold | 0.05 ns uncertainty, every mode, slow and fast | +0.087 ns (partition), +0.076 ns (top, shift at fast); flat +0.075 ns | sign-off slack, make check-flat-timing |
| Clock gating checks | enable setup at slow with OCV and uncertainty, hold at fast | +2.063 ns and +0.325 ns at the worst of the 1,401 gates, flat | make check-flat-timing |
| Input delays | samples 10.2 ns and estimates 12.7 ns on the modem clock, AXI 8.5 ns | worst setup slack at slow: samples +10.080, estimates +8.892, AXI inputs +4.340 ns; hold at fast +0.111, +0.112, +0.207 ns | make check-flat-timing |
| Output delays | residual and soft symbols 11.4 ns and estimate ready 12.7 ns on the modem clock, AXI 7.6 ns | worst setup slack at slow: residual +12.595, soft symbols +11.448, estimate ready +9.983, AXI outputs +7.485 ns; hold at fast +0.169, +0.433, +0.462, +0.396 ns | make check-flat-timing |
| Flat timing | budgets per partition, flat timing with extracted parasitics across both levels in every mode | within 3.6 ps of the sign-off in every mode, corner and check | make check-flat-signoff |
| Core clock insertion, skew | 5.1 ns from the PLL pin, 0.8 ns; aim 0.75 ns | 4.600 ns, 0.601 ns over all core registers and SRAMs of both levels | make check-clocks |
| clk_axi_out | within 0.34 ns of the AXI port registers | 0.282 ns (slow), 0.104 ns (fast) | make check-clocks |
| Clock slew | 150 ps at the typical corner | 98.1 ps (partition), 96.8 ps (top) | sign-off clocks |
| Throughput | 96 core cycles per chip, residual delayed by exactly 192 chips | 96 cycles per chip; 192 chips at every stage | sign-off bench |
| Estimate slot | an estimate word reaches the farthest partition's SRAMs within 5 cycles | at most 4 core clock edges from the FIFO's read register to the writes of both estimate copies at stage 3 (24 words in the workload run); copies of the RTL with one more spine register read 5 and pass, with two 6 and fail | make check-bench-slots, check-bench-slots-negative |
| Partition size | 17,000 cells estimated, at most 34,000 | 23,943 logic cells, buffers and ties aside | sign-off size |
| Top size | 13,000 cells estimated, at most 26,000 | 13,706 logic cells | sign-off size |
| Routing layers | signals on Metal1 to Metal5; grid Metal5 and TopMetal1 in the partition, TopMetal1 and TopMetal2 at the top | 0 router violations; DRC, antenna and LVS pass at both levels | sign-off routing, drc, antenna, lvs |
| Static IR drop | core 3% (2% partition, 1% top) | 0.044% partition; 0.382% top | sign-off ir |
| PLL supply, keep-out, load | 2% at 4 mA on its own pins; 20 um free of cells, core nets and grid; at most 40 fF | 0.028% on VDDPLL and VSSPLL; the keep-out holds only the PLL's four signal nets, each in its own lane; the sign-off judges the PLL's outputs against the view's 40 fF | make check-pll, sign-off electrical |
| Metal density | the kit's density rules, in the block | every rule met; least margin over the die Metal2 +1.93 points in the partition and TopMetal1 +2.75 points at the top | sign-off drc with the density deck, make report-density |
| Spare cells | a few percent of the logic cells, on a grid, every logic cell near one | 378 in the partition (21 clusters), 612 at the top (34 clusters); farthest logic cell 174 um (limit 182) and 225 um (limit 250) | make check-spare-reach |
| Hand-off views | timing views per corner, fast below slow | every arc ordered fast < typ < slow; the committed views equal those rebuilt | make check-view-corners, sign-off rebuilt |
| Coverage | 90% lines and branches | 100% / 97.9% (partition), 99.8% / 98.6% (top) | sign-off coverage |
| Mutants | 26 of 30 and 14 of 20 control | 28 of 30 and 19 of 20 (partition); **24 of 30** and 18 of 20 (top) | sign-off mutants |

## Status

Closed: the seven repairs of release 2.1 in the RTL, the specification (sections 2 and 4 to 9 corrected), the reference model and its generated cases, a test for each repair in the testbench or the partition's unit cases (`make check-unit`, with an independent cdma2000 transmitter), the project's reset crossing check (`make check-reset-crossing`), the estimate slot check (`make check-bench-slots`), and both levels laid out again, signed off and handed over from one clean `make signoff` with `--record` at 196eb23 (run 86). In that run the partition gave SIGNOFF PASS (30 passed) and the top SIGNOFF OPEN on its mutant row alone (30 passed), the views rebuilt equal to those committed, and every project check and negative case passed but `make report-load-duty` and its negative case, which could not type the clock root's new register with a synchronous set. The check was mended (a3a0f9b), and both pass at that commit on run 86's build. The layouts of run 86 equal those of run 85, which placed chain 0's lockup latch beside its upstream flop (e5c9bff) and raised the top's least setup slack from +0.024 ns (run 82) to +0.170 ns. Both levels meet every other target and goal of the table, and the aims of +0.10 ns setup and +0.03 ns hold in every mode and corner. doc/design_review.rst lists the review findings (F1 to F8 for this release) and the test or run that covers each.

Open:
- The top's mutant bar: 24 of 30 caught in run 86, 26 needed, the same survivors as in run 79 (2, 4, 6, 17, 22, 26). The sign-off's own proofs leave 2, 4, 6, 17 and 22, in the partition and the SRAM wrappers, undecided at their CPU limits and prove none of them equivalent; run 69 on release 2.0's RTL had proved 4 equivalent. The project's stand-in proofs (`make check-mutants-standin`, `make check-mutants-standin-sram`) prove each equal to the RTL at the ports of its module or part, and their negative cases fail as they must (run 86); they stand in for the check in the 'tool:' row of signoff/pending, which was tried again in run 86 with the same result. Survivor 26 inverts clk_ref at the PLL and stays a miss, since the specification fixes clk_axi_out to clk_ref only to within one core period (runs/mutants.rst).
- `make signoff` fails, as it must, because the top is not SIGNOFF PASS.
- The top has no inferred clock gate. Synthesis offers only the egress words on clk_mdms (65 bits, about 0.05 mW), and the equivalence checker leaves the RTL proof of those gates undecided, so they are excepted too (runs/clock_gating.rst). The block meets its power goal without them.
- The extraction reads no fill, so the hand-off SPEF leaves it out; `make check-fill-bound` holds every slack positive with the fill as grounded wires (top setup at slow +0.129 ns, hold at fast +0.082 ns).

Weaknesses: the reset crossing check looks only at asynchronous resets of other domains that reach core registers; the core reset's own path into the AXI read data is not checked in that direction. The reverse link's HPSK spreading of a real mobile is not modelled: the cases spread each user's symbols by long-code-masked I/Q PN as the specification, section 6.4, describes, and the unit cases judge the short PN and long code by the signs of the decisions only. The estimate slot is met with one edge to spare (4 of 5). The top's core skew is 0.601 ns against the aim of 0.75 ns and the limit of 0.8 ns, up from 0.446 ns in release 2.0, and the flow's own drop estimate after placement reads 1.84% on VDD at the top, against 0.382% in the sign-off. The load duties are lower bounds, since a load of an equal value is not seen. The top's 612 spares are 4.5% of its logic cells. The partition's global route reports 18 tracks of overflow and the top's 2, which detailed routing clears. The SPEF files carry date lines, so rebuilt hand-offs match their manifests but for those lines. The bench places its reads around each meter's latch from its own word times, with bounds of 1.5 to 4.5 chips that the specification does not state. Antennas: the stricter copy of the kit's antenna deck (the kit's deck with a diode no longer excusing a gate, as the sign-off command's help gives it) was run by hand on the top's merged GDS of run 86 and gave 0 markers in 2,017 s; it was not seen to fail on a bad input here, and the run is not kept in the tree. The table of the sample FIFO in the specification, section 7.1, is laid out unevenly, and ID was not raised for the repaired function. doc/release.rst gives the release's views and open items.

## Use

The project needs the installed tools listed in tools/README.rst and the sign-off command `signoff`, which judges every level (`signoff help`).

| Command | Result |
|---|---|
| `make ci` | the test command (1,042 s at a3a0f9b with an empty HOME, alone on the machine; the function checks of both levels side by side in 697 s): model self-test and vectors, the reset crossing check, the partition's unit cases, lock, design, testbench, coverage and mutants of both levels side by side, the partition through global placement, its equivalence with the RTL, the floorplan checks and the early sign-off of both levels |
| `make model` | the model's self-test, and the testbench's vectors written again into tests/cases/revision02 and tests/cases |
| `make sic_stage-finish`, `make monowai_sic-finish` | a level from RTL to GDS in build/ (synthesis with clock gating, floorplan, grid, spares, scan, placement, clock tree, routing, repair, fill) |
| `make handoff` | the block's views for chip integration in build/handoff/ (doc/integration.rst); `make handoff-commit` copies the views that the repository holds into handoff/views |
| `make signoff` | both levels to GDS with their hand-off views, the sign-off command on each level, then every project check and its negative cases; fails unless every level gives SIGNOFF PASS (run 86, 1 h 54 min on an empty build folder) |
| `make check-flat-timing`, `check-clocks`, `check-utilization`, `check-floorplan`, `check-pll`, `check-scan-shift`, `check-four-state`, `check-fill-bound`, `check-view-corners`, `check-gate-placement`, `check-spare-reach` | one project check on the routed levels in build/; `make report-density` gives the density margins |
| `make check-unit`, `check-reset-crossing`, `check-bench-slots` | the partition's unit cases against the RTL (the standard short PN and long code from an independent transmitter, commits before the sync, and the model's cases); asynchronous reset crossings into the core clock on the RTL; the south spine's slots and the estimate slot in the testbench |
| `make report-power`, `report-load-duty`, `report-clock-gates`, `report-hold-cells` | power by group, unit and register bank from a sign-off record, the load duty of every register bank in the workload run, the inferred gates and their banks, and the top's hold cells by cause |
| `make LEVEL=... equivalence` | the synthesized netlist proved against the RTL with the synthesis hints, and the placed netlist against the synthesized one |
| `make LEVEL=... corner-latency` | clock arrivals and hold by group at the fast corner of a routed level, read with slow and fast loaded and with fast alone |
| `make spares-near`, `make spares-table` | the free spare cells of a type nearest a point or an instance, and the spares by type and region (doc/integration.rst, section 11) |
| `make check-mutants-standin`, `check-mutants-standin-sram` | the stand-in proofs of the top's undecided mutant survivors |
| `signoff run signoff/LEVEL.toml` | the sign-off of a level: sic_stage or monowai_sic |

Releases 1.3, 1.4 and 2.0 are rebuilt from their release commits (1ca802d, 3c18f62 and 756f5ad), whose own README gives the commands. Their hand-off views are kept in handoff/records/ (handoff/records/README.rst).

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification (interface.rst), plan, constraints, integration notes, design review, release notes of 2.1, 2.0, 1.4 and 1.3 |
| rtl/ | SystemVerilog of the partition (stage/), the top (top/), wrappers (common/) and the PLL model (models/) |
| tb/, tests/ | testbench with its slot checks, model vectors (tests/cases/, generated by model/gen_cases.py, with the cases of function revision 02 in tests/cases/revision02) and the partition's unit harness with its independent cdma2000 transmitter (tests/unit/) |
| model/ | the bit-exact reference model |
| constraints/, views/ | SDC by level and mode; the PLL's LEF and Liberty |
| flow/, tools/ | layout scripts and settings; the tool include, synthesis script and tool options |
| handoff/ | scripts of the hand-off views, the views of release 2.1 that the repository holds (handoff/views, refreshed by `make handoff-commit`), and those of releases 1.3, 1.4 and 2.0 as records (handoff/records) |
| checks/ | the project's own checks: flat timing, clocks, utilization, gate placement, clock gates, power and load duty, spare reach, PLL, scan shift, four-state simulation, fill bound, density figures, hold cells by cause, mutant stand-ins, timing views against their corners, reset crossings, unit cases |
| signoff/, designs/, design.json | sign-off configuration, the specification's limits, the goals of power and die area (set for release 2.0 and kept) and pending items |
| runs/ | run table and run records |
