# ============================================================================
# scan_clock.tcl  Delays the scan clock into each domain mux
# ============================================================================

# The trees behind the domain muxes differ by several nanoseconds, which in
# shift turns every path between domains into a hold miss. Delay cells in
# front of the scan input of each early mux bring the mean register arrival
# of its domain to that of the latest domain, and the functional clocks keep
# their own trees untouched.

proc domain_clock_pins {mux} {
  set pins {}
  set queue [list [[[$::block findInst $mux] findITerm X] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL"} {
        lappend pins "[$inst getName]/CLK"
        continue
      }
      foreach output {X Y GCLK} {
        set term [$inst findITerm $output]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
          lappend queue [$term getNet]
        }
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set_mode shift
set domains [dict create]
foreach mux $cts_scan_muxes {
  set pins [domain_clock_pins $mux]
  if {![llength $pins]} {
    error "scan clock mux $mux reaches no register"
  }
  dict set domains $mux $pins
}

set latest 0.0
foreach mux $cts_scan_muxes {
  set latest [expr {max($latest, [mean_arrival [dict get $domains $mux]])}]
}

foreach mux $cts_scan_muxes {
  set pins  [dict get $domains $mux]
  set input [get_pins $mux/A1]
  lassign [[$block findInst $mux] getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set before [mean_arrival $pins]
  set added 0
  # The mux is kept as instantiated, so it is freed while its input is cut.
  unset_dont_touch [get_cells $mux]
  while {$latest - [mean_arrival $pins] > $cts_scan_tolerance} {
    if {$added == 40} {
      error "scan clock into $mux is still [format %.3f [expr {$latest - [mean_arrival $pins]}]] ns early after 40 delay cells"
    }
    insert_buffer -buffer_cell $cts_scan_delay_cell -load_pins $input -location $location -buffer_name scan_clock_delay
    estimate_parasitics -placement
    incr added
  }
  set_dont_touch [get_cells $mux]
  note "scan clock delay cells, [lindex [split $mux .] 1]" \
    [format "%d (mean arrival %.3f to %.3f ns)" $added $before [mean_arrival $pins]]
}
set_mode func
