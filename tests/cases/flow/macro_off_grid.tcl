# ============================================================================
# macro_off_grid.tcl  Moves u_est0 one micron off the site grid
# ============================================================================

set inst [$block findInst [find_macro u_est0 RM_IHPSG13_1P_64x64_c2_bm_bist]]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + [$block getDbUnitsPerMicron]}] $y
$inst setPlacementStatus LOCKED
