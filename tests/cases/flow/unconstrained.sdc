# ============================================================================
# unconstrained.sdc  Partition constraints with one output left open
# ============================================================================

source constraints/sic_stage_func.sdc

unset_output_delay -clock clk_core [get_ports sym_valid]
