# ============================================================================
# spares_used_check.tcl  The changed top's spares against their lists
# ============================================================================

source flow/common.tcl
source flow/check_spares_used.tcl
read_db $::env(SPARES_ODB)
check_spares_used $::env(SPARES_LISTING) $::env(SPARES_USED)
