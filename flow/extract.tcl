# ============================================================================
# extract.tcl  Parasitics of the routed layout at each RC corner
# ============================================================================

# This stage runs in OpenROAD on the routed DEF, since the router's own
# extraction left the final slacks up to 35 ps from the sign-off's.
source [file dirname [info script]]/common.tcl
read_def $::env(EXTRACT_DEF)
define_process_corner -ext_model_index 0 nominal
extract_corners $::env(EXTRACT_DIR)
