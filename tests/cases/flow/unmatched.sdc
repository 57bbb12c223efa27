# ============================================================================
# unmatched.sdc  Partition constraints with an exception that names nothing
# ============================================================================

source constraints/sic_stage_func.sdc

set_false_path -from [get_pins u_missing.state_q/Q]
