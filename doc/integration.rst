=========================
Integration notes
=========================

1 Hand-off
==========

monowai-sic is delivered as a hard block for the channel-card modem, which
carries one block per carrier. ``make handoff`` builds the views below from a
clean checkout into build/handoff/.

=======================  ===========================================================
View                     Content
=======================  ===========================================================
monowai_sic.gds          merged layout, partitions and SRAMs included, PLL as an
                         empty cell of its outline
monowai_sic.lef          abstract with pins, supply pins and obstructions
monowai_sic_*.lib        timing views at slow, typical and fast, each written with
                         only its own corner loaded
monowai_sic.v            netlist of both levels (the partition's module first)
monowai_sic.spef         parasitics of the top, extracted with the kit's nominal rules
sic_stage.spef           parasitics of the partition, the same way
monowai_sic_func.sdc     constraints by mode
monowai_sic_shift.sdc
sic_pll.lef, sic_pll_*   the PLL's abstract, Liberty and behavioural model
constraints.rst          the constraints and port budgets, with their reasons
integration.rst          these notes
MD5SUMS                  checksums of the files above
=======================  ===========================================================

The constraints take the port budgets that count from the mean register
arrival from the sign-off tool's SDC helper (``/opt/signoff/sdc.tcl``), which
an integration flow without it must replace by fixed delays.

2 Placement in the chip
=======================

The block lies between the searcher on its north side and the channel
decoder on its south side. The sample, AXI, reset, test and reference pins
are on the west edge, the estimate port and clk_mdmn at the west end of the
north edge, the residual port on the east edge and the soft symbols and
clk_mdms at the east end of the south edge.

The core supplies VDD and VSS have pins at all four edges: the ends of the
TopMetal1 straps at the north and south edges and of the TopMetal2 straps at
the east and west edges. The chip's ring must join at least the TopMetal2
pins at the east and west edges, which sign-off's static drop assumes.
VDDPLL and VSSPLL enter on TopMetal1 at the west edge, next to the PLL, and
must be joined to the analog supply only. Within 20 um of the PLL the block
holds no cell and no wiring but the PLL's own supply straps and the four nets
to its signal pins, which leave through a 2 um corridor on its east side. The
PLL stands 20.16 um from the west edge, so the zone ends inside the die, and
the chip's own cells and wiring must stay outside the die there.

3 Clocks and resets
===================

clk_ref must be running before rst_pll_n is released. The core and AXI
domains leave reset by themselves once the PLL reports lock. The host times
the AXI port from clk_axi_out, which the block drives. The modem clocks are
taken as asynchronous to the core and to each other.

Each reset may be applied alone. The minimum lengths and the effect of each
are listed in the interface specification, section 2.3.
