# ============================================================================
# fill_shapes.tcl  Metal fill procedures for the fill and extraction stages
# ============================================================================

# ----------------------------------------------------------------------------
# Fill shapes of the kit
# ----------------------------------------------------------------------------
# Metal1 to Metal5: rectangles from 5 x 5 um, the kit's widest fill shape
# (MFil.a2), down to its 1 x 1 um square, largest first, 0.42 um from drawn
# metal (MFil.c), and 1.2 um apart or as fill_space sets for the layer.
# TopMetal1 and TopMetal2: the kit's 5 x 10 um shape, 3.05 um apart and
# 3.0 um from drawn metal (TM1Fil.c, TM2Fil.c). Shapes keep as far from the
# die's edge as from drawn metal, and 1 um on the lower layers, clear of the
# wires that meet the block's edge from outside.
set metal_shapes {{5.0 5.0} {5.0 3.0} {5.0 2.0} {5.0 1.5} {5.0 1.0} {3.0 1.0} {2.0 1.0} {1.5 1.0} {1.0 1.0}}
set fill_rules [dict create]
foreach {layer gds} {Metal1 8 Metal2 10 Metal3 30 Metal4 50 Metal5 67} {
  set space [expr {[dict exists $fill_space $layer] ? [dict get $fill_space $layer] : 1.2}]
  dict set fill_rules $layer [list $gds $metal_shapes $space 0.42 1.0]
}
foreach {layer gds} {TopMetal1 126 TopMetal2 134} {
  dict set fill_rules $layer [list $gds {{10.0 5.0}} 3.05 3.0 3.0]
}

# Rules file of the fill command for the level's layers
proc fill_rules_json {path} {
  set entries {}
  foreach layer $::fill_layers {
    lassign [dict get $::fill_rules $layer] gds shapes to_fill to_metal outline
    set widths  [join [lmap shape $shapes {lindex $shape 0}] ", "]
    set heights [join [lmap shape $shapes {lindex $shape 1}] ", "]
    lappend entries [format {    "%s": {
      "layer": %d, "name": "%s", "datatype": 0, "space_to_outline": %s,
      "non-opc": {"datatype": 22, "width": [%s], "height": [%s],
                  "space_to_fill": %s, "space_to_non_fill": %s}
    }} $layer $gds $layer $outline $widths $heights $to_fill $to_metal]
  }
  set handle [open $path w]
  puts $handle "{\n  \"layers\": {\n[join $entries ",\n"]\n  }\n}"
  close $handle
}

# ----------------------------------------------------------------------------
# Areas to fill
# ----------------------------------------------------------------------------
# The die, less the box of fill_keepouts {instance margin_um}: the instance
# grown by its margin, cut into strips west, east, south and north of it.
# The south and north strips stand one fill spacing clear of the others, so
# that shapes of separate runs keep their spacing. The box goes to
# ::fill_keepout_box for the check after the fill.
proc fill_areas {block} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] x0 y0 x1 y1
  set ::fill_keepout_box {}
  if {![llength $::fill_keepouts]} {
    return [list [list $x0 $y0 $x1 $y1]]
  }
  if {[llength $::fill_keepouts] != 2} {
    error "FILL-FAULT one keep-out box is supported, not $::fill_keepouts"
  }
  lassign $::fill_keepouts name margin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "FILL-FAULT keep-out instance $name not found"
  }
  set box [$inst getBBox]
  set grow [expr {round($margin * $dbu)}]
  set kx0 [expr {max([$box xMin] - $grow, $x0)}]
  set ky0 [expr {max([$box yMin] - $grow, $y0)}]
  set kx1 [expr {min([$box xMax] + $grow, $x1)}]
  set ky1 [expr {min([$box yMax] + $grow, $y1)}]
  set ::fill_keepout_box [list $kx0 $ky0 $kx1 $ky1]
  set clearance [expr {round(3.05 * $dbu)}]
  set sx0 [expr {$kx0 == $x0 ? $x0 : $kx0 + $clearance}]
  set sx1 [expr {$kx1 == $x1 ? $x1 : $kx1 - $clearance}]
  set areas {}
  foreach area [list [list $x0 $y0 $kx0 $y1] [list $kx1 $y0 $x1 $y1] \
                     [list $sx0 $y0 $sx1 $ky0] [list $sx0 $ky1 $sx1 $y1]] {
    lassign $area ax0 ay0 ax1 ay1
    if {$ax1 > $ax0 && $ay1 > $ay0} {
      lappend areas $area
    }
  }
  return $areas
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
proc fill_die {block rules} {
  set dbu [$block getDbUnitsPerMicron]
  fill_rules_json $rules
  foreach area [fill_areas $block] {
    density_fill -rules $rules -area [lmap value $area {expr {double($value) / $dbu}}]
  }
  fill_clock_clearance $block
}

# ----------------------------------------------------------------------------
# Clearance round the clock trunks
# ----------------------------------------------------------------------------
# Fill next to or over a long clock wire loads it, and the trees of the
# scan domains do not share their wires, so fill skews them against each
# other. Shapes within fill_clock_space um of a clock net of
# fill_clock_length um or more go, on its own layer, and shapes on the
# layers above and below that overlap the wire grown by fill_clock_cover um,
# on the layers of fill_clock_layers only. The wires are read from a DEF
# written here, since the database gives them only in its wire encoding.
proc fill_clock_clearance {block} {
  set dbu [$block getDbUnitsPerMicron]
  set order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
  set def $::build/fill_clock.def
  write_def $def

  # Clock wire segments by net
  set handle [open $def]
  set in_nets 0
  set net ""
  set clock 0
  set segments {}
  set wires [dict create]
  while {[gets $handle line] >= 0} {
    if {!$in_nets} {
      set in_nets [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {[regexp {^\s+- (\S+)} $line -> name]} {
      if {$clock && [llength $segments]} {
        dict set wires $net $segments
      }
      set net $name
      set clock 0
      set segments {}
    }
    if {[string match "*+ USE CLOCK*" $line]} {
      set clock 1
    }
    if {$clock && [regexp {(\S+) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+)} $line -> layer x0 y0 x1 y1]} {
      if {$x1 eq "*"} { set x1 $x0 }
      if {$y1 eq "*"} { set y1 $y0 }
      lappend segments [list $layer $x0 $y0 $x1 $y1]
    }
  }
  close $handle
  file delete $def
  if {$clock && [llength $segments]} {
    dict set wires $net $segments
  }

  # Clearance boxes in bins of 50 um
  set bin [expr {50 * $dbu}]
  set space [expr {round(($::fill_clock_space + 0.1) * $dbu)}]
  set cover [expr {round(($::fill_clock_cover + 0.1) * $dbu)}]
  set boxes [dict create]
  set trunks 0
  dict for {net segments} $wires {
    set length 0
    foreach segment $segments {
      lassign $segment layer x0 y0 x1 y1
      incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    if {$length < $::fill_clock_length * $dbu} {
      continue
    }
    incr trunks
    foreach segment $segments {
      lassign $segment layer x0 y0 x1 y1
      set index [lsearch -exact $order $layer]
      foreach {offset grow} [list 0 $space -1 $cover 1 $cover] {
        set target [lindex $order [expr {$index + $offset}]]
        if {$target ni $::fill_clock_layers} {
          continue
        }
        set box [list [expr {min($x0, $x1) - $grow}] [expr {min($y0, $y1) - $grow}] \
                      [expr {max($x0, $x1) + $grow}] [expr {max($y0, $y1) + $grow}]]
        for {set bx [expr {[lindex $box 0] / $bin}]} {$bx <= [lindex $box 2] / $bin} {incr bx} {
          for {set by [expr {[lindex $box 1] / $bin}]} {$by <= [lindex $box 3] / $bin} {incr by} {
            dict lappend boxes "$target,$bx,$by" $box
          }
        }
      }
    }
  }

  # Shapes that meet a box
  set removed [dict create]
  foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    if {$layer ni $::fill_clock_layers} {
      continue
    }
    set rect [$fill getRect]
    set fx0 [$rect xMin]
    set fy0 [$rect yMin]
    set fx1 [$rect xMax]
    set fy1 [$rect yMax]
    set hit 0
    for {set bx [expr {$fx0 / $bin}]} {$bx <= $fx1 / $bin && !$hit} {incr bx} {
      for {set by [expr {$fy0 / $bin}]} {$by <= $fy1 / $bin && !$hit} {incr by} {
        if {![dict exists $boxes "$layer,$bx,$by"]} {
          continue
        }
        foreach box [dict get $boxes "$layer,$bx,$by"] {
          lassign $box x0 y0 x1 y1
          if {$fx0 < $x1 && $x0 < $fx1 && $fy0 < $y1 && $y0 < $fy1} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      dict incr removed $layer
      odb::dbFill_destroy $fill
    }
  }
  set ::fill_clock_trunks $trunks
  set ::fill_clock_removed $removed
}

# ----------------------------------------------------------------------------
# Fill as ground wires
# ----------------------------------------------------------------------------
# The extraction reads no fill, so for a bound each shape is copied onto the
# ground net as a special wire: grounded fill loads a wire more than the
# floating fill of the layout.
proc fill_to_ground {block} {
  set fills [$block getFills]
  set ground [$block findNet VSS]
  if {![llength $fills]} {
    error "FILL-FAULT no fill in the layout"
  }
  set wire [odb::dbSWire_create $ground ROUTED]
  foreach fill $fills {
    set rect [$fill getRect]
    odb::dbSBox_create $wire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] NONE
  }
  if {[llength [$wire getWires]] != [llength $fills]} {
    error "FILL-FAULT [llength [$wire getWires]] ground shapes for [llength $fills] fill shapes"
  }
  return [llength $fills]
}
