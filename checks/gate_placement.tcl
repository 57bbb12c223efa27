# ============================================================================
# gate_placement.tcl  Inferred clock gates, leaf buffers and banks
# ============================================================================

set design $::env(GATE_DESIGN)
if {![file isfile $design]} {
  error "GATE-FAULT routed level $design does not exist"
}
foreach lef $::env(GATE_LEFS) {
  if {![file isfile $lef]} {
    error "GATE-FAULT LEF $lef does not exist"
  }
  read_lef $lef
}
read_def $design

set gate_masters $::env(GATE_MASTERS)
set leaf_masters $::env(GATE_LEAF_MASTERS)
set kept_names   $::env(GATE_KEPT)
set reach_um     $::env(GATE_REACH_UM)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report [open $::env(GATE_REPORT) w]
set faults 0

proc fault {text} {
  puts $::report "GATE-FAULT $text"
  puts "GATE-FAULT $text"
  incr ::faults
}

proc loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {first second} {
  lassign $first x0 y0
  lassign $second x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Each gate: one leaf buffer, register clock pins behind it, all near
# ----------------------------------------------------------------------------
set gates 0
set registers 0
set farthest 0.0
set farthest_gate ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $gate_masters} {
    continue
  }
  set kept 0
  foreach pattern $kept_names {
    if {[string match $pattern [$inst getName]]} {
      set kept 1
    }
  }
  if {$kept} {
    continue
  }
  incr gates
  set name [$inst getName]
  set gated [loads [[$inst findITerm GCLK] getNet]]
  if {[llength $gated] != 1} {
    fault "$name drives [llength $gated] pins, one leaf buffer expected"
    continue
  }
  set buffer [[lindex $gated 0] getInst]
  if {[[$buffer getMaster] getName] ni $leaf_masters} {
    fault "$name drives [$buffer getName] ([[$buffer getMaster] getName]), not a leaf buffer"
    continue
  }
  set bank {}
  foreach iterm [loads [[$buffer findITerm X] getNet]] {
    set register [$iterm getInst]
    if {![regexp {^sg13g2_s?df} [[$register getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
      fault "leaf buffer [$buffer getName] of $name drives [$register getName]/[[$iterm getMTerm] getName], not a register clock pin"
      continue
    }
    lappend bank [centre $register]
  }
  if {![llength $bank]} {
    fault "$name has no register behind it"
    continue
  }
  incr registers [llength $bank]
  set x 0.0
  set y 0.0
  foreach point $bank {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set middle [list [expr {$x / [llength $bank]}] [expr {$y / [llength $bank]}]]
  foreach {cell what} [list $inst gate $buffer "leaf buffer"] {
    set away [distance [centre $cell] $middle]
    if {$away > $farthest} {
      set farthest $away
      set farthest_gate $name
    }
    if {$away > $reach_um} {
      fault [format "%s %s stands %.1f um from the centre of its bank, limit %.1f" $what [$cell getName] $away $reach_um]
    }
  }
}

puts $report [format "%-40s %d" "inferred gates" $gates]
puts $report [format "%-40s %d" "registers behind them" $registers]
puts $report [format "%-40s %.1f um (%s)" "farthest gate or buffer from its bank" $farthest $farthest_gate]
puts $report [format "%-40s %.1f um" "limit" $reach_um]
if {$faults} {
  puts $report "result  FAIL ($faults faults)"
} else {
  puts $report "result  pass"
}
close $report
puts "gate placement: $gates gates, $registers registers, farthest [format %.1f $farthest] um, $faults faults"
if {$faults} {
  exit 1
}
