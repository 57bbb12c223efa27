# monowai-sic

monowai-sic is a four-stage successive interference canceller for the reverse link of a cdma2000 1x base station, in IHP SG13G2 at 117.9648 MHz (96 core cycles per chip). Samples from four antennas enter at the west end; each of four identical hardened stage partitions (`sic_stage`, four SRAMs each) despreads its group of users with four complex multipliers, decides their symbols, regenerates their signal through a 3-tap half-chip pulse and subtracts it, and passes the residual east. The top (`monowai_sic`) holds the PLL black box, the clock and reset logic, the crossings to the two modem clocks, an AXI4-Lite register file, two rise-over-thermal meters and the spines.

![Routed top level: the PLL at the west edge, four partitions in a row](doc/images/monowai_sic_final.png)

This is release 1.4 of the block, metal revision 02. It adds the NEW flag to bit 30 of ROT_PRE and ROT_POST and reads ID as 0x53494302 (specification, section 9), as a metal-only ECO of release 1.3's routed top on the top's own spare cells: 27 spares are wired in, no cell is added, moved or removed, and only Metal1, Via1, Metal2, Via2 and Metal3 differ from release 1.3. The partition and every base layer are those of release 1.3, whose RTL, testbench, model and scripts stand unchanged; the change lives as patches in eco/ and a flow stage on release 1.3's database (doc/plan.rst, section 10; runs/metal_eco.rst). Its layouts and hand-off views were built by `make signoff` with `--record` in a clean checkout of commit 09d6faf with an empty build folder (run 57), byte for byte as in the earlier clean run at cedb0b4 (run 56) but for the SPEF date lines; later commits add a project check of the timing views (`make check-view-corners`) and a report of clock latency by session corners (`make corner-latency`), and change only records and documents. The picture shows the routed top of release 1.4 (`make eco-picture`); the change lies in a few wires of the west column, drawn apart in doc/images/monowai_sic_eco_change.png. The partition is signed off (SIGNOFF PASS). The changed top passes every check of the sign-off but the mutant bar, which stands open on the same 'tool:' row as the frozen top's (see Status), so **the top, and with it the design, is not signed off**. The table gives every target of the specification with its figure on the layouts of release 1.4, the run or check that measured it and the commit of that run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 8.477 ns at slow 1.08 V, 125 C, with OCV and 0.25 ns setup uncertainty (150 ps of PLL jitter) | setup slack +1.226 ns (partition), +0.297 ns (top); the flow's worst setup and hold within 1 ps of the sign-off's | sign-off slack, run 57 (09d6faf) |
| Hold | 0.05 ns uncertainty, every mode, slow and fast | +0.092 ns (partition), +0.054 ns (top) | sign-off slack, run 57 |
| Input delays | samples 10.2 ns and estimates 12.7 ns on the modem clock, AXI 8.5 ns | worst setup slack at slow: samples +10.676, estimates +9.053, AXI inputs +3.850 ns; hold at fast +0.206, +0.187, +0.408 ns | make check-flat-timing on release 1.4's hand-off views, run 57 |
| Output delays | residual and soft symbols 11.4 ns and estimate ready 12.7 ns on the modem clock, AXI 7.6 ns | worst setup slack at slow: residual +12.552, soft symbols +11.667, estimate ready +10.743, AXI outputs +7.890 ns; hold at fast +0.163, +0.380, +0.328, +0.134 ns | make check-flat-timing, run 57 |
| Flat timing | budgets per partition, flat timing with extracted parasitics across both levels in every mode | within 4.0 ps of the sign-off in every mode, corner and check, on the hand-off netlist, SPEF and SDCs | make check-flat-signoff (make eco-checks), run 57 |
| Throughput | 96 core cycles per chip, residual delayed by exactly 192 chips | 96 cycles per chip; 192 chips at every stage | sign-off bench, run 57 |
| Estimate slot | an estimate word reaches the farthest partition's SRAMs within 5 cycles | within its slot at every stage | make check-bench-slots, run 57 |
| Partition size | 17,000 cells estimated, at most 34,000 | 27,783 logic cells, buffers, ties and spares aside | sign-off size, run 57 |
| Top size | 13,000 cells estimated, at most 26,000 | 13,728 logic cells in the resynthesized revision 02, buffers, ties and spares aside | sign-off size, run 57 |
| Partition utilization | 52% | 50.7% of the core less the macros, routed, spares aside (51.4% with them) | make check-utilization, run 57 |
| Outline | 4:1, channels at most 25 um | 5688.48 x 1428.84 um (3.98:1), channels 24.96 um | doc/plan.rst 2.2, sign-off goals, run 57 |
| Core clock insertion, skew | 5.1 ns from the PLL pin, 0.8 ns | 4.478 ns, 0.719 ns over all core registers and SRAMs of both levels, the six new sinks included | make check-clocks (make eco-checks), run 57 |
| clk_axi_out | the AXI clock at the boundary, within 0.34 ns of the AXI port registers | 0.231 ns (slow), 0.100 ns (fast) | make check-clocks, run 57 |
| Routing layers | signals on Metal1 to Metal5; grid Metal5 and TopMetal1 in the partition, TopMetal1 and TopMetal2 at the top | 0 router violations; DRC and LVS pass at both levels | sign-off routing, drc, lvs, run 57 |
| Static IR drop | core 3% (2% partition, 1% top) | 0.046% partition; 0.539% top (167.0 mW) | sign-off ir, run 57 |
| PLL supply | 2% at 4 mA, reaching only the PLL's own pins | 0.028% on VDDPLL and VSSPLL; no shape touches them but their own straps and pins | make check-pll (make eco-checks), run 57 |
| PLL keep-out | 20 um free of cells, core nets and grid | no cell, core net, grid or fill shape in it; only the PLL's four signal nets leave through its east corridor | make check-pll, run 57 |
| PLL output load | at most 40 fF | 5.0 fF at slow (2.6 fF of the clock mux's pin, 2.4 fF of wire); the change leaves every layer from Via3 up and the clock tree as they are | the timer's report_net at ec5f3da; sign-off electrical against the PLL view's 40 fF limit, run 57 |
| Metal density | the kit's density rules, in the block, since the chip's fill cannot enter it | every rule met over the die and in every window; least margin Activ 36.8% and Metal3 38.5% over the die (minimum 35%), Metal3 31.6% in its lowest window (minimum 25%) | sign-off drc with the density deck, runs 53 (5f267e0), 56 and 57; make report-density |
| Spare cells | a few percent of the logic cells, on a grid, none in the PLL keep-out | 378 in the partition (1.4%), 288 in the top (2.1%), of which 27 are used by revision 02 and 261 free | make eco-spares-table, doc/integration.rst sections 11 and 12 |
| Metal revision 02 | NEW in ROT_PRE and ROT_POST bit 30 and ID 0x53494302, as a metal-only ECO on spares | the patched testbench passes on the RTL, both netlists and four-state, and fails on release 1.3 on the bit and on ID; no cell added, removed, moved or resized; 59 nets rerouted (goal 59); Metal1, Via1, Metal2, Via2 and Metal3 changed, every other layer equal | sign-off bench, gatesim, frozen and goals, run 57; make eco-bench-negative, eco-mask-diff |
| Coverage | 90% lines and branches | 100% / 97.9% (partition), 99.8% / 98.6% (top, revision 02) | sign-off coverage, runs 55 (152839d), 56 and 57 |
| Mutants | 26 of 30 and 14 of 20 control | 27 of 30 and 19 of 20 (partition); **25 of 30** and 18 of 20 at both tops, release 1.3's and revision 02 (24 of 30 at release 1.3's top in runs up to 56, where the check left one more survivor undecided) | sign-off mutants, run 57 |

## Status

Closed: the specification with its section 9 on metal revision 02 and the review record (findings E1 to E5), the reference model, the RTL of both levels (frozen at commit 4337c3b, with revision 02 as eco/rtl.patch), the testbench and its revision 02 patch, constraints by mode, synthesis, scan, placement with spare cells, clock trees, routing, repair on the routed layout, metal fill, the metal ECO on spares, GDS of both levels, the hand-off views of release 1.3 (`make handoff`) and 1.4 (`make eco-handoff`), and the project's own checks. `make` still rebuilds release 1.3 to the checksums of its MANIFEST (run 49). One `make signoff` with `--record` in a clean checkout of 09d6faf (run 57, 1 h 43 min) built release 1.3 and the ECO and gave all three verdicts: SIGNOFF PASS on the partition, and SIGNOFF OPEN on the frozen top and the changed top on their mutant rows alone; the changed top passed every one of its 31 other checks, [frozen] and the goals of no cell added, removed, moved or resized and at most 59 rerouted nets included, and every project check and negative case passed. In the same checkout `signoff run --release` gave SIGNOFF PASS on the partition (run 58) and SIGNOFF FAIL on the changed top on its mutant row alone (run 59), since a release admits no open item. Both levels meet the aims of +0.10 ns setup and +0.03 ns hold in every mode and corner.

Release 1.4 is made as it would be after tape-out (runs/metal_eco.rst). The change is mapped at its smallest point onto 27 spares of the two west clusters beside the register file, with taps on existing terms of the register file proved over their sources before the stage runs. The changed nets are routed with every other net held as fixed shapes, and their wiring goes into release 1.3's database; two notches of one net are patched, and fill on Metal1 to Metal3 is drawn again around the change. The stage compares the result with release 1.3's DEF, and `make eco-mask-diff` XORs the two GDS files: only Metal1, Via1, Metal2, Via2 and Metal3 differ. The post-cancellation meter's last stages lie in the west column, so no wire runs from the east end, which is 620 um from the nearest spare.

Open:
- The top's mutant bar: 25 of 30 caught at both tops in run 57 (24 of 30 at release 1.3's top in earlier runs), 26 needed. Five survivors (2, 4, 6, 17, 22) in the partition and the SRAM wrappers are left undecided by the sign-off's own proofs at their CPU limits, which patience does not raise; they change no port of the top, and a new run of the check gave the same (run 52); in the whole runs 56 and 57 the check proved survivor 4 equivalent and left the other four, at both tops in run 57. The project's stand-in proofs (`make check-mutants-standin`, `make check-mutants-standin-sram`) prove each equal to the RTL at the ports of its module or part, and their negative cases fail as they must. They stand in for the check in a 'tool:' row of signoff/pending for each configuration. Survivor 26 inverts clk_ref at the PLL and stays a miss, since the specification fixes clk_axi_out to clk_ref only to within one core period (runs/mutants.rst).
- `make signoff` fails, as it must, because the tops are not SIGNOFF PASS, and `signoff run --release` fails on the changed top (run 59) for the same mutant row.
- The extraction reads no fill, so the hand-off SPEF leaves it out. Floating fill was not modelled, only its grounded bound, and the partition's timing views, on which the top's bound rests, are written without fill.

Weaknesses: the top's clock slew at registers rose from 72 to 103 ps at the typical corner (limit 150 ps), on the new flip-flops up to 157 um from their leaf buffers. The top's spare grid reaches the east end only over about 620 um, and 56% of the top's logic cells lie more than 150 um from a cluster (doc/plan.rst, section 8); a change there needs Metal5 or a spine cluster's buffer, and the next change of base layers should add clusters. The core skew over both levels is 0.719 ns against its limit of 0.8 ns. Metal2 of the partition lies 0.6 points above the kit's 35% minimum. The top carries 692 hold cells, against 476 in release 1.2, since its repair also holds the fill bound. On port paths whose budget counts from a reference register the flow's timer reads slack up to 0.16 ns short of the sign-off, so its own figures there are pessimistic. The revision 02 bench places its reads around each meter's latch from its own word times, with bounds of 1.5 to 4.5 chips that the specification does not state, and the phase of each latch is not visible at the ports. doc/design_review.rst lists the review findings and what covers them, and doc/release.rst the release's views and open items.

## Use

The project needs the installed tools listed in tools/README.rst and the sign-off command `signoff`, which judges every level (`signoff help`).

| Command | Result |
|---|---|
| `make ci` | the test command (793 s at 8c93f5f): model self-test and vectors of both releases, lock, design, testbench, coverage and mutants of the partition, the frozen top and the changed top side by side, the partition through global placement, its equivalence with the RTL, the floorplan checks and the early sign-off of both levels |
| `make model` | regenerates the testbench's vectors in tests/cases/ |
| `make sic_stage-finish`, `make monowai_sic-finish` | a level of release 1.3 from RTL to GDS in build/ (synthesis, floorplan, grid, spares, scan, placement, clock tree, routing, repair, fill) |
| `make eco-sources`, `eco-synth`, `eco-layout`, `eco-finish` | revision 02: the patched sources in build/eco/src, their synthesis as the equivalence reference, the metal ECO on release 1.3's top, and its GDS, parasitics, timing and views in build/monowai_sic_eco |
| `make eco-bench`, `eco-model`, `eco-four-state` | the revision 02 testbench on the patched RTL, its model and cases, and its four-state run on the changed netlist; `eco-bench-negative` and `eco-bench-netlist-negative` show it failing on release 1.3 |
| `make eco-checks` | the project's checks on the changed top, with the GDS comparison (`eco-mask-diff`) and the fill bound |
| `make eco-spares-table`, `eco-spare-map`, `eco-hop-budget`, `eco-spare-reach` | spares free and used by region, the changed modules mapped whole onto the spare masters, slew estimates of the change's hops, and the spare grid's reach |
| `make signoff` | both levels to GDS with their hand-off views, the metal ECO, the sign-off command on the partition, the frozen top and the changed top, then every project check and its negative cases; fails unless every level gives SIGNOFF PASS (run 57, from a clean checkout of 09d6faf, 1 h 43 min) |
| `make check-flat-timing`, `check-clocks`, `check-utilization`, `check-floorplan`, `check-pll`, `check-scan-shift`, `check-four-state`, `check-fill-bound`, `check-view-corners` | one project check on the routed levels of release 1.3 in build/ (the last on the hand-off timing views of both releases); `make report-density` gives the density figures |
| `make LEVEL=... corner-latency` | clock arrivals and hold by group at the fast corner of a routed level, read with slow and fast loaded and with fast alone (runs/metal_eco.rst, section 7) |
| `make spares-near`, `make spares-table` | the free spare cells of a type nearest a point or an instance, and the spares by type and region (doc/integration.rst, section 11) |
| `make check-mutants-standin`, `check-mutants-standin-sram` | the stand-in proofs of the top's undecided mutant survivors |
| `make handoff`, `make eco-handoff` | the block's views for chip integration in build/handoff/ (release 1.3) and build/handoff_eco/ (release 1.4) (doc/integration.rst) |
| `signoff run signoff/LEVEL.toml` | the sign-off of a level: sic_stage, monowai_sic (release 1.3) or monowai_sic_eco (release 1.4) |

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification (interface.rst), plan, constraints, integration notes, design review |
| rtl/ | SystemVerilog of the partition (stage/), the top (top/), wrappers (common/) and the PLL model (models/) |
| tb/, tests/ | testbench, model vectors (tests/cases/, generated by model/gen_cases.py; tests/cases/revision02 by the patched generator) and the partition's unit harness |
| model/ | the bit-exact reference model |
| constraints/, views/ | SDC by level and mode; the PLL's LEF and Liberty |
| flow/, tools/ | layout scripts and settings; the tool include and synthesis script |
| eco/ | metal revision 02: patches of the RTL, testbench, model and four-state bench, its design description and make rules |
| handoff/ | scripts of the hand-off views, and the views the repository holds (handoff/views for release 1.3, refreshed by `make handoff-commit`; handoff/revision02 for release 1.4, by `make eco-handoff-commit`) |
| checks/ | the project's own checks: flat timing, clocks, utilization, PLL, scan shift, four-state simulation, fill bound, density figures, hold cells by class, mutant stand-ins, timing views against their corners |
| signoff/, designs/, design.json | sign-off configuration, the specification's limits and pending items |
| runs/ | run table and run records |
