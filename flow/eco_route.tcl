# ============================================================================
# eco_route.tcl  Route of the changed nets, every other net held
# ============================================================================

source [file dirname [info script]]/common.tcl
read_def $::env(ECO_HELD_DEF)
source $platform/setRC.tcl

# Every regular net here belongs to the change. New wire keeps to the
# layers of the change, and a net that only gains a load keeps its wires.
set_routing_layers -signal $place_routing_layers
set routed {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} {
    lappend routed [$net getName]
  }
}
set_net_routing -layers $eco_routing_layers [get_nets $routed]
global_route -allow_congestion
detailed_route -output_drc $build/eco_route_drc.rpt -verbose 1 -no_timing
puts "antenna nets: [check_antennas -report_file $build/eco_route_antennas.rpt]"
write_def $build/eco_route.def
