# ============================================================================
# sic_stage.toml  Sign-off configuration of the stage partition
# ============================================================================

include = "signoff/sic_stage.limits.toml"
design  = "designs/sic_stage.json"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

[files]
synth = "build/sic_stage/synth.v"
def   = "build/sic_stage/final.def"
gds   = "build/sic_stage/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's density rules ([decks] density) are left off here. The
# partition's grid ends at TopMetal1 and it draws no TopMetal2, which belongs
# to the top's grid above it, so alone it cannot meet the TopMetal2 rule
# (TM2.c). Its fill is judged in the top's run, on the four copies in the
# merged GDS.

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sic_stage_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sic_stage_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The budgets count from the mean register arrival, to which the top's tree
# balances its own registers.
[[timing.port]]
name       = "*"
against    = "mean"
input_pct  = [0.0, 45.0]
output_pct = [0.0, 65.0]
driver     = "sg13g2_buf_4"
load_ff    = 20

# ----------------------------------------------------------------------------
# Crossings and inserted logic
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "static"
from   = ["scan_en"]
reason = "scan_en is held by the tester for a whole mode and set by case analysis in each"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Goals of release 2.0
# ----------------------------------------------------------------------------

# Power at the sign-off's workload and a die smaller than the last mask
# set's (release 1.4: 36.85 mW and 1,496,707 um2 (run 57))
[[goal]]
figure = "power_mw"
max    = 25.8

[[goal]]
figure = "die_area_um2"
max    = 1496706

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "handoff/views/lef/sic_stage.lef"
built     = "build/handoff/lef/sic_stage.lef"

[[rebuilt]]
committed = "handoff/views/lib/sic_stage_*.lib"
built     = "build/handoff/lib/sic_stage_*.lib"

[[rebuilt]]
committed = "handoff/views/sdc/sic_stage_budgets_*.sdc"
built     = "build/handoff/sdc/sic_stage_budgets_*.sdc"
