# ============================================================================
# clock_trunk_eco.tcl  Core clock pads set again on extracted wires
# ============================================================================

source [file dirname [info script]]/common.tcl
load_design $build/6_route.odb 1
load_modes
set block [ord::get_db_block]
set_dont_use $cts_dont_use
open_report $build/trunk_eco_report.txt
set trunk_procs_only 1
source [file dirname [info script]]/clock_trunk.tcl

foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# ----------------------------------------------------------------------------
# Routed layout on its extraction
# ----------------------------------------------------------------------------
read_corner_spefs $build/route_parasitics
reread_modes
note_slack "routed"

# ----------------------------------------------------------------------------
# Passes of pads, routing and extraction
# ----------------------------------------------------------------------------
# Each pass moves the pads on the arrivals of the last extraction, and then
# the changed layout is placed, filled and routed again. Every wire is
# routed afresh because fill is taken out and put back around the pads. The
# files of the last routed layout are kept when a pass changes no pad, and
# the flow extracts and repairs the layout as after routing.
for {set pass 1} {$pass <= $cts_trunk_eco_passes} {incr pass} {
  if {![balance_groups "pass $pass"]} {
    note "pads unchanged, pass $pass" "layout of the last pass kept"
    break
  }

  remove_fillers
  detailed_placement
  check_placement -verbose
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_report_file $build/trunk_eco_congestion.rpt
  repair_antennas $route_diode -ratio_margin $route_antenna_margin
  filler_placement [concat $route_decap_cells $route_fill_cells]
  global_connect
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $build/route_drc.rpt -verbose 0
  note "antenna nets, pass $pass" [check_antennas -report_file $build/route_antennas.rpt]
  set drc [open $build/route_drc.rpt]
  note "router violations, pass $pass" [regexp -all -line {^violation type} [read $drc]]
  close $drc
  check_placement -verbose
  source [file dirname [info script]]/check_supplies.tcl
  note_cells

  # The database and DEF are written before extraction, which drops the
  # router's patches.
  write_db $build/6_route.odb
  write_def $build/6_route.def

  # Each pass is extracted as the flow extracts the routed layout.
  exec env EXTRACT_DEF=$build/6_route.def EXTRACT_DIR=$build/route_parasitics \
    openroad -exit -no_splash [file dirname [info script]]/extract.tcl > $build/logs/6_trunk_extract.log 2>@1
  read_corner_spefs $build/route_parasitics
  reread_modes
  note_slack "pass $pass"
}
close $report
