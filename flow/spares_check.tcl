# ============================================================================
# spares_check.tcl  The spares of a stage's database against their list
# ============================================================================

source [file dirname [info script]]/common.tcl
read_db $::env(SPARES_ODB)
check_spares $build/spares.txt $::env(SPARES_PROTECTED)
