# ============================================================================
# metal_eco.tcl  Metal-only change of the routed top on its spares
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/fill_shapes.tcl
load_design $::env(ECO_START) 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
open_report $build/metal_eco_report.txt

set fill_before [llength [$block getFills]]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
set taps [dict create]
foreach {name net_name function} $eco_taps {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "ECO-FAULT tap $name: net $net_name is not in the start database"
  }
  dict set taps $name $net
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# A spare is free while its outputs drive nothing.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The free spare of a master in a cluster nearest the existing cells that a
# gate connects to
proc nearest_spare {block master cluster anchors} {
  set xs {}
  set ys {}
  foreach anchor $anchors {
    lassign [centre $anchor] x y
    lappend xs $x
    lappend ys $y
  }
  set px [expr {[llength $xs] ? [tcl::mathop::+ {*}$xs] / [llength $xs] : 0}]
  set py [expr {[llength $ys] ? [tcl::mathop::+ {*}$ys] / [llength $ys] : 0}]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match spare_${cluster}_* [$inst getName]] || ![string match $master [[$inst getMaster] getName]]
        || ![spare_free $inst]} {
      continue
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO-FAULT no free $master spare in $cluster"
  }
  return [list $best $best_distance]
}

# Clock leaf and reset net of a domain nearest a point, with room for one
# more load under the fanout limit
proc under_limit {net} {
  return [expr {[llength [$net getITerms]] - 1 < $::eco_max_fanout}]
}

proc nearest_net {candidates point} {
  lassign $point px py
  set best ""
  set best_distance 0
  foreach {net x y} $candidates {
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc domain_nets {block domain point} {
  lassign [dict get $::eco_domains $domain] leaf_pattern registers
  set leaves {}
  set resets {}
  foreach net [$block getNets] {
    if {[string match $leaf_pattern [$net getName]] && [under_limit $net]} {
      lappend leaves $net {*}[centre [[$net getFirstOutput] getInst]]
    }
  }
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [string match spare_* [$inst getName]]} {
      continue
    }
    foreach pattern $registers {
      if {[string match $pattern [$inst getName]] && [under_limit [$iterm getNet]]} {
        lappend resets [$iterm getNet] {*}[centre $inst]
        break
      }
    }
  }
  if {![llength $leaves] || ![llength $resets]} {
    error "ECO-FAULT no clock leaf or reset net of $domain under the fanout limit"
  }
  return [list [nearest_net $leaves $point] [nearest_net $resets $point]]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Nets that lose a pin are routed again whole. Nets that only gain one keep
# their wires and gain a branch.

set nets [dict create]
set changed [dict create]
set moved {}
set used {}
proc new_net {name} {
  if {![dict exists $::nets $name]} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
      error "ECO-FAULT net $name exists in the start database"
    }
    dict set ::nets $name $net
  }
  return [dict get $::nets $name]
}

proc resolve {name} {
  if {[dict exists $::taps $name]} {
    return [dict get $::taps $name]
  }
  if {[string match eco_* $name]} {
    return [new_net $name]
  }
  error "ECO-FAULT $name is neither a tap nor a new net"
}

# Spare ties are dont_touch nets, and stay so.
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] lost
    lappend ::moved [list [$old getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  $iterm connect $net
  if {![dict exists $::changed [$net getName]]} {
    dict set ::changed [$net getName] gained
  }
}

set clock_sinks {}
set spare_handle [open $build/spares_used.txt w]
puts $spare_handle "# spares in use: gate instance master x_um y_um distance_um (to the existing cells it connects to)"
foreach gate $eco_gates {
  lassign $gate name master inputs output_pin output_net domain cluster
  set anchors {}
  foreach {pin net_name} $inputs {
    if {[dict exists $taps $net_name]} {
      lappend anchors [[[dict get $taps $net_name] getFirstOutput] getInst]
    }
  }
  foreach rewire $eco_rewires {
    if {[lindex $rewire 2] eq $output_net} {
      lappend anchors [$block findInst [lindex $rewire 0]]
    }
  }
  lassign [nearest_spare $block $master $cluster $anchors] inst distance
  $inst setDoNotTouch 0
  foreach {pin net_name} $inputs {
    if {$net_name eq "tie"} {
      continue
    }
    move_pin [$inst findITerm $pin] [resolve $net_name]
  }
  if {$domain ne ""} {
    lassign [domain_nets $block $domain [centre $inst]] leaf reset
    set sinks [expr {[llength [$leaf getITerms]] - 1}]
    move_pin [$inst findITerm CLK] $leaf
    move_pin [$inst findITerm RESET_B] $reset
    lassign [centre [[$leaf getFirstOutput] getInst]] lx ly
    lassign [centre $inst] sx sy
    lappend clock_sinks [format "%-16s %-20s %-26s %2d %8.1f" $name [$inst getName] [$leaf getName] $sinks \
      [expr {double(abs($lx - $sx) + abs($ly - $sy)) / $dbu}]]
  }
  move_pin [$inst findITerm $output_pin] [resolve $output_net]
  $inst setDoNotTouch 1
  lassign [$inst getLocation] x y
  puts $spare_handle [format "%-16s %-20s %-16s %9.3f %9.3f %8s" $name [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {[llength $anchors] ? [format %.1f [expr {double($distance) / $dbu}]] : "-"}]]
  lappend used [$inst getName]
}
close $spare_handle
set handle [open $build/eco_clock_sinks.txt w]
puts $handle "# new clock sinks: gate instance leaf sinks_before distance_um (leaf buffer to flip-flop)"
puts $handle [join $clock_sinks \n]
close $handle

foreach rewire $eco_rewires {
  lassign $rewire inst_name pin net_name old_tap
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO-FAULT $inst_name is not in the start database"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne [dict get $taps $old_tap]} {
    error "ECO-FAULT $inst_name/$pin is on [[$iterm getNet] getName], not on $old_tap"
  }
  move_pin $iterm [resolve $net_name]
}

# Every net of the change within the fanout limit, and every new net driven
dict for {name state} $changed {
  set net [$block findNet $name]
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  if {[$net getSigType] ne "GROUND" && [$net getSigType] ne "POWER" && $loads > $eco_max_fanout
      && ![string match spare_* [[[$net getFirstOutput] getInst] getName]]} {
    error "ECO-FAULT $name drives $loads loads"
  }
  if {[$net getFirstOutput] eq "NULL"} {
    error "ECO-FAULT $name has no driver"
  }
}

# ----------------------------------------------------------------------------
# Room for the new wires
# ----------------------------------------------------------------------------
set fill_margin [expr {round($eco_fill_margin * $dbu)}]
set cleared {}
dict for {name state} $changed {
  set net [$block findNet $name]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  lappend cleared [list [expr {[tcl::mathfunc::min {*}$xs] - $fill_margin}] [expr {[tcl::mathfunc::min {*}$ys] - $fill_margin}] \
                        [expr {[tcl::mathfunc::max {*}$xs] + $fill_margin}] [expr {[tcl::mathfunc::max {*}$ys] + $fill_margin}]]
}
proc fill_in_boxes {block layers boxes} {
  set hits {}
  foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] ni $layers} {
      continue
    }
    set rect [$fill getRect]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$rect xMin] < $x1 && $x0 < [$rect xMax] && [$rect yMin] < $y1 && $y0 < [$rect yMax]} {
        lappend hits $fill
        break
      }
    }
  }
  return $hits
}
set removed [fill_in_boxes $block $eco_layers $cleared]
foreach fill $removed {
  odb::dbFill_destroy $fill
}
note "fill shapes taken out" [llength $removed]

# ----------------------------------------------------------------------------
# Outputs for the route
# ----------------------------------------------------------------------------
# The router takes the changed nets alone, from a DEF in which every other
# net is held (flow/eco_route.py), which also cuts the wires of a net that
# lost a pin back to its other pins. The finish stage fills the cleared boxes
# again.
set handle [open $build/eco_nets.txt w]
dict for {name state} $changed {
  puts $handle [format "%-40s %s" $name $state]
}
close $handle
set handle [open $build/eco_moved.txt w]
foreach pin $moved {
  puts $handle [join $pin " "]
}
close $handle
set handle [open $build/eco_cleared.tcl w]
puts $handle "set eco_cleared {$cleared}"
close $handle

note "spares used" [llength $used]
note "nets of the change" [dict size $changed]
note "of which new" [dict size $nets]
write_db $build/eco_edit.odb
write_def $build/eco_edit.def
close $report
