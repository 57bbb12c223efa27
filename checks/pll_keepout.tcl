# ============================================================================
# pll_keepout.tcl  PLL keep-out and own supply of the routed top
# ============================================================================

source [file dirname [info script]]/pll_load.tcl

set keepout_um    20.0
set own_supplies  {VDDPLL VSSPLL}
set own_layer     TopMetal1

set report [open $::env(PLL_REPORT) w]
set faults 0

proc fault {text} {
  puts $::report "fault   $text"
  puts "PLL-FAULT $text"
  incr ::faults
}

proc note {text} {
  puts $::report "        $text"
  puts $text
}

# ----------------------------------------------------------------------------
# Boxes
# ----------------------------------------------------------------------------
# An item is {kind layer x0 y0 x1 y1 group}, in database units. The boxes of
# one via share a group, so that its layers count as joined.
proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc where {item} {
  lassign $item kind layer x0 y0 x1 y1
  return "$kind on $layer ([um $x0], [um $y0]) to ([um $x1], [um $y1]) um"
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
        && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc touches {a b} {
  expr {[lindex $a 0] <= [lindex $b 2] && [lindex $b 0] <= [lindex $a 2]
        && [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]}
}

proc inside {a b} {
  expr {[lindex $a 0] >= [lindex $b 0] && [lindex $a 1] >= [lindex $b 1]
        && [lindex $a 2] <= [lindex $b 2] && [lindex $a 3] <= [lindex $b 3]}
}

proc near {box regions} {
  foreach region $regions {
    if {[touches $box $region]} {
      return 1
    }
  }
  return 0
}

proc via_items {via x y kind} {
  set group [incr ::item_groups]
  set items {}
  foreach box [$via getBoxes] {
    lappend items [list $kind [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                     [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] $group]
  }
  return $items
}

# Every wire, via, special wire and port shape of a net that touches one of
# the regions.
set item_groups 0
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]

proc net_items {net regions} {
  set items {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $::shape_iterator begin $wire
    while {[$::shape_iterator next $::shape]} {
      set box [list [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]]
      if {![near $box $regions]} {
        continue
      }
      if {[$::shape isVia]} {
        set via [$::shape getTechVia]
        if {$via eq "NULL"} {
          set via [$::shape getVia]
        }
        lassign [$::shape getViaXY] x y
        lappend items {*}[via_items $via $x $y via]
      } else {
        lappend items [list wire [[$::shape getTechLayer] getName] {*}$box [incr ::item_groups]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {![near $box $regions]} {
        continue
      }
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        lappend items {*}[via_items $via $x $y "special via"]
      } else {
        lappend items [list "special wire" [[$sbox getTechLayer] getName] {*}$box [incr ::item_groups]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pbox [$bpin getBoxes] {
        set box [list [$pbox xMin] [$pbox yMin] [$pbox xMax] [$pbox yMax]]
        if {[near $box $regions]} {
          lappend items [list "port [$bterm getName]" [[$pbox getTechLayer] getName] {*}$box [incr ::item_groups]]
        }
      }
    }
  }
  return $items
}

# ----------------------------------------------------------------------------
# PLL outline, keep-out and pins
# ----------------------------------------------------------------------------
set outline [$pll getBBox]
set margin [expr {round($keepout_um * $dbu)}]
set keepout [list [expr {[$outline xMin] - $margin}] [expr {[$outline yMin] - $margin}] \
                  [expr {[$outline xMax] + $margin}] [expr {[$outline yMax] + $margin}]]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
note "PLL [$pll getName] outline ([um [$outline xMin]], [um [$outline yMin]]) to ([um [$outline xMax]], [um [$outline yMax]]) um"
note "keep-out ([um [lindex $keepout 0]], [um [lindex $keepout 1]]) to ([um [lindex $keepout 2]], [um [lindex $keepout 3]]) um, $keepout_um um round the outline"

# Pin shapes of the PLL, by pin name
set pll_pins [dict create]
set pll_signal_nets [dict create]
foreach iterm [$pll getITerms] {
  set mterm [$iterm getMTerm]
  set pin [$mterm getName]
  set items {}
  foreach mpin [$mterm getMPins] {
    foreach mbox [$mpin getGeometry] {
      set rect [$mbox getBox]
      [$pll getTransform] apply $rect
      lappend items [list "pin [$pll getName]/$pin" [[$mbox getTechLayer] getName] \
                       [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [incr item_groups]]
    }
  }
  dict set pll_pins $pin $items
  if {[$mterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
    dict set pll_signal_nets [[$iterm getNet] getName] $pin
  }
}

# The PLL's own signal nets reach its east pins through the keep-out, so
# their shapes may lie east of those pins, and nowhere else in it. A wire on
# the first track over a pin can reach half its width west of the pin, so the
# strip starts 0.5 um short of the pins.
set strip_x0 [lindex $keepout 2]
dict for {net pin} $pll_signal_nets {
  foreach item [dict get $pll_pins $pin] {
    if {[lindex $item 2] < [$outline xMax] - 2 * $dbu} {
      fault "[where $item] is not on the PLL's east edge"
    }
    set strip_x0 [expr {min($strip_x0, [lindex $item 2])}]
  }
}
set strip_x0 [expr {$strip_x0 - round(0.5 * $dbu)}]
note "PLL signal nets: [lsort [dict keys $pll_signal_nets]], allowed from x = [um $strip_x0] um eastwards"

# ----------------------------------------------------------------------------
# Own supplies: nets, pins and shapes
# ----------------------------------------------------------------------------
set supply_items [dict create]
set supply_regions {}
foreach name $own_supplies {
  if {![dict exists $pll_pins $name] || ![llength [dict get $pll_pins $name]]} {
    error "PLL-ERROR $pll_master has no pin $name"
  }
  set net [[$pll findITerm $name] getNet]
  if {$net eq "NULL"} {
    fault "[$pll getName]/$name is not connected"
  } elseif {[$net getName] ne $name} {
    fault "[$pll getName]/$name is on net [$net getName], not on its own net $name"
  }
  set items [dict get $pll_pins $name]
  set own [$block findNet $name]
  if {$own ne "NULL"} {
    set items [concat [net_items $own [list $die_box]] $items]
  }
  # A supply that has joined a grid is reported, and only its pin is traced
  # further, since the checks below compare every pair of its shapes.
  if {[llength $items] > 400} {
    fault "$name has [llength $items] shapes, far more than a strap from the die edge to its pin"
    set items [dict get $pll_pins $name]
  }
  dict set supply_items $name $items
  foreach item $items {
    lappend supply_regions [lrange $item 2 5]
  }
}

# The two own supplies must not touch each other either
foreach item [dict get $supply_items [lindex $own_supplies 0]] {
  foreach other [dict get $supply_items [lindex $own_supplies 1]] {
    if {[lindex $other 1] eq [lindex $item 1] && [touches [lrange $item 2 5] [lrange $other 2 5]]} {
      fault "[lindex $own_supplies 0] [where $item] touches [lindex $own_supplies 1] [where $other]"
    }
  }
}

# ----------------------------------------------------------------------------
# Instances in the keep-out
# ----------------------------------------------------------------------------
set cells 0
foreach inst [$block getInsts] {
  if {$inst eq $pll} {
    continue
  }
  set bbox [$inst getBBox]
  set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  if {[overlaps $box $keepout]} {
    fault "cell [$inst getName] ([[$inst getMaster] getName]) at ([um [lindex $box 0]], [um [lindex $box 1]]) to ([um [lindex $box 2]], [um [lindex $box 3]]) um"
    incr cells
  }
}

# ----------------------------------------------------------------------------
# Shapes of other nets in the keep-out or on an own supply
# ----------------------------------------------------------------------------
set core_shapes 0
set net_shapes [dict create]
set signal_shapes 0
set shorts 0
set regions [concat [list $keepout] $supply_regions]
foreach net [$block getNets] {
  set name [$net getName]
  if {$name in $own_supplies} {
    continue
  }
  set pll_net [dict exists $pll_signal_nets $name]
  foreach item [net_items $net $regions] {
    set box [lrange $item 2 5]
    if {[overlaps $box $keepout]} {
      if {$pll_net && [lindex $box 0] >= $strip_x0} {
        incr signal_shapes
      } else {
        fault "net $name ([$net getSigType]) [where $item] in the keep-out"
        incr core_shapes
        dict incr net_shapes $name
      }
    }
    dict for {supply others} $supply_items {
      foreach other $others {
        if {[lindex $other 1] eq [lindex $item 1] && [touches $box [lrange $other 2 5]]} {
          fault "net $name [where $item] touches $supply [where $other]"
          incr shorts
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Own supplies: only the path from the die edge to the PLL pin
# ----------------------------------------------------------------------------
proc find {parents index} {
  while {[lindex $parents $index] != $index} {
    set index [lindex $parents $index]
  }
  return $index
}

set supply_faults 0
foreach name $own_supplies {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fault "net $name does not exist"
    incr supply_faults
    continue
  }
  set before $faults

  # Instance pins and ports
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $pll} {
      fault "$name joins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set edge_ports 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pbox [$bpin getBoxes] {
        if {[$pbox xMin] == [$die xMin]} {
          incr edge_ports
        } else {
          fault "$name port [$bterm getName] at ([um [$pbox xMin]], [um [$pbox yMin]]) um is not on the west die edge"
        }
      }
    }
  }
  if {!$edge_ports} {
    fault "$name has no port on the west die edge"
  }

  # Each shape lies on the pin's layer between the west edge and the pin
  set pins [dict get $pll_pins $name]
  set corridors {}
  foreach pin $pins {
    lappend corridors [list [$die xMin] [lindex $pin 3] [lindex $pin 4] [lindex $pin 5]]
  }
  set items [dict get $supply_items $name]
  foreach item $items {
    if {[string match "pin *" [lindex $item 0]]} {
      continue
    }
    if {[lindex $item 1] ne $own_layer} {
      fault "$name [where $item] is not on $own_layer"
    }
    set box [lrange $item 2 5]
    set within 0
    foreach corridor $corridors {
      if {[inside $box $corridor]} {
        set within 1
      }
    }
    if {!$within} {
      fault "$name [where $item] lies outside the path from the west die edge to the PLL pin"
    }
  }

  # Connectivity: every shape joins a port on the die edge to the PLL pin
  set count [llength $items]
  set parents {}
  for {set i 0} {$i < $count} {incr i} {
    lappend parents $i
  }
  for {set i 0} {$i < $count} {incr i} {
    set a [lindex $items $i]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set b [lindex $items $j]
      if {([lindex $a 1] eq [lindex $b 1] && [touches [lrange $a 2 5] [lrange $b 2 5]])
          || [lindex $a 6] == [lindex $b 6]} {
        lset parents [find $parents $i] [find $parents $j]
      }
    }
  }
  set with_pin {}
  set with_edge {}
  for {set i 0} {$i < $count} {incr i} {
    set item [lindex $items $i]
    if {[string match "pin *" [lindex $item 0]]} {
      lappend with_pin [find $parents $i]
    } elseif {[string match "port *" [lindex $item 0]] && [lindex $item 2] == [$die xMin]} {
      lappend with_edge [find $parents $i]
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    set root [find $parents $i]
    if {$root ni $with_pin || $root ni $with_edge} {
      fault "$name [where [lindex $items $i]] does not join the west die edge to the PLL pin"
    }
  }
  set shapes [expr {$count - [llength $pins]}]
  note "$name: $shapes shapes with its ports, [llength [$net getITerms]] instance pin, $edge_ports ports on the west edge"
  incr supply_faults [expr {$faults - $before}]
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
dict for {name count} $net_shapes {
  note [format "%-40s %d shapes in the keep-out" $name $count]
}
note "cells in the keep-out                    $cells"
note "core net shapes in the keep-out          $core_shapes, on [dict size $net_shapes] nets"
note "PLL signal net shapes in the east strip  $signal_shapes (allowed)"
note "shapes touching an own supply            $shorts"
note "own supply faults                        $supply_faults"
if {$faults} {
  puts $report "result  FAIL, $faults faults"
  close $report
  puts "PLL keep-out check: $faults faults"
  exit 1
}
puts $report "result  pass"
close $report
puts "PLL keep-out check: pass"
