# ============================================================================
# views.tcl  Abstract and timing view of a routed partition
# ============================================================================

source [file dirname [info script]]/common.tcl
set corner $::env(CORNER)
file mkdir $build/views

# The constraints leave the port driving cells out for this session, which
# would add the clock driver's delay to every arc of the view.
set ::sdc_for_views 1
load_design $build/8_fill.odb 1
read_spef $build/parasitics/$corner.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$corner $build/views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
