# ============================================================================
# fill.tcl  Metal fill to the kit's density rules
# ============================================================================

# The fill goes into the database, so that the DEF, the GDS streamed from it,
# the extraction and the sign-off's geometry checks all read one layout.
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/fill_shapes.tcl
load_design $build/7_eco.odb 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
open_report $build/fill_report.txt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
set start [clock seconds]
fill_die $block $build/fill_rules.json
note "fill (s)" [expr {[clock seconds] - $start}]
note "clock nets kept clear of fill" $fill_clock_trunks
dict for {layer count} $fill_clock_removed {
  note "shapes taken off clocks $layer" $count
}
if {[llength $fill_keepout_box]} {
  note "fill keep-out (um)" [lmap value $fill_keepout_box {format %.2f [expr {double($value) / $dbu}]}]
}

# ----------------------------------------------------------------------------
# Figures and keep-out
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy]}]
set fill_area [dict create]
set fill_count [dict create]
set inside 0
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  set rect [$fill getRect]
  dict incr fill_count $layer
  dict set fill_area $layer [expr {([dict exists $fill_area $layer] ? [dict get $fill_area $layer] : 0.0)
                                   + double([$rect dx]) * [$rect dy]}]
  if {[llength $fill_keepout_box]} {
    lassign $fill_keepout_box kx0 ky0 kx1 ky1
    if {[$rect xMax] > $kx0 && [$rect xMin] < $kx1 && [$rect yMax] > $ky0 && [$rect yMin] < $ky1} {
      incr inside
    }
  }
}
foreach layer $fill_layers {
  if {![dict exists $fill_count $layer]} {
    error "FILL-FAULT no fill on $layer"
  }
  note "fill shapes $layer" [dict get $fill_count $layer]
  note "fill over the die $layer (%)" [format %.2f [expr {100.0 * [dict get $fill_area $layer] / $die_area}]]
}
if {$inside} {
  error "FILL-FAULT $inside fill shapes inside the keep-out"
}

# ----------------------------------------------------------------------------
# Checks and outputs
# ----------------------------------------------------------------------------
check_placement -verbose
source [file dirname [info script]]/check_supplies.tcl
note "spares intact" [check_spares $build/spares.txt 1]
note_cells

write_db $build/8_fill.odb
write_def $build/final.def
write_verilog -remove_cells [concat $route_decap_cells $route_fill_cells] $build/final.v
close $report
