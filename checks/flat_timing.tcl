# ============================================================================
# flat_timing.tcl  Setup and hold slack over both levels, flat
# ============================================================================

source [file dirname [info script]]/flat_design.tcl

# ----------------------------------------------------------------------------
# Worst slack of each path group
# ----------------------------------------------------------------------------
proc group_slacks {delay} {
  with_output_to_variable text {report_checks -path_delay $delay -format slack_only -digits 3}
  set slacks {}
  set table 0
  foreach line [split $text "\n"] {
    if {[string match ---* $line]} {
      set table 1
    } elseif {$table && [string trim $line] ne ""} {
      if {![regexp {^(\S.*\S)\s+(-?[0-9]+\.[0-9]+)$} $line -> group slack]} {
        fail "slack table line not understood: $line"
      }
      dict set slacks $group $slack
    }
  }
  if {![dict size $slacks]} {
    fail "no $delay path found"
  }
  return $slacks
}

set setup [group_slacks max]
set hold  [group_slacks min]
foreach group $::env(FLAT_GROUPS) {
  foreach {side slacks} [list setup $setup hold $hold] {
    if {![dict exists $slacks $group]} {
      fail "path group $group has no $side path"
    }
  }
}

# The table and the timer's own worst slack must agree.
set worst_setup [tcl::mathfunc::min {*}[dict values $setup]]
set worst_hold  [tcl::mathfunc::min {*}[dict values $hold]]
foreach {side worst delay} [list setup $worst_setup max hold $worst_hold min] {
  set timer [expr {[sta::worst_slack_cmd $delay] * 1e9}]
  if {abs($timer - $worst) > 0.0015} {
    fail "worst $side slack $worst in the table, [format %.4f $timer] from the timer"
  }
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
set name flat_${mode}_$corner
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $out/${name}_setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 > $out/${name}_hold.rpt

proc worst_endpoint {delay} {
  with_output_to_variable text {report_checks -path_delay $delay -format end -group_path_count 1 -sort_by_slack}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) .*\s-?[0-9.]+ \((MET|VIOLATED)\)$} $line -> endpoint]} {
      return $endpoint
    }
  }
  fail "no endpoint in the $delay report"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set row [open $out/$name.txt w]
puts $row [format "%-6s %-5s %-5s %8.3f %8s  %s" $mode $corner setup $worst_setup \
             [expr {$worst_setup < 0 ? "FAIL" : "pass"}] [worst_endpoint max]]
puts $row [format "%-6s %-5s %-5s %8.3f %8s  %s" $mode $corner hold $worst_hold \
             [expr {$worst_hold < 0 ? "FAIL" : "pass"}] [worst_endpoint min]]
close $row

set groups [open $out/${name}_groups.txt w]
puts $groups [format "%-16s %8s %8s" group setup hold]
foreach group [lsort -unique [concat [dict keys $setup] [dict keys $hold]]] {
  puts $groups [format "%-16s %8s %8s" $group \
                  [expr {[dict exists $setup $group] ? [dict get $setup $group] : "-"}] \
                  [expr {[dict exists $hold $group] ? [dict get $hold $group] : "-"}]]
}
close $groups

# ----------------------------------------------------------------------------
# Enables of the kit's clock gates
# ----------------------------------------------------------------------------
# The gating checks (enable setup to the gate's clock, and hold after it)
# are in their clock's group above. Their own worst slacks are written apart.
set gate_pins {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  lappend gate_pins [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
}
set gates [open $out/${name}_gates.txt w]
puts $gates [format "%-6s %-5s %6d gates" $mode $corner [llength $gate_pins]]
foreach delay {max min} {
  if {![llength $gate_pins]} {
    break
  }
  with_output_to_variable text {report_checks -to $gate_pins -path_delay $delay -format end -digits 3 \
                                  -sort_by_slack -group_path_count 1}
  set found 0
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) .*\s(-?[0-9]+\.[0-9]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} {
      puts $gates [format "%-6s %-5s %-5s %8.3f  %s" $mode $corner [expr {$delay eq "max" ? "setup" : "hold"}] $slack $endpoint]
      set found 1
      break
    }
  }
  if {!$found} {
    fail "no $delay gating check at the clock gates"
  }
}
close $gates

# ----------------------------------------------------------------------------
# Worst slack at each interface's ports
# ----------------------------------------------------------------------------
proc port_slack {direction patterns delay} {
  set ports [get_ports -quiet $patterns -filter [expr {$direction eq "from" ? "direction == input" : "direction == output"}]]
  if {![llength $ports]} {
    return "-"
  }
  set paths [find_timing_paths -$direction $ports -path_delay $delay -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    return "-"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

set interfaces [open $out/${name}_ports.txt w]
puts $interfaces [format "%-34s %8s %8s" ports setup hold]
foreach {label direction patterns} $::env(FLAT_INTERFACES) {
  puts $interfaces [format "%-34s %8s %8s" $label \
    [port_slack $direction $patterns max] [port_slack $direction $patterns min]]
}
close $interfaces

if {$worst_setup < 0 || $worst_hold < 0} {
  fail "negative slack in $mode at $corner: setup $worst_setup, hold $worst_hold ns"
}
