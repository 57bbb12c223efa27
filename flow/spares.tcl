# ============================================================================
# spares.tcl  Spare cell clusters, placed and fixed before global placement
# ============================================================================

set spare_block [ord::get_db_block]
set spare_dbu   [$spare_block getDbUnitsPerMicron]
set spare_db    [ord::get_db]

proc spare_um {value} {
  return [expr {double($value) / $::spare_dbu}]
}

# Row segments of the core as a dict from y to a list of {x0 x1 orient}, and
# the site width and row height
proc spare_rows {} {
  set rows [dict create]
  foreach row [$::spare_block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set ::spare_site [$row getSpacing]
    set ::spare_row_height [[$row getSite] getHeight]
  }
  return $rows
}

# Boxes that a cluster must stay clear of: placed instances, each macro grown
# by spare_macro_clearance, and placement blockages.
proc spare_obstacles {} {
  set boxes {}
  set grow [expr {round($::spare_macro_clearance * $::spare_dbu)}]
  foreach inst [$::spare_block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $grow : 0}]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach blockage [$::spare_block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc spare_overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# The lowest row at or above y that starts spare_rows rows which all span
# x0..x1, as {y orient orient ...}, or {}
proc spare_row_stack {rows y x0 x1} {
  foreach start [lsort -integer [dict keys $rows]] {
    if {$start < $y} {
      continue
    }
    set stack [list $start]
    for {set r 0} {$r < $::spare_rows} {incr r} {
      set ry [expr {$start + $r * $::spare_row_height}]
      set orient ""
      if {[dict exists $rows $ry]} {
        foreach segment [dict get $rows $ry] {
          lassign $segment sx0 sx1 sorient
          if {$sx0 <= $x0 && $x1 <= $sx1} {
            set orient $sorient
          }
        }
      }
      if {$orient eq ""} {
        return {}
      }
      lappend stack $orient
    }
    return $stack
  }
  return {}
}

# Masters of one cluster in packing order: the cells, then the ties
proc spare_masters {} {
  set masters {}
  set inputs 0
  foreach {name count} $::spare_cluster {
    set master [$::spare_db findMaster $name]
    if {$master eq "NULL"} {
      error "SPARE-FAULT no master $name"
    }
    for {set i 0} {$i < $count} {incr i} {
      lappend masters $master
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
          incr inputs
        }
      }
    }
  }
  set ties [expr {($inputs + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
  for {set i 0} {$i < $ties} {incr i} {
    lappend masters [$::spare_db findMaster $::spare_tie]
  }
  return $masters
}

set spare_masters_list [spare_masters]
set spare_width 0
foreach master $spare_masters_list {
  incr spare_width [$master getWidth]
}
set rows [spare_rows]
set site $spare_site
set row_height $spare_row_height
set core_x0 [[$spare_block getCoreArea] xMin]
# Cells go into the cluster's rows widest first, each into the first row
# with room (first fit). The cluster is as narrow as that allows, in whole
# sites, with two sites in each row for slack. The result is a list of
# {master row x} with x from the cluster's west edge.
proc spare_pack {masters width} {
  set order [lsort -decreasing -integer -index 1 [lmap master $masters {list $master [$master getWidth]}]]
  set cursors [lrepeat $::spare_rows 0]
  set placed {}
  foreach item $order {
    lassign $item master size
    set row 0
    while {$row < $::spare_rows && [lindex $cursors $row] + $size > $width} {
      incr row
    }
    if {$row == $::spare_rows} {
      return {}
    }
    lappend placed [list $master $row [lindex $cursors $row]]
    lset cursors $row [expr {[lindex $cursors $row] + $size}]
  }
  return $placed
}
set cluster_width [expr {(($spare_width + $spare_rows - 1) / $spare_rows + $site - 1) / $site * $site}]
while {![llength [set packing [spare_pack $spare_masters_list $cluster_width]]]} {
  incr cluster_width $site
}
incr cluster_width [expr {2 * $site}]
set obstacles [spare_obstacles]
set tie_output [[lindex [$spare_db findMaster $spare_tie] 0] findMTerm L_LO]
if {$tie_output eq "NULL"} {
  error "SPARE-FAULT $spare_tie has no output L_LO"
}

# ----------------------------------------------------------------------------
# Region bounds from the floorplan
# ----------------------------------------------------------------------------
# A bound is an edge of the die, the core or a placed macro, such as
# u_stage3.x1 or u_ib.y1+halo (u_ib stands for the one macro u_ib.*), with an
# optional offset in um or by the macro halo, so that the grid follows the
# outline.
proc spare_edge {term} {
  if {[string is double -strict $term]} {
    return $term
  }
  if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)\.(x0|y0|x1|y1)(?:([+-])(halo|[0-9.]+))?$} $term -> name edge sign offset]} {
    error "SPARE-FAULT region bound $term is not NAME.EDGE with an optional offset"
  }
  switch -- $name {
    die     { set box [$::spare_block getDieArea] }
    core    { set box [$::spare_block getCoreArea] }
    default {
      set found {}
      foreach inst [$::spare_block getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst isPlaced]
            && ([$inst getName] eq $name || [string match "$name.*" [$inst getName]])} {
          lappend found $inst
        }
      }
      if {[llength $found] != 1} {
        error "SPARE-FAULT region bound $term names [llength $found] placed macros, not one"
      }
      set box [[lindex $found 0] getBBox]
    }
  }
  set value [spare_um [$box [dict get {x0 xMin y0 yMin x1 xMax y1 yMax} $edge]]]
  if {$offset eq "halo"} {
    set offset $::fp_macro_halo
  }
  if {$offset ne ""} {
    set value [expr {$sign eq "+" ? $value + $offset : $value - $offset}]
  }
  return $value
}

# ----------------------------------------------------------------------------
# Clusters on each region's grid
# ----------------------------------------------------------------------------
set listing [open $build/spares.txt w]
puts $listing "# spares of $level: region cluster instance master x_um y_um"
set clusters 0
set spares 0
foreach region $spare_regions {
  lassign $region region_name bx0 by0 bx1 by1 columns grid_rows
  lassign [lmap term [list $bx0 $by0 $bx1 $by1] {spare_edge $term}] rx0 ry0 rx1 ry1
  if {$rx1 <= $rx0 || $ry1 <= $ry0} {
    error "SPARE-FAULT region $region_name is empty: $rx0 $ry0 $rx1 $ry1 um"
  }
  puts [format "spare region %-6s %9.2f %9.2f %9.2f %9.2f um, %d x %d" $region_name $rx0 $ry0 $rx1 $ry1 $columns $grid_rows]
  for {set j 0} {$j < $grid_rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set cx [expr {round(($rx0 + ($i + 0.5) * ($rx1 - $rx0) / $columns) * $spare_dbu)}]
      set cy [expr {round(($ry0 + ($j + 0.5) * ($ry1 - $ry0) / $grid_rows) * $spare_dbu)}]
      # Free spot nearest the grid point
      set found {}
      set step [expr {5 * $spare_dbu}]
      for {set ring 0} {$ring <= $spare_search_rings && ![llength $found]} {incr ring} {
        set best {}
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
          for {set dy -$ring} {$dy <= $ring} {incr dy} {
            if {max(abs($dx), abs($dy)) != $ring} {
              continue
            }
            set x [expr {$cx + $dx * $step - $cluster_width / 2}]
            set y [expr {$cy + $dy * $step - $spare_rows * $row_height / 2}]
            if {$x < $rx0 * $spare_dbu || $x + $cluster_width > $rx1 * $spare_dbu
                || $y < $ry0 * $spare_dbu || $y + $spare_rows * $row_height > $ry1 * $spare_dbu} {
              continue
            }
            set x [expr {$core_x0 + (($x - $core_x0 + $site - 1) / $site) * $site}]
            set stack [spare_row_stack $rows $y $x [expr {$x + $cluster_width}]]
            if {![llength $stack]} {
              continue
            }
            set ky [lindex $stack 0]
            set box [list $x $ky [expr {$x + $cluster_width}] [expr {$ky + $spare_rows * $row_height}]]
            if {[spare_overlaps $box $obstacles]} {
              continue
            }
            set distance [expr {hypot($x + $cluster_width / 2 - $cx, $ky - $cy)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
              set best [list $distance $stack $x $box]
            }
          }
        }
        set found $best
      }
      if {![llength $found]} {
        error "SPARE-FAULT no free spot for a cluster near [spare_um $cx] [spare_um $cy] in $region_name"
      }
      lassign $found distance stack x box
      set ky [lindex $stack 0]
      lappend obstacles $box
      set cluster [format %s_%02d $region_name $clusters]
      incr clusters

      # Cells in their packed rows
      set index 0
      set ties {}
      set loads {}
      foreach item $packing {
        lassign $item master row offset
        set ry [expr {$ky + $row * $row_height}]
        set orient [lindex $stack [expr {$row + 1}]]
        set name [format "spare_%s_%02d" $cluster $index]
        set inst [odb::dbInst_create $spare_block $master $name]
        $inst setOrient $orient
        $inst setLocation [expr {$x + $offset}] $ry
        $inst setPlacementStatus FIRM
        incr index
        if {[$master getName] eq $spare_tie} {
          lappend ties $inst
        } else {
          foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
              lappend loads $iterm
            }
          }
          puts $listing [format "%s %s %s %s %.3f %.3f" $region_name $cluster $name [$master getName] \
            [spare_um [expr {$x + $offset}]] [spare_um $ry]]
          incr spares
        }
      }
      # Inputs shared out over the ties
      set tie_nets {}
      foreach tie $ties {
        set net [odb::dbNet_create $spare_block "[$tie getName]_low"]
        [$tie findITerm L_LO] connect $net
        lappend tie_nets $net
      }
      set load 0
      foreach iterm $loads {
        $iterm connect [lindex $tie_nets [expr {$load / $spare_tie_fanout}]]
        incr load
      }
    }
  }
}
close $listing

# Protection from repair and removal
# The flip-flops are marked in the clock tree stage once the tree is built,
# since a dont_touch register stops the tree builder.
set spare_cells {}
set spare_flops {}
foreach inst [$spare_block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    if {[[$inst getMaster] getName] in $spare_flop_masters} {
      lappend spare_flops [$inst getName]
    } else {
      lappend spare_cells [$inst getName]
    }
  }
}
set_dont_touch [get_cells $spare_cells]
set_dont_touch [get_nets spare_*_low]
global_connect
puts "spares: $clusters clusters, $spares cells, [llength $spare_flops] flip-flops"
