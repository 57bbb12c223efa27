# ============================================================================
# metal_eco_finish.tcl  Fill, checks and outputs of the metal change
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/fill_shapes.tcl
source [file dirname [info script]]/check_spares_used.tcl
source $build/eco_cleared.tcl
load_design $build/eco_edit.odb 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
open_report $build/metal_eco_finish_report.txt

# The changed nets take the wiring of the route
source $build/eco_wires.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The route ran beside fixed shapes that stood for the held nets, which hid
# the rules that join shapes of one net. A notch between two shapes of one
# changed net is filled with a patch, as the router's own patches do, and
# whatever remains goes to the router, whose moves the comparison with the
# start lists.
proc violations {path} {
  detailed_route -check_only -output_drc $path -verbose 0
  set found {}
  set handle [open $path]
  set text [read $handle]
  close $handle
  foreach {-> type sources x0 y0 x1 y1 layer} [regexp -all -inline \
      {violation type: ([^\n]+)\n\s+srcs: ([^\n]*)\n\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    lappend found [list $type [string trim $sources] $x0 $y0 $x1 $y1 $layer]
  }
  return $found
}

set changed_nets {}
set handle [open $build/eco_nets.txt]
foreach line [split [read $handle] \n] {
  if {[llength $line]} {
    lappend changed_nets [lindex $line 0]
  }
}
close $handle

set patches 0
set encoder [odb::dbWireEncoder]
foreach violation [violations $build/metal_eco_patch_drc.rpt] {
  lassign $violation type sources x0 y0 x1 y1 layer
  if {$type ne "Metal Spacing" || [llength $sources] != 1 || ![regexp {^net:(.+)$} $sources -> name]
      || $name ni $changed_nets} {
    continue
  }
  set net [$block findNet $name]
  lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] px0 py0 px1 py1
  set cx [expr {($px0 + $px1) / 2 / 5 * 5}]
  set cy [expr {($py0 + $py1) / 2 / 5 * 5}]
  $encoder append [$net getWire]
  $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
  $encoder addPoint $cx $cy
  $encoder addRect [expr {$px0 - $cx}] [expr {$py0 - $cy}] [expr {$px1 - $cx}] [expr {$py1 - $cy}]
  $encoder end
  incr patches
}
note "notches patched" $patches
if {[llength [violations $build/metal_eco_repair_drc.rpt]]} {
  detailed_route -output_drc $build/metal_eco_repair_drc.rpt -verbose 1 -no_timing
  note "repaired by the router" yes
}

# ----------------------------------------------------------------------------
# Fill again
# ----------------------------------------------------------------------------
set fill_before [llength [$block getFills]]
set fill_layers $eco_layers
fill_rules_json $build/eco_fill_rules.json
set spacing [expr {round(1.2 * $dbu)}]
foreach box $eco_cleared {
  lassign $box x0 y0 x1 y1
  set area [list [expr {$x0 + $spacing}] [expr {$y0 + $spacing}] [expr {$x1 - $spacing}] [expr {$y1 - $spacing}]]
  density_fill -rules $build/eco_fill_rules.json -area [lmap value $area {expr {double($value) / $dbu}}]
}
note "fill shapes drawn again" [expr {[llength [$block getFills]] - $fill_before}]

# ----------------------------------------------------------------------------
# Checks and outputs
# ----------------------------------------------------------------------------
detailed_route -check_only -output_drc $build/metal_eco_drc.rpt -verbose 0
check_placement -verbose
source [file dirname [info script]]/check_supplies.tcl
lassign [check_spares_used $::env(ECO_SPARES) $build/spares_used.txt] free in_use
note "spares free and intact" $free
note "spares in use and in place" $in_use
note_cells

write_db $build/8_fill.odb
write_def $build/final.def
write_verilog -remove_cells [concat $route_decap_cells $route_fill_cells] $build/final.v
close $report
