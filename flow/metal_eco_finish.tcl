# ============================================================================
# metal_eco_finish.tcl  Fill, checks and outputs of the metal change
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/fill_shapes.tcl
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
# the rules that join shapes of one net. The router mends what remains on the
# whole layout, and the comparison with the start lists any other net that it
# moved for it.
detailed_route -output_drc $build/metal_eco_repair_drc.rpt -verbose 1 -no_timing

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
note_cells

write_db $build/8_fill.odb
write_def $build/final.def
write_verilog -remove_cells [concat $route_decap_cells $route_fill_cells] $build/final.v
close $report
