# ============================================================================
# synth_units.tcl  Synthesis of one level with its units kept apart
# ============================================================================

# Logic is still optimised over the unit borders, so that the totals stay
# close to the flat netlist and only the grouping of the cells is added.
set_keep_hierarchy -all -across
source [file join [file dirname [info script]] synth.tcl]
