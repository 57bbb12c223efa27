# ============================================================================
# floorplan.tcl  Die, macros, rows, pins and scan flops
# ============================================================================

source [file dirname [info script]]/common.tcl
read_verilog $build/synth.v
link_design $level
set block [ord::get_db_block]

proc find_macro {pattern master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "${pattern}*" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "macro $pattern of $master: [llength $found] instances found"
  }
  return [lindex $found 0]
}

# ----------------------------------------------------------------------------
# Die, core and tracks
# ----------------------------------------------------------------------------
source $build/macros.tcl

# These pitches follow the cells' pin grid, which the platform's own tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ----------------------------------------------------------------------------
# Macro check and rows
# ----------------------------------------------------------------------------
source [file dirname [info script]]/check_macros.tcl

# The keep-out is closed to routing on every layer but for one lane from each
# of the PLL's signal pins, on the side that it faces, to the keep-out's
# edge. A lane is open on the pin's own layer alone and is as tall as the pin
# and its margin, so no other net can turn inside it.
proc subtract_box {boxes cut} {
  lassign $cut cx0 cy0 cx1 cy1
  set result {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$cx0 >= $bx1 || $cx1 <= $bx0 || $cy0 >= $by1 || $cy1 <= $by0} {
      lappend result $box
      continue
    }
    foreach piece [list [list $bx0 $by0 $bx1 $cy0] [list $bx0 $cy1 $bx1 $by1] \
                        [list $bx0 [expr {max($by0, $cy0)}] $cx0 [expr {min($by1, $cy1)}]] \
                        [list $cx1 [expr {max($by0, $cy0)}] $bx1 [expr {min($by1, $cy1)}]]] {
      lassign $piece px0 py0 px1 py1
      if {$px1 > $px0 && $py1 > $py0} {
        lappend result $piece
      }
    }
  }
  return $result
}

if {[info exists pll_keepout]} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $pll_keepout {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1

  set pll [$block findInst [lindex $fp_macro_pll 0]]
  set pll_box [$pll getBBox]
  set margin [expr {round($fp_keepout_corridor * $dbu)}]
  set lanes [dict create]
  foreach iterm [$pll getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [[$shape getTechLayer] getName]
        set pin [$iterm getBBox]
        if {[$pin xMax] == [$pll_box xMax]} {
          set lane [list [$pin xMin] [expr {[$pin yMin] - $margin}] $x1 [expr {[$pin yMax] + $margin}]]
        } elseif {[$pin xMin] == [$pll_box xMin]} {
          set lane [list $x0 [expr {[$pin yMin] - $margin}] [$pin xMax] [expr {[$pin yMax] + $margin}]]
        } elseif {[$pin yMax] == [$pll_box yMax]} {
          set lane [list [expr {[$pin xMin] - $margin}] [$pin yMin] [expr {[$pin xMax] + $margin}] $y1]
        } else {
          set lane [list [expr {[$pin xMin] - $margin}] $y0 [expr {[$pin xMax] + $margin}] [$pin yMax]]
        }
        dict lappend lanes $layer $lane
      }
    }
  }
  foreach name $fp_keepout_layers {
    set pieces [list [list $x0 $y0 $x1 $y1]]
    if {[dict exists $lanes $name]} {
      foreach lane [dict get $lanes $name] {
        set pieces [subtract_box $pieces $lane]
      }
    }
    set layer [[ord::get_db_tech] findLayer $name]
    foreach piece $pieces {
      odb::dbObstruction_create $block $layer {*}$piece
    }
  }
}
cut_rows -halo_width_x $fp_macro_halo -halo_width_y $fp_macro_halo

# The row cutter passes over blockages, so rows in the keep-out are cut here
# to leave it without cells and without rails. A rail is centred on a row
# edge, so a row within half a rail of the keep-out is cut as well.
if {[info exists pll_keepout]} {
  set rail [expr {round($pdn_rail_width / 2.0 * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 - $rail || [$box yMin] >= $y1 + $rail || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set pieces {}
    set left [expr {($x0 - $origin_x) / $width}]
    if {$left > 0} {
      lappend pieces $origin_x $left
    }
    set start [expr {$origin_x + (($x1 - $origin_x + $width - 1) / $width) * $width}]
    set right [expr {([$box xMax] - $start) / $width}]
    if {$right > 0} {
      lappend pieces $start $right
    }
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set part 0
    foreach {x count} $pieces {
      odb::dbRow_create $block ${name}_$part $site $x $origin_y $orient HORIZONTAL $count $width
      incr part
    }
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
source $build/pins.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source [file dirname [info script]]/scan_swap.tcl

# ----------------------------------------------------------------------------
# Cells fixed beside a macro pin
# ----------------------------------------------------------------------------
# Each cell goes just east of the keep-out, on the row of the pin, so that
# the pin drives only this cell over a short wire.
set dbu [$block getDbUnitsPerMicron]
foreach {name macro pin} $fp_pinned_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "pinned cell $name is not in the netlist"
  }
  set owner [$block findInst $macro]
  set rect [[lindex [[[$owner getMaster] findMTerm $pin] getMPins] 0] getBBox]
  [$owner getTransform] apply $rect
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_x [[$row getSite] getWidth]
  set site_y [[$row getSite] getHeight]
  set x [expr {round([lindex $pll_keepout 2] * $dbu)}]
  set x [expr {[$core xMin] + (($x - [$core xMin] + $site_x - 1) / $site_x) * $site_x}]
  set y [expr {[$core yMin] + (([$rect yCenter] - [$core yMin]) / $site_y) * $site_y}]
  $inst setOrient [expr {(($y - [$core yMin]) / $site_y) % 2 ? "MX" : "R0"}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "pinned cell %s at %.2f %.2f um beside %s/%s" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $macro $pin]
}

# ----------------------------------------------------------------------------
# Cells fixed at a place of the plan
# ----------------------------------------------------------------------------
# The cells that match each pattern stand side by side on one row from the
# given point. This comes after the scan swap, which makes every flop anew.
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
foreach {pattern x y} $fp_fixed_cells {
  set x [expr {[$core xMin] + round(($x * $dbu - [$core xMin]) / [$site getWidth]) * [$site getWidth]}]
  set y [expr {[$core yMin] + round(($y * $dbu - [$core yMin]) / [$site getHeight]) * [$site getHeight]}]
  set orient [expr {(($y - [$core yMin]) / [$site getHeight]) % 2 ? "MX" : "R0"}]
  set found 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "fixed cell %s at %.2f %.2f um" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set x [expr {$x + [[$inst getMaster] getWidth] + 2 * [$site getWidth]}]
    incr found
  }
  if {!$found} {
    error "no cell matches the fixed cell pattern $pattern"
  }
}

write_db $build/2_floorplan.odb
