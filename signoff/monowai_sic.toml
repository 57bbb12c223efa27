# ============================================================================
# monowai_sic.toml  Sign-off configuration of the top level
# ============================================================================

include = "signoff/monowai_sic.limits.toml"
design  = "design.json"

# The top holds the four partitions' RTL and its own, about five times the
# partition's.  At the default patience the mutant proofs and the RAM set-aside
# analysis stop undecided after about a minute here, where the partition's
# finish; proof effort grows faster than size, so every time-out is doubled
# again on top of the factor of five.
patience = 10

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

[files]
synth = "build/monowai_sic/synth.v"
def   = "build/monowai_sic/final.def"
gds   = "build/monowai_sic/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name  = "sic_pll"
lef   = "views/sic_pll.lef"
lib   = { slow = "views/sic_pll_slow.lib", typical = "views/sic_pll_typ.lib", fast = "views/sic_pll_fast.lib" }
model = ["rtl/models/sic_pll_model.sv"]

# The partition as it is handed over (make handoff)
[[macro]]
name = "sic_stage"
lef  = "build/handoff/lef/sic_stage.lef"
gds  = "build/handoff/gds/sic_stage.gds"
lib  = { slow = "build/handoff/lib/sic_stage_slow.lib", typical = "build/handoff/lib/sic_stage_typ.lib", fast = "build/handoff/lib/sic_stage_fast.lib" }

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's density rules are judged here, on the top merged with its four
# partitions, each of which carries its own fill (runs/fill_and_spares.rst).
[decks]
density = true

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/monowai_sic_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/monowai_sic_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_pll_n"]
reason = "test_mode holds every internal reset inactive in shift; rst_pll_n still reaches the PLL and clears the lock synchronizer, which shift does not use"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rst_pll_n"]
to     = ["u_pll"]
reason = "the PLL's own reset pin is a macro pin with recovery and removal checks against REF in its Liberty view, not a flip-flop"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_pll_n", "rst_core_n", "rst_axi_n", "rst_mdmn_n", "rst_mdms_n", "u_clock_reset.u_lock_sync.q"]
reason = "each reset port clears only the first flop of a synchronizer in the domain it resets; the modem sides also follow the synchronized PLL lock, and the core and AXI chains sample their first flop, so that their resets assert as they release, at a clock edge"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_clock_reset.u_south_mdms_reset_sync.stages[1]"]
reason = "the mdms side's synchronized reset passes a two-flop synchronizer on the core clock, so that rst_mdms_n alone flushes the core side of the residual and symbol FIFOs only at a core clock edge, while the core reads their flags"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["u_clock_reset.u_north_core_reset_sync.stages[1]"]
to     = ["u_estimate_fifo.memory", "u_sample_path.u_sample_fifo.memory"]
reason = "the core side's reset clears the words of the sample and estimate FIFOs; it asserts only while their clk_mdmn side is already in reset, and it is released at the third clk_core edge after the reset ports, well before the fourth clk_mdmn edge, at which that side can first write a word"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_path.u_sample_fifo.write_gray", "u_sample_path.u_sample_fifo.read_gray",
          "u_estimate_fifo.write_gray", "u_estimate_fifo.read_gray",
          "u_residual_egress.u_residual_fifo.write_gray", "u_residual_egress.u_residual_fifo.read_gray",
          "u_south_spine.u_symbol_fifo.write_gray", "u_south_spine.u_symbol_fifo.read_gray"]
reason = "Gray-coded pointers of the four crossing FIFOs"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_path.overflow_toggle"]
reason = "sample FIFO overflow as a toggle; clk_mdmn is slower than clk_core, so every level is seen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_pll"]
reason = "PLL lock flag from the reference side of the PLL"

[[crossing]]
scheme = "qualified"
from   = ["u_sample_path.u_sample_fifo.memory", "u_estimate_fifo.memory",
          "u_residual_egress.u_residual_fifo.memory", "u_south_spine.u_symbol_fifo.memory"]
reason = "FIFO words held in the write side and read only behind the synchronized write pointer"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "held by the tester for a whole mode and set by case analysis in each"

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches that the layout inserts where a scan chain passes between clock tree branches, transparent while the upstream clock is low"

[[inserted]]
hold   = { scan_en = 0, "u_stage*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are inserted after the floorplan; the RTL ties scan_out low, and the chains through the partitions rewire their scan inputs, which each partition ignores with scan_en low"

# ----------------------------------------------------------------------------
# Goals of release 2.0
# ----------------------------------------------------------------------------

# Power at the sign-off's workload and a die smaller than the last mask
# set's (release 1.4: 167.0 mW and 8,127,929 um2 (run 57))
[[goal]]
figure = "power_mw"
max    = 125.0

[[goal]]
figure = "die_area_um2"
max    = 8127928

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "handoff/views/lef/monowai_sic.lef"
built     = "build/handoff/lef/monowai_sic.lef"

[[rebuilt]]
committed = "handoff/views/lib/monowai_sic_*.lib"
built     = "build/handoff/lib/monowai_sic_*.lib"

[[rebuilt]]
committed = "handoff/views/sdc/monowai_sic_*.sdc"
built     = "build/handoff/sdc/monowai_sic_*.sdc"
