# monowai-sic

monowai-sic is a four-stage successive interference canceller for the reverse link of a cdma2000 1x base station, in IHP SG13G2 at 117.9648 MHz (96 core cycles per chip). Samples from four antennas enter at the west end; each of four identical hardened stage partitions (`sic_stage`, four SRAMs each) despreads its group of users with four complex multipliers, decides their symbols, regenerates their signal through a 3-tap half-chip pulse and subtracts it, and passes the residual east. The top (`monowai_sic`) holds the PLL black box, the clock and reset logic, the crossings to the two modem clocks, an AXI4-Lite register file, two rise-over-thermal meters and the spines.

![Routed top level: the PLL at the west edge, four partitions in a row](doc/images/monowai_sic_final.png)

The picture shows the routed top level of runs 8 and 9. The figures below come from the runs named in the last column: the whole sign-off runs 8 and 9 at commit 0f9894d, and run 12 on the layouts of commit d191518 (the flow with extraction at the sign-off's RC corners and repair on the routed layout), which were checked with the sign-off's slack, electrical and clock checks only. At commit 0f9894d the partition was signed off and the top passed every check but the mutant bar. The partition's d191518 layout then passed the whole sign-off (run 19, SIGNOFF PASS). **The top's whole sign-off was not run on it, so the design is not signed off.**

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.477 ns at slow 1.08 V, 125 C, 5% OCV, 0.25 ns setup uncertainty | setup slack +0.481 ns (partition), +0.097 ns (top); flow within 2 ps of sign-off in every mode and corner | sign-off slack check, run 12 (d191518) |
| Hold | 0.05 ns uncertainty, every mode, slow and fast | +0.101 ns (partition), +0.149 ns (top) | sign-off slack check, run 12 (d191518) |
| Throughput | at most 96 core cycles per chip | 96 | testbench run test=workload |
| Partition size | at most 34,000 cells (twice the first estimate of 17,000) | 27,783 logic cells at USERS = 6, by unit in doc/plan.rst, section 7 | sign-off size, run 8 |
| Top size | about 13,000 cells, at most 26,000 | 13,726 logic cells (23,490 placed with tree, hold and port buffers) | sign-off size, run 9 |
| Partition utilization | 52% | 51.76% (routed) | make check-utilization, run 10 |
| Outline | 4:1, channels at most 25 um | 5688.48 x 1428.84 um (3.98:1), channels 24.96 um | doc/plan.rst 2.2 |
| Core clock insertion, skew | 5.1 ns from the PLL pin, 0.8 ns | 4.894 ns, 0.511 ns over all core registers of both levels | make check-clocks, run 10 |
| clk_axi_out | within 0.34 ns of the AXI port registers | 0.171 ns (slow), 0.071 ns (fast) | make check-clocks, run 10 |
| Static IR drop | 2% partition, 1% top | 0.04% partition; 0.54% VDD, 0.51% VSS top | sign-off ir, runs 8 and 9 |
| PLL supply | 2% at 4 mA, reaches only the PLL | 0.028%; VDDPLL and VSSPLL only on the PLL's pins | make check-pll, run 10 |
| PLL keep-out | 20 um, no cell, core net or grid | none inside | make check-pll, run 10 |
| Routing | signals Metal1 to Metal5 | 0 router violations, DRC and LVS pass at both levels | sign-off, runs 8 and 9 |
| Scan | every chain shifts | 4 chains of the partition, 8 of the top, all pass | make check-scan-shift, run 10 |
| Four-state | no control output unknown after reset | 0 of 11 after each of 6 reset sequences | make check-four-state, run 10 |
| Coverage, mutants | 90% lines and branches; the sign-off's bars | 99.8% / 98.5% (top), 100% / 97.9% (partition); mutants 27 of 30 (partition), **23 of 30 (top, 26 needed)** | sign-off, runs 8 and 9 |

## Status

Closed: the specification and its review record, the reference model, the RTL of both levels, the testbench, constraints by mode, synthesis, scan, placement, clock trees, routing, repair on the routed layout and GDS of both levels, the hand-off views (`make handoff`, run 13) and the project's own checks. The RTL is frozen at commit 4337c3b (doc/interface.rst, section 1), with the outline derived in doc/plan.rst, section 2.2, and now bound as a goal on die area in both limit files. The last whole sign-off runs (8 and 9, commit 0f9894d) gave SIGNOFF PASS for the partition and SIGNOFF OPEN for the top, open only on mutants. Since then the flow extracts at the sign-off's RC corners and repairs on the routed layout (run 12): the partition's fast hold went from +0.021 to +0.101 ns and the top's setup from +0.026 to +0.097 ns, within 2 ps of the sign-off's own slack check, which passed with the electrical and clock checks at both levels.

Open:
- The partition's layout of d191518 passed the whole sign-off with `--record` (run 19: setup +0.481 ns, hold +0.101 ns, drop 0.041%, DRC and LVS clean). The top's whole sign-off, and `make signoff` from a clean checkout, were not run on the layouts of d191518 or later, so the top's DRC, LVS, antenna, drop and gate-level simulation at the current commit are unread.
- The top's mutant bar, 23 of 30 caught against 26 (signoff/pending, runs/mutants.rst). With patience 10 the check's proofs kept their 20 s and 45 s CPU limits. The stand-in proofs of the survivors (checks/mutant_standin.py) are not all decided.
- The partition floorplan change that removes the 54 tracks of global-route overflow (run 14, commit 6e7feb5) came after the checked layouts and has been run through routing only.
- The second clock trunk trial (run 15) beat the tool's tree on insertion and skew but left setup at 0.000 ns, so the core tree stays the tree builder's.
- `signoff run --release` was not run on either level.
- `make signoff` was changed at commit 6bdbf5b (hand-off views first, flat timing on them against the sign-off, the density and slot checks) and has not been run since.

Weaknesses: the top's setup (+0.097 ns) is 3 ps short of the +0.10 ns aim. The top carries 1,779 hold cells (2,127 at run 9), most of them bought at the tree stage's 0.15 ns margin and met without them once routed (runs/hold_cells.rst); a margin of 0.05 ns gave 1,287 in a trial that no sign-off read. Metal density is reported, not filled (runs/density.rst). doc/design_review.rst lists the review findings and what covers them.

## Use

The project needs the installed tools listed in tools/README.rst and the sign-off command `signoff`, which judges every level (`signoff help`).

| Command | Result |
|---|---|
| `make ci` | the test command: model self-test and vectors, lock, design, testbench, coverage and mutants of both levels, the partition through global placement, its equivalence with the RTL, the floorplan checks and the early sign-off of both levels |
| `make model` | regenerates the testbench's vectors in tests/cases/ |
| `make sic_stage-finish`, `make monowai_sic-finish` | a level from RTL to GDS in build/ (synthesis, floorplan, grid, scan, placement, clock tree, routing) |
| `make signoff` | both levels to GDS, the sign-off command on each, then every project check and its negative cases; fails unless every level gives SIGNOFF PASS (run 11: from a clean checkout, the partition PASS, the top OPEN on mutants, every check passed) |
| `make check-flat-timing`, `check-clocks`, `check-utilization`, `check-floorplan`, `check-pll`, `check-scan-shift`, `check-four-state` | one project check on the routed levels in build/ |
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
