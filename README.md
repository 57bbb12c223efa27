# monowai-sic

monowai-sic is a four-stage successive interference canceller for the reverse link of a cdma2000 1x base station, in IHP SG13G2 at 117.9648 MHz (96 core cycles per chip). Samples from four antennas enter at the west end; each of four identical hardened stage partitions (`sic_stage`, four SRAMs each) despreads its group of users with four complex multipliers, decides their symbols, regenerates their signal through a 3-tap half-chip pulse and subtracts it, and passes the residual east. The top (`monowai_sic`) holds the PLL black box, the clock and reset logic, the crossings to the two modem clocks, an AXI4-Lite register file, two rise-over-thermal meters and the spines.

![Routed top level: the PLL at the west edge, four partitions in a row](doc/images/monowai_sic_final.png)

This is release 2.0 of the block, a new mask set of all layers with the function of release 1.4 (function revision 02: NEW in bit 30 of ROT_PRE and ROT_POST, ID 0x53494302; specification, section 9). Synthesis infers clock gates from the RTL's own load conditions, which stops the clock of 2,396 of the partition's 4,678 flip-flops in the cycles in which they do not load, and the partition shrinks to 52% utilization. The partition is signed off (SIGNOFF PASS). The top passes every check of the sign-off but the mutant bar, which stands open on the same 'tool:' row as in release 1.4 (see Status), so **the top, and with it the design, is not signed off**. The table gives every target of the specification and each goal of release 2.0 with its figure, the run or check that measured it and the commit of that run. The partition's figures come from run 69, `make signoff` with `--record` in a clean checkout of d32b4be, and the top's from run 70, its sign-off with `--record` in a clean checkout of 042b1c6 after the top's hold margin was raised (runs/release_2_0.rst).

| Target | Specification or goal | Measured | Run, check |
|---|---|---|---|
| Power, partition | goal: at most 25.8 mW at the sign-off's workload (release 1.4: 36.85 mW) | **25.53 mW** (30.7% less): clock 6.93, registers 13.79, logic 3.40, SRAMs 1.41 mW | sign-off power and goals, run 69 |
| Power, block | goal: at most 125 mW (release 1.4: 167.0 mW) | **121.94 mW** (27.0% less), of which the four partitions 102.13 mW | sign-off power and goals, run 70 |
| Clock gating | gates inferred from the RTL's load conditions, kit gate, AXI port registers ungated | partition: 348 gates for 2,396 of 4,678 flip-flops, each driving one buf_4 leaf buffer within 27.9 um of its bank's centre (limit 60 um); top: none (see Status) | make report-clock-gates, check-gate-placement, run 69 |
| Partition utilization | 52%, between 51.5% and 52.5% | 52.05% of the core less the macros, routed, spares aside | make check-utilization, run 69 |
| Die area | goal: below release 1.4's 1,496,707 and 8,127,929 um2 | partition 1192.80 x 1198.26 um (1,429,285 um2, 4.5% less); top 5571.36 x 1402.38 um (7,813,164 um2, 3.9% less) | sign-off goals, runs 69 and 70 |
| Outline | 4:1, channels at most 25 um | 3.97:1, channels 24.96 um | doc/plan.rst 2.2, run 69 |
| Core clock | 8.477 ns at slow 1.08 V, 125 C, with OCV and 0.25 ns setup uncertainty (150 ps of PLL jitter) | setup slack +1.292 ns (partition), +0.465 ns (top); flat +0.469 ns | sign-off slack, make check-flat-timing, runs 69 and 70 |
| Hold | 0.05 ns uncertainty, every mode, slow and fast | +0.092 ns (partition), +0.058 ns (top, shift at fast); flat +0.057 ns | sign-off slack, runs 69 and 70; make check-flat-timing, run 70 |
| Clock gating checks | enable setup at slow with OCV and uncertainty, hold at fast | +2.144 ns and +0.292 ns at the worst of the 1,393 gates, flat | make check-flat-timing, run 70 |
| Input delays | samples 10.2 ns and estimates 12.7 ns on the modem clock, AXI 8.5 ns | worst setup slack at slow: samples +10.144, estimates +9.220, AXI inputs +3.981 ns; hold at fast +0.116, +0.115, +0.302 ns | make check-flat-timing, run 70 |
| Output delays | residual and soft symbols 11.4 ns and estimate ready 12.7 ns on the modem clock, AXI 7.6 ns | worst setup slack at slow: residual +11.572, soft symbols +11.254, estimate ready +10.398, AXI outputs +7.898 ns; hold at fast +0.665, +0.497, +0.426, +0.223 ns | make check-flat-timing, run 70 |
| Flat timing | budgets per partition, flat timing with extracted parasitics across both levels in every mode | within 7.7 ps of the sign-off in every mode, corner and check | make check-flat-signoff, run 70 |
| Core clock insertion, skew | 5.1 ns from the PLL pin, 0.8 ns; aim 0.75 ns | 4.656 ns, 0.446 ns over all core registers and SRAMs of both levels | make check-clocks, run 70 |
| clk_axi_out | within 0.34 ns of the AXI port registers | 0.178 ns (slow), 0.075 ns (fast) | make check-clocks, run 70 |
| Clock slew | 150 ps at the typical corner | 98.5 ps (partition), 55.1 ps (top) | sign-off electrical, runs 69 and 70 |
| Throughput | 96 core cycles per chip, residual delayed by exactly 192 chips | 96 cycles per chip; 192 chips at every stage | sign-off bench, run 69 |
| Estimate slot | an estimate word reaches the farthest partition's SRAMs within 5 cycles | at most 4 core clock edges from the FIFO's read register to the writes of both estimate copies at every stage, stage 3 included (24 words a stage in the workload run) | make check-bench-slots, this check's own run on commit 46ae35d |
| Partition size | 17,000 cells estimated, at most 34,000 | 24,989 logic cells, buffers, ties and spares aside | sign-off size, run 69 |
| Top size | 13,000 cells estimated, at most 26,000 | 13,768 logic cells | sign-off size, run 70 |
| Routing layers | signals on Metal1 to Metal5; grid Metal5 and TopMetal1 in the partition, TopMetal1 and TopMetal2 at the top | 0 router violations; DRC, antenna and LVS pass at both levels | sign-off routing, drc, antenna, lvs, runs 69 and 70 |
| Static IR drop | core 3% (2% partition, 1% top) | 0.038% partition; 0.386% top | sign-off ir, runs 69 and 70 |
| PLL supply, keep-out, load | 2% at 4 mA on its own pins; 20 um free of cells, core nets and grid; at most 40 fF | 0.028% on VDDPLL and VSSPLL; the keep-out holds only the PLL's four signal nets in its corridor; the load is judged by the sign-off against the view's 40 fF | make check-pll, sign-off electrical, run 70 |
| Metal density | the kit's density rules, in the block | every rule met; least margin over the die Metal2 +2.09 points in the partition and TopMetal1 +2.29 points at the top | sign-off drc with the density deck, make report-density, run 70 |
| Spare cells | a few percent of the logic cells, on a grid, every logic cell near one | 378 in the partition (21 clusters), 612 at the top (34 clusters, east end included); farthest logic cell 177 um (limit 182) and 225 um (limit 250) | make check-spare-reach, run 70 |
| Hand-off views | timing views per corner, fast below slow | every arc ordered fast < typ < slow; the committed views equal those rebuilt | make check-view-corners, sign-off rebuilt, runs 69 and 70 |
| Coverage | 90% lines and branches | 100% / 97.9% (partition), 99.8% / 98.6% (top) | sign-off coverage, runs 69 and 70 |
| Mutants | 26 of 30 and 14 of 20 control | 27 of 30 and 19 of 20 (partition); **25 of 30** and 18 of 20 (top) | sign-off mutants, runs 69 and 70 |

## Status

Closed: the specification with its section 9 on function revision 02 (ID now names the function and register map) and the review record (findings P1 to P5 of release 2.0), the reference model, the RTL of both levels with revision 02 folded in, the locked testbench, constraints by mode, synthesis with inferred clock gates and their equivalence proof, scan with the gates' test enables on scan_en, placement with spare cells, clock trees through the gates, routing, repair on the routed layout, metal fill, GDS of both levels, the hand-off views (`make handoff`), and the project's own checks. Releases 1.3 and 1.4 were rebuilt from their release commits to their manifests (runs 60 and 61). One `make signoff` with `--record` in a clean checkout of d32b4be (run 69, 1 h 25 min) gave SIGNOFF PASS on the partition and SIGNOFF OPEN on the top on its mutant row alone. The top's least hold there was +0.029 ns, 1 ps under the aim of +0.03 ns, so its repair on the routed layout now keeps 0.08 ns (ff3e61a). The top was built again in a clean checkout and signed off with `--record` (run 70, 28 min): SIGNOFF OPEN on its mutant row alone, every one of its 29 other checks passed, the goals of power and die area included, and every project check and negative case passed again on that build but the mutant stand-ins, which read the RTL alone and passed in run 69. In the same checkout `signoff run --release` gave SIGNOFF PASS on the partition (run 71, 30 passed); the top's release run was not made, since a release admits no open item. Both levels meet every other target and goal of the table, and the aims of +0.10 ns setup and +0.03 ns hold in every mode and corner.

Release 2.0 recovers power by clock gating alone (runs/power_baseline.rst, runs/clock_gating.rst, runs/release_2_0.rst). The breakdown of release 1.4 by group, unit and register bank, with every bank's load duty in the workload run, set the plan (doc/plan.rst, section 5.1). Synthesis turns the load condition of every bank of 3 bits or more into a gate of at most 8 bits; the gate's clock energy and area against the multiplexers it removes set those bounds (section 4.1). The tree is built on the partition's clock net and counts the time behind each gate, so the gates sit higher in the tree, and the core skew over both levels fell from 0.719 to 0.446 ns. No RTL was changed for power: operand isolation at the multipliers was not needed.

Open:
- The top's mutant bar: 25 of 30 caught in runs 69 and 70, 26 needed, with the same survivors as in release 1.4. Four survivors (2, 6, 17, 22) in the partition and the SRAM wrappers are left undecided by the sign-off's own proofs at their CPU limits, which patience does not raise, and survivor 4 was proved equivalent. The project's stand-in proofs (`make check-mutants-standin`, `make check-mutants-standin-sram`) prove each equal to the RTL at the ports of its module or part, and their negative cases fail as they must; they stand in for the check in the 'tool:' row of signoff/pending. Survivor 26 inverts clk_ref at the PLL and stays a miss, since the specification fixes clk_axi_out to clk_ref only to within one core period (runs/mutants.rst).
- `make signoff` fails, as it must, because the top is not SIGNOFF PASS. In run 69 it also failed `make check-floorplan`, whose own bound of 52.0% counted the spares, where the sizing and `make check-utilization` leave them out, and the negative case of `make report-clock-gates`, which needed a gate at the top; both were mended (e0f01be, 0b4c44c) and pass on runs 69 and 70 (runs/release_2_0.rst).
- The top has no inferred clock gate. Synthesis offers only the egress words on clk_mdms (65 bits, about 0.05 mW), and the equivalence checker leaves the RTL proof of those gates undecided, so they are excepted too; the top's FIFO memories, meters and spine words, which the plan expected to gate, stay on the ungated tree (runs/clock_gating.rst). The block meets its power goal without them.
- The extraction reads no fill, so the hand-off SPEF leaves it out; `make check-fill-bound` holds every slack positive with the fill as grounded wires (top shift hold at fast +0.073 ns, run 70).

Weaknesses: the partition's global route reports 121 tracks of overflow on Metal2 east of the estimate pair, where the nets between the bands turn round the pair and the east column is 23 um narrower than in release 1.4; detailed routing leaves no violation, and a trial with a partial placement blockage there only brought it to 95 (runs/release_2_0.rst). The load duties are lower bounds, since a load of an equal value is not seen, and the least bank of 3 bits was set before they were measured. The top's 612 spares are 4.4% of its logic cells. The SPEF files carry date lines, so rebuilt hand-offs match their manifests but for those lines. The bench places its reads around each meter's latch from its own word times, with bounds of 1.5 to 4.5 chips that the specification does not state. doc/design_review.rst lists the review findings and what covers them, and doc/release.rst the release's views and open items.

## Use

The project needs the installed tools listed in tools/README.rst and the sign-off command `signoff`, which judges every level (`signoff help`).

| Command | Result |
|---|---|
| `make ci` | the test command (735 s at 069d510 with empty HOME, the function checks of both levels side by side in 531 s; 960 s at a7e0f40 beside a sign-off run): model self-test and vectors, lock, design, testbench, coverage and mutants of both levels side by side, the partition through global placement, its equivalence with the RTL, the floorplan checks and the early sign-off of both levels |
| `make model` | regenerates the testbench's vectors in tests/cases/ |
| `make sic_stage-finish`, `make monowai_sic-finish` | a level from RTL to GDS in build/ (synthesis with clock gating, floorplan, grid, spares, scan, placement, clock tree, routing, repair, fill) |
| `make handoff` | the block's views for chip integration in build/handoff/ (doc/integration.rst); `make handoff-commit` copies the views that the repository holds into handoff/views |
| `make signoff` | both levels to GDS with their hand-off views, the sign-off command on each level, then every project check and its negative cases; fails unless every level gives SIGNOFF PASS (run 69) |
| `make check-flat-timing`, `check-clocks`, `check-utilization`, `check-floorplan`, `check-pll`, `check-scan-shift`, `check-four-state`, `check-fill-bound`, `check-view-corners`, `check-gate-placement`, `check-spare-reach` | one project check on the routed levels in build/; `make report-density` gives the density margins |
| `make report-power`, `report-load-duty`, `report-clock-gates`, `report-hold-cells` | power by group, unit and register bank from a sign-off record, the load duty of every register bank in the workload run, the inferred gates and their banks, and the top's hold cells by cause |
| `make LEVEL=... equivalence` | the synthesized netlist proved against the RTL with the synthesis hints, and the placed netlist against the synthesized one |
| `make LEVEL=... corner-latency` | clock arrivals and hold by group at the fast corner of a routed level, read with slow and fast loaded and with fast alone |
| `make spares-near`, `make spares-table` | the free spare cells of a type nearest a point or an instance, and the spares by type and region (doc/integration.rst, section 11) |
| `make check-mutants-standin`, `check-mutants-standin-sram` | the stand-in proofs of the top's undecided mutant survivors |
| `signoff run signoff/LEVEL.toml` | the sign-off of a level: sic_stage or monowai_sic |

Releases 1.3 and 1.4 are rebuilt from their release commits (1ca802d and 3c18f62), whose own README gives the commands. Their hand-off views are kept in handoff/records/ (doc/release.rst, section 3).

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification (interface.rst), plan, constraints, integration notes, design review, release notes of 2.0, 1.4 and 1.3 |
| rtl/ | SystemVerilog of the partition (stage/), the top (top/), wrappers (common/) and the PLL model (models/) |
| tb/, tests/ | testbench (the locked copy of release 1.4's), model vectors (tests/cases/, generated by model/gen_cases.py, with the cases of function revision 02 in tests/cases/revision02) and the partition's unit harness |
| model/ | the bit-exact reference model |
| constraints/, views/ | SDC by level and mode; the PLL's LEF and Liberty |
| flow/, tools/ | layout scripts and settings; the tool include, synthesis script and tool options |
| handoff/ | scripts of the hand-off views, the views of release 2.0 that the repository holds (handoff/views, refreshed by `make handoff-commit`), and those of releases 1.3 and 1.4 as records (handoff/records) |
| checks/ | the project's own checks: flat timing, clocks, utilization, gate placement, clock gates, power and load duty, spare reach, PLL, scan shift, four-state simulation, fill bound, density figures, hold cells by cause, mutant stand-ins, timing views against their corners |
| signoff/, designs/, design.json | sign-off configuration, the specification's limits, release 2.0's goals and pending items |
| runs/ | run table and run records |
