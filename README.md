# monowai-sic

monowai-sic is a four-stage successive interference canceller for the reverse link of a cdma2000 1x base station, in IHP SG13G2 at 117.9648 MHz (96 core cycles per chip). Samples from four antennas enter at the west end; each of four identical hardened stage partitions (`sic_stage`, four SRAMs each) despreads its group of users with four complex multipliers, decides their symbols, regenerates their signal through a 3-tap half-chip pulse and subtracts it, and passes the residual east. The top (`monowai_sic`) holds the PLL black box, the clock and reset logic, the crossings to the two modem clocks, an AXI4-Lite register file, two rise-over-thermal meters and the spines.

![Routed top level: the PLL at the west edge, four partitions in a row](doc/images/monowai_sic_final.png)

This is release 1.3 of the block. It adds metal fill and spare cells to both levels, with the RTL unchanged since commit 4337c3b. Its layouts and hand-off views were built from commit ec5f3da in a clean checkout (run 46, `make signoff` with `--record`); later commits change only checks that read the layouts, records and documents. The picture shows the routed top level of that build. The partition is signed off (SIGNOFF PASS, runs 43 and 46). The top passes every check of the sign-off but the mutant bar, which stands open on a 'tool:' row (see Status), so **the top, and with it the design, is not signed off**. The table gives every target of the specification with its figure on the layouts of commit ec5f3da, the run or check that measured it and the commit of that run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 8.477 ns at slow 1.08 V, 125 C, with OCV and 0.25 ns setup uncertainty (150 ps of PLL jitter) | setup slack +1.226 ns (partition), +0.297 ns (top); the flow's worst setup and hold within 1.1 ps of the sign-off's | sign-off slack, runs 43 (9510288) and 46 (ec5f3da) |
| Hold | 0.05 ns uncertainty, every mode, slow and fast | +0.092 ns (partition), +0.054 ns (top) | sign-off slack, runs 43 and 46 |
| Input delays | samples 10.2 ns and estimates 12.7 ns on the modem clock, AXI 8.5 ns | worst setup slack at slow: samples +10.676, estimates +9.053, AXI inputs +3.922 ns; hold at fast +0.206, +0.187, +0.436 ns | make check-flat-timing on the hand-off views, ffd82ee |
| Output delays | residual and soft symbols 11.4 ns and estimate ready 12.7 ns on the modem clock, AXI 7.6 ns | worst setup slack at slow: residual +12.552, soft symbols +11.667, estimate ready +10.743, AXI outputs +7.932 ns; hold at fast +0.163, +0.380, +0.328, +0.133 ns | make check-flat-timing on the hand-off views, ffd82ee |
| Flat timing | budgets per partition, flat timing with extracted parasitics across both levels in every mode | within 4.0 ps of the sign-off in every mode, corner and check, on the hand-off netlist, SPEF and SDCs | make check-flat-signoff, run 46 |
| Throughput | 96 core cycles per chip, residual delayed by exactly 192 chips | 96 cycles per chip; 192 chips at every stage | sign-off bench, runs 43 and 46 |
| Estimate slot | an estimate word reaches the farthest partition's SRAMs within 5 cycles | within its slot at every stage | make check-bench-slots, run 46 |
| Partition size | 17,000 cells estimated, at most 34,000 | 27,783 logic cells, buffers, ties and spares aside | sign-off size, run 43 |
| Top size | 13,000 cells estimated, at most 26,000 | 13,714 logic cells, buffers, ties and spares aside | sign-off size, run 46 |
| Partition utilization | 52% | 50.7% of the core less the macros, routed, spares aside (51.4% with them) | make check-utilization on the layout of ec5f3da, ffd82ee |
| Outline | 4:1, channels at most 25 um | 5688.48 x 1428.84 um (3.98:1), channels 24.96 um | doc/plan.rst 2.2, sign-off goals, run 46 |
| Core clock insertion, skew | 5.1 ns from the PLL pin, 0.8 ns | 4.477 ns, 0.719 ns over all core registers and SRAMs of both levels | make check-clocks, run 46 |
| clk_axi_out | the AXI clock at the boundary, within 0.34 ns of the AXI port registers | 0.231 ns (slow), 0.100 ns (fast) | make check-clocks, run 46 |
| Routing layers | signals on Metal1 to Metal5; grid Metal5 and TopMetal1 in the partition, TopMetal1 and TopMetal2 at the top | 0 router violations; DRC and LVS pass at both levels | sign-off routing, drc, lvs, runs 43 and 46 |
| Static IR drop | core 3% (2% partition, 1% top) | 0.046% partition; 0.539% VDD, 0.510% VSS top | sign-off ir, runs 43 and 45 (9510288) |
| PLL supply | 2% at 4 mA, reaching only the PLL's own pins | 0.028% on VDDPLL and VSSPLL; no shape touches them but their own straps and pins | make check-pll, run 46 |
| PLL keep-out | 20 um free of cells, core nets and grid | no cell, core net, grid or fill shape in it; only the PLL's four signal nets leave through its east corridor | make check-pll, run 46; the fill stage's own check |
| PLL output load | at most 40 fF | 5.0 fF at slow (2.6 fF of the clock mux's pin, 2.4 fF of wire) | the timer's report_net on the flow's slow parasitics at ec5f3da; sign-off electrical against the PLL view's 40 fF limit, run 46 |
| Metal density | the kit's density rules, in the block, since the chip's fill cannot enter it | every rule met over the die and in every window; least margin Activ 36.8% and Metal3 38.5% over the die (minimum 35%), Metal3 31.6% in its lowest window (minimum 25%) | sign-off drc with the density deck, runs 44 (9510288) and 46; make report-density |
| Spare cells | a few percent of the logic cells, on a grid, none in the PLL keep-out | 378 in the partition (1.4%), 288 in the top (2.1%), with 105 and 80 tie cells | make spares-table, doc/integration.rst section 11 |
| Coverage | 90% lines and branches | 100% / 97.9% (partition), 99.8% / 98.5% (top) | sign-off coverage, runs 43 and 46 |
| Mutants | 26 of 30 and 14 of 20 control | 27 of 30 and 19 of 20 (partition); **24 of 30** and 18 of 20 (top) | sign-off mutants, runs 43 and 46 |

## Status

Closed: the specification and its review record, the reference model, the RTL of both levels (frozen at commit 4337c3b), the testbench, constraints by mode, synthesis, scan, placement with spare cells, clock trees, routing, repair on the routed layout, metal fill, GDS of both levels, the hand-off views (`make handoff`) and the project's own checks. The strict copy of the kit's antenna deck found no marker on the hand-off GDS. The partition passed the whole sign-off with `--record` (run 43), again in the clean checkout (run 46), and with `--release` there (run 47). The top passed every one of its 30 other checks in its whole run in that checkout (run 46), DRC with the kit's density deck, LVS, antenna, drop, electrical, gate-level simulation and the levels check included. Both levels meet the aims of +0.10 ns setup and +0.03 ns hold in every mode and corner.

Since release 1.2 each level carries metal fill to the kit's density rules and spare cells (runs/fill_and_spares.rst). The top's sign-off now runs the kit's density deck on the merged block, which reads the partitions' fill in their own cells, and every density rule is met. The extraction of the flow and of the sign-off reads no fill, so the routed repair also times corners with the fill as ground wires, a pessimistic bound, and `make check-fill-bound` shows every slack of both levels positive with it. The top's core reset now reaches the partitions through a buffer of its own, since with spares in the channels the shared reset tree had missed setup by 1.26 ns.

Open:
- The top's mutant bar: 24 of 30 caught, 26 needed. Five survivors (2, 4, 6, 17, 22) are left undecided by the sign-off's own proofs at their CPU limits, which patience does not raise; they change no port of the top. The project's stand-in proofs (`make check-mutants-standin`, `make check-mutants-standin-sram`) prove each equal to the RTL at the ports of its module or part, and their negative cases fail as they must. They stand in for the check in a 'tool:' row of signoff/pending. Survivor 26 inverts clk_ref at the PLL and stays a miss, since the specification fixes clk_axi_out to clk_ref only to within one core period (runs/mutants.rst).
- `make signoff` from a clean checkout of ec5f3da (run 46) gave SIGNOFF PASS on the partition, with the figures of run 43, and SIGNOFF OPEN on the top's mutant row alone. Every project check passed but the scan shift check, which counted the partition's spare flip-flops as flops left out of the chains, and its negative target, whose first case stopped on that count and not on the fault it plants; the check was fixed at b7d73a2, and both then passed in the same checkout. The target fails because the top is not SIGNOFF PASS. `signoff run --release` in that checkout: the partition gave SIGNOFF PASS, 31 checks passed (run 47, 22 minutes), and the top SIGNOFF FAIL on its mutant row alone, 31 checks passed, with the figures of run 46 (run 48, 38 minutes); at both levels the kit's extra DRC rules are left out, as at every release of over 10,000 cells.
- The extraction reads no fill, so the hand-off SPEF leaves it out. Floating fill was not modelled, only its grounded bound, and the partition's timing views, on which the top's bound rests, are written without fill.

Weaknesses: the core skew over both levels grew from 0.518 to 0.719 ns against its limit of 0.8 ns, between the top's latest registers and the partitions' SRAMs (make check-clocks). Metal2 of the partition lies 0.6 points above the kit's 35% minimum, so a partition with more routing on Metal2 may need smaller fill shapes. The top carries 692 hold cells against 476 in release 1.2, since its repair now also holds the fill bound, on which fill loads the core tree's long wires more than the delay cells that balance the scan clocks; the partition carries 385 against 510. On port paths whose budget counts from a reference register the flow's timer reads slack up to 0.16 ns short of the sign-off (setup at typ and fast, and the top's shift hold at slow and typ), so its own figures there are pessimistic (runs/fill_and_spares.rst, section 6, and runs/partition_budgets.rst, section 5). doc/design_review.rst lists the review findings and what covers them, and doc/release.rst the release's views and open items.

## Use

The project needs the installed tools listed in tools/README.rst and the sign-off command `signoff`, which judges every level (`signoff help`).

| Command | Result |
|---|---|
| `make ci` | the test command: model self-test and vectors, lock, design, testbench, coverage and mutants of both levels, the partition through global placement, its equivalence with the RTL, the floorplan checks and the early sign-off of both levels |
| `make model` | regenerates the testbench's vectors in tests/cases/ |
| `make sic_stage-finish`, `make monowai_sic-finish` | a level from RTL to GDS in build/ (synthesis, floorplan, grid, spares, scan, placement, clock tree, routing, repair, fill) |
| `make signoff` | both levels to GDS with their hand-off views, the sign-off command on each, then every project check and its negative cases; fails unless every level gives SIGNOFF PASS (run 46, from a clean checkout of ec5f3da) |
| `make check-flat-timing`, `check-clocks`, `check-utilization`, `check-floorplan`, `check-pll`, `check-scan-shift`, `check-four-state`, `check-fill-bound` | one project check on the routed levels in build/; `make report-density` gives the density figures |
| `make spares-near`, `make spares-table` | the free spare cells of a type nearest a point or an instance, and the spares by type and region (doc/integration.rst, section 11) |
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
| checks/ | the project's own checks: flat timing, clocks, utilization, PLL, scan shift, four-state simulation, fill bound, density figures, hold cells by class, mutant stand-ins |
| signoff/, designs/, design.json | sign-off configuration, the specification's limits and pending items |
| runs/ | run table and run records |
