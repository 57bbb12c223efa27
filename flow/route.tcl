# ============================================================================
# route.tcl  Global and detailed routing, antennas, decap and fill
# ============================================================================

source [file dirname [info script]]/common.tcl
load_design $build/5_cts.odb 1
load_modes
set block [ord::get_db_block]
set_dont_use $cts_dont_use
open_report $build/route_report.txt
set enable_port [get_ports $scan_enable]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

set start [clock seconds]
global_route -congestion_report_file $build/route_congestion.rpt -verbose
note "global route (s)" [expr {[clock seconds] - $start}]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $route_diode -ratio_margin $route_antenna_margin
note "antenna nets after repair, global" [check_antennas]

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
reread_modes
note_slack "global route"

set start [clock seconds]
unset_case_analysis $enable_port
repair_electrical -slew_margin $route_electrical_margin -cap_margin $route_electrical_margin
repair_timing -setup {*}$repair_setup_flags -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin {*}$hold_repair_flags
set_case_analysis 0 $enable_port
global_route -start_incremental
detailed_placement
global_route -end_incremental
note "repair at global route (s)" [expr {[clock seconds] - $start}]
estimate_parasitics -global_routing
reread_modes
note_slack "global route repaired"

# ----------------------------------------------------------------------------
# Decap and fill ahead of detailed routing
# ----------------------------------------------------------------------------
# Decap cells placed after routing break the Metal1 spacing rule, so every
# gap is filled now, with decap where it fits and plain fill in the rest.
filler_placement [concat $route_decap_cells $route_fill_cells]
global_connect

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set start [clock seconds]
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $build/route_drc.rpt -verbose 1
note "detailed route (s)" [expr {[clock seconds] - $start}]
note "antenna nets after detailed route" [check_antennas -report_file $build/route_antennas.rpt]

# ----------------------------------------------------------------------------
# Placement and supplies
# ----------------------------------------------------------------------------
check_placement -verbose
source [file dirname [info script]]/check_supplies.tcl
note "spares intact" [check_spares $build/spares.txt 1]
note_cells

write_db $build/6_route.odb
write_def $build/6_route.def
close $report
