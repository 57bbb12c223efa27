# ============================================================================
# extract.tcl  Parasitics of the routed layout at each RC corner
# ============================================================================

# This stage runs in OpenROAD on the routed DEF, since the router's own
# extraction left the final slacks up to 35 ps from the sign-off's.
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/fill_shapes.tcl
read_def $::env(EXTRACT_DEF)

# The extraction reads no fill. With EXTRACT_FILL set to ground, the fill of
# the DEF is extracted as ground wires, and with trial, a routed layout
# without fill gets the fill stage's shapes first, so that the repair on it
# sees the load that fill adds (runs/fill_and_spares.rst).
set fill_mode [expr {[info exists ::env(EXTRACT_FILL)] ? $::env(EXTRACT_FILL) : "none"}]
set block [ord::get_db_block]
if {$fill_mode eq "trial"} {
  fill_die $block $build/fill_rules_trial.json
}
if {$fill_mode in {trial ground}} {
  puts "fill shapes extracted as ground: [fill_to_ground $block]"
} elseif {$fill_mode ne "none"} {
  error "EXTRACT_FILL is none, trial or ground, not $fill_mode"
}

define_process_corner -ext_model_index 0 nominal
extract_corners $::env(EXTRACT_DIR)
