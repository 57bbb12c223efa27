# monowai-sic

monowai-sic is a four-stage successive interference canceller for the reverse link of a cdma2000 1x base station, in IHP SG13G2 at 117.9648 MHz (96 core cycles per chip). Samples from four antennas enter at the west end; each of four identical hardened stage partitions (`sic_stage`, four SRAMs each) despreads its group of users with four complex multipliers, decides their symbols, regenerates their signal through a 3-tap half-chip pulse and subtracts it, and passes the residual east. The top (`monowai_sic`) holds the PLL black box, the clock and reset logic, the crossings to the two modem clocks, an AXI4-Lite register file, two rise-over-thermal meters and the spines.

![Routed top level: the PLL at the west edge, four partitions in a row](doc/images/monowai_sic_final.png)

This is release 1.2 of the block. Its layouts were built from commit 6c0ad95 (the top's differs from release 1.1 only in its hold repair); later commits change only records, documents and one negative case of the clock check (27a8903). The picture shows the routed top level of run 39. The figures below come from the whole sign-off runs 29 (partition, commit 1e681c4, whose layout the release build repeats byte for byte) and 39 (top, commit a341c78), and from the project's own checks named in the last column. The partition is signed off (SIGNOFF PASS). The top passes every check of the sign-off but the mutant bar, which stands open on a 'tool:' row (see Status), so **the top, and with it the design, is not signed off**.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.477 ns at slow 1.08 V, 125 C, 5% OCV, 0.25 ns setup uncertainty | setup slack +1.164 ns (partition), +0.452 ns (top); the flow's worst setup and hold within 1 ps of sign-off | sign-off slack, runs 29 and 39 |
| Hold | 0.05 ns uncertainty, every mode, slow and fast | +0.098 ns (partition), +0.049 ns (top) | sign-off slack, runs 29 and 39 |
| Throughput | at most 96 core cycles per chip | 96 | sign-off bench, test=workload, runs 29 and 39 |
| Partition size | at most 34,000 cells (twice the first estimate of 17,000) | 27,783 cells, buffers and ties aside, by unit in doc/plan.rst, section 7 | sign-off size, run 29 |
| Top size | about 13,000 cells, at most 26,000 | 13,849 cells, buffers and ties aside | sign-off size, run 39 |
| Partition utilization | 52% | 51.1% of the core less the macros, routed (586,541 um2) | make check-floorplan, check-utilization on the layout of run 29 |
| Outline | 4:1, channels at most 25 um | 5688.48 x 1428.84 um (3.98:1), channels 24.96 um | doc/plan.rst 2.2, sign-off goals |
| Core clock insertion, skew | 5.1 ns from the PLL pin, 0.8 ns | 4.433 ns, 0.518 ns over all core registers and SRAMs of both levels | make check-clocks on the run 39 layout |
| clk_axi_out | within 0.34 ns of the AXI port registers | 0.241 ns (slow), 0.099 ns (fast) | make check-clocks on the run 39 layout |
| Static IR drop | 2% partition, 1% top | 0.056% partition; 0.556% VDD, 0.526% VSS top | sign-off ir, runs 29 and 39 |
| Routing | signals Metal1 to Metal5 | 0 router violations, DRC and LVS pass at both levels | sign-off, runs 29 and 39 |
| Flat timing | budgets per partition, flat timing with extracted parasitics across both levels in every mode | within 2.7 ps of sign-off in every mode, corner and check, on the hand-off netlist, SPEF and SDCs | make check-flat-signoff on the layouts of runs 29 and 39 |
| Coverage | 90% lines and branches | 100% / 97.9% (partition), 99.8% / 98.5% (top) | sign-off coverage, runs 29 and 39 |
| Mutants | 26 of 30 and 14 of 20 control | 27 of 30 and 19 of 20 (partition); **24 of 30** and 18 of 20 (top) | sign-off mutants, runs 29 and 39 |

## Status

Closed: the specification and its review record, the reference model, the RTL of both levels (frozen at commit 4337c3b), the testbench, constraints by mode, synthesis, scan, placement, clock trees, routing, repair on the routed layout at the sign-off's RC corners, GDS of both levels, the hand-off views (`make handoff`) and the project's own checks, which all pass on the layouts of runs 29 and 39. The partition passed the whole sign-off with `--record` (run 29). The top passed every one of its 30 other checks in its whole run (run 39), DRC, LVS, antenna, drop, electrical, gate-level simulation and the levels check included, and both levels meet the aims of +0.10 ns setup and +0.03 ns hold in every mode and corner (runs/hold_repair.rst).

Since release 1.1 the top's hold repair mends only the ends under its margin, through an option of the layout tool kept in tools/layout_options.tcl, and the top's tree stage repairs no hold, since its placement estimates overstated the skew between domains in shift mode. The top's hold cells fell from 2,032 to 476, and its cell area from 427,552 to 408,895 um2, with setup at +0.452 ns and hold at +0.049 ns (runs/hold_repair.rst). Release 1.1 brought the partition's port budgets from the mean register arrival (utilization 51.1%), the split of buffered tie nets, stand-in proofs on z3 and the clk_axi_out phase check (runs/partition_budgets.rst, runs/mutants.rst).

Open:
- The top's mutant bar: 24 of 30 caught, 26 needed. Five survivors (2, 4, 6, 17, 22) are left undecided by the sign-off's own proofs at their CPU limits, which patience does not raise, and did so again at commit 3badb6d (run 35) and in runs 37 and 39; they change no port of the top. The project's stand-in proofs (`make check-mutants-standin`, `make check-mutants-standin-sram`) prove each equal to the RTL at the ports of its module or part, and their negative cases fail as they must. They stand in for the check in a 'tool:' row of signoff/pending. The stand-in of 22 uses a lemma on despreading's product registers, which the same target proves on its own. Survivor 26 inverts clk_ref at the PLL and stays a miss, since the specification fixes clk_axi_out to clk_ref only to within one core period (runs/mutants.rst).
- `make signoff` from a clean checkout of 6c0ad95 (run 41) gave the verdicts and figures of runs 29 and 39, and every project check passed; one negative case, the skew case of `check-timing-negative`, passed on the new layout (skew 0.800 ns, on the limit) and was made stronger at 27a8903, after which that target passed in the same checkout. The target fails because the top is not SIGNOFF PASS. `signoff run --release` on the top in that checkout: SIGNOFF FAIL on its mutant row alone, 31 checks passed, with the figures of run 39 (run 42); the partition's release run 33 stands for its unchanged layout (runs/hold_repair.rst, section 7).

Weaknesses: the top's setup slack fell from +0.711 to +0.452 ns; its worst path, inside u_north_spine, carries two delay cells that the global route repair put on its endpoint for a crossing path from the estimate FIFO in shift mode, and was not worked on. 348 of the top's 476 hold cells sit on paths between domains that shift mode times on one clock, whose scan clock balance by delay cells cannot track the core tree across corners (runs/hold_repair.rst, section 5). On port paths whose budget counts from a reference register the flow's timer reads setup up to 0.15 ns short of the sign-off at typ and fast, so its own figures there are pessimistic (runs/partition_budgets.rst, section 5). The block has no metal fill, and Metal2 to TopMetal1 are below the kit's minimum density (runs/density.rst). doc/design_review.rst lists the review findings and what covers them, and doc/release.rst the release's views and open items.

## Use

The project needs the installed tools listed in tools/README.rst and the sign-off command `signoff`, which judges every level (`signoff help`).

| Command | Result |
|---|---|
| `make ci` | the test command: model self-test and vectors, lock, design, testbench, coverage and mutants of both levels, the partition through global placement, its equivalence with the RTL, the floorplan checks and the early sign-off of both levels |
| `make model` | regenerates the testbench's vectors in tests/cases/ |
| `make sic_stage-finish`, `make monowai_sic-finish` | a level from RTL to GDS in build/ (synthesis, floorplan, grid, scan, placement, clock tree, routing) |
| `make signoff` | both levels to GDS with their hand-off views, the sign-off command on each, then every project check and its negative cases; fails unless every level gives SIGNOFF PASS (run 32, from a clean checkout) |
| `make check-flat-timing`, `check-clocks`, `check-utilization`, `check-floorplan`, `check-pll`, `check-scan-shift`, `check-four-state`, `check-density` | one project check on the routed levels in build/ |
| `make check-mutants-standin`, `check-mutants-standin-sram` | the stand-in proofs of the top's undecided mutant survivors |
| `make handoff` | the block's views for chip integration in build/handoff/ (doc/integration.rst) |
| `signoff run signoff/LEVEL.toml` | the sign-off of a level |

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification (interface.rst), plan, constraints, integration notes, design review |
| rtl/ | SystemVerilog of the partition (stage/), the top (top/), wrappers (common/) and the PLL model (models/) |
| tb/, tests/ | testbench, model vectors (tests/cases/, generated by model/gen_cases.py) and the partition's unit harness |
| model/ | the bit-exact reference model |
| constraints/, views/ | SDC by level and mode; the PLL's LEF and Liberty |
| flow/, tools/ | layout scripts and settings; the tool include and synthesis script |
| handoff/ | scripts of the hand-off views, and the views the repository holds (handoff/views, refreshed by `make handoff-commit`) |
| checks/ | the project's own checks: flat timing, clocks, utilization, PLL, scan shift, four-state simulation, metal density, hold cells by class, mutant stand-ins |
| signoff/, designs/, design.json | sign-off configuration, the specification's limits and pending items |
| runs/ | run table and run records |
