# ============================================================================
# write_sdc.tcl  Self-contained SDC with reference arrivals as values
# ============================================================================

lassign $argv source_sdc arrivals_file out title

proc fail {message} {
  puts stderr "SDC-FAULT $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Reference arrivals of one mode and corner
# ----------------------------------------------------------------------------
set arrivals {}
if {$arrivals_file ne "-"} {
  set table [open $arrivals_file]
  gets $table
  while {[gets $table line] >= 0} {
    if {[llength $line] != 4} {
      fail "arrival line not understood: $line"
    }
    lassign $line clock pin early late
    dict set arrivals $clock [list $pin $early $late]
  }
  close $table
}

# ----------------------------------------------------------------------------
# Commands of the source
# ----------------------------------------------------------------------------
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_clocks all_inputs
             all_outputs all_registers current_design}
set constraints {create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
                 set_case_analysis set_max_fanout set_max_transition set_max_capacitance
                 set_timing_derate set_driving_cell set_load set_input_delay set_output_delay
                 set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups
                 set_disable_timing set_clock_latency set_clock_transition set_input_transition
                 group_path set_clock_sense set_sense set_logic_zero set_logic_one}

set sdc [interp create -safe]
set commands {}

# A query stands in as a marker, so that a list of several can be told apart.
set query_text {}
foreach query $queries {
  $sdc alias $query apply {{name args} {
    set marker "@Q[dict size $::query_text]@"
    dict set ::query_text $marker "\[[list $name {*}$args]\]"
    return $marker
  }} $query
}
foreach command $constraints {
  $sdc alias $command apply {{sdc name args} {
    set frame [$sdc eval {info frame -1}]
    set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
    lappend ::commands [list $line $name $args]
    return ""
  }} $sdc $command
}
$sdc alias source apply {{sdc path} {
  if {[file tail $path] ne "sdc.tcl"} {
    fail "source of $path is not handled"
  }
  $sdc eval {proc at_mean_arrival {clock} { return [list -clock $clock -reference_pin @$clock] }}
}} $sdc
$sdc eval {proc mean_clock_arrival {args} { error "mean_clock_arrival is not handled" }}
$sdc eval {set ::clock_tree_built 1}

# The safe interpreter has no source of its own, so the file is read here and
# evaluated with its line numbers kept.
set handle [open $source_sdc]
set text [read $handle]
close $handle
set lines [split $text "\n"]
if {[catch {$sdc invokehidden -global source $source_sdc} message]} {
  fail "$source_sdc: $message"
}

# ----------------------------------------------------------------------------
# Port delays against the measured arrivals
# ----------------------------------------------------------------------------
proc resolve {name words} {
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    return [list $words ""]
  }
  set clock [string range [lindex $words $at+1] 1 end]
  if {![dict exists $::arrivals $clock]} {
    fail "no measured arrival of $clock for $name"
  }
  lassign [dict get $::arrivals $clock] pin early late
  set words [lreplace $words $at $at+1]
  set at [lsearch -regexp $words {^-(max|min)$}]
  if {$at < 0} {
    fail "$name on $clock without -max or -min"
  }
  set side [lindex $words $at]
  set value [lindex $words $at+1]
  if {![string is double -strict $value]} {
    fail "$name on $clock with a delay that is not a number: $value"
  }

  # The timer takes the reference pin's late arrival for every maximum delay
  # and its early one for every minimum delay, on outputs as on inputs, so the
  # values follow it.
  switch -- $name,$side {
    set_input_delay,-max  { set value [expr {$value + $late}] }
    set_input_delay,-min  { set value [expr {$value + $early}] }
    set_output_delay,-max { set value [expr {$value - $late}] }
    set_output_delay,-min { set value [expr {$value - $early}] }
    default               { fail "$name counted from a reference pin" }
  }
  set words [lreplace $words $at+1 $at+1 [format %.4f $value]]
  return [list $words $clock]
}

proc word {text} {
  if {[regexp {^\s*(@Q\d+@\s*)+$} $text]} {
    set parts [lmap marker $text {dict get $::query_text $marker}]
    return [expr {[llength $parts] == 1 ? [lindex $parts 0] : "\[concat [join $parts { }]\]"}]
  }
  if {[string match *@Q* $text]} {
    fail "a query inside a word is not handled: $text"
  }
  if {[string is double -strict $text] && ![string is integer -strict $text]} {
    return [format %.6g $text]
  }
  return [list $text]
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
set sdc_out [open $out w]
puts $sdc_out "# Generated by make handoff from $source_sdc; not for editing"
puts $sdc_out "# [string repeat = 76]"
puts $sdc_out "# [file tail $out]  $title"
puts $sdc_out "# [string repeat = 76]"
if {[dict size $arrivals]} {
  puts $sdc_out ""
  puts $sdc_out "# Port budgets that count from the mean register arrival carry the arrival of"
  puts $sdc_out "# the register nearest that mean, measured on the routed layout in this corner"
  puts $sdc_out "# and counted from the clock at its source."
  puts $sdc_out "#"
  set width [tcl::mathfunc::max {*}[lmap values [dict values $arrivals] {string length [lindex $values 0]}]]
  puts $sdc_out [format "# %-12s %-*s %8s %8s" clock $width "reference pin" early late]
  dict for {clock values} $arrivals {
    lassign $values pin early late
    puts $sdc_out [format "# %-12s %-*s %8.4f %8.4f" $clock $width $pin $early $late]
  }
}

# Comments of the source between two commands go along, the banner excepted.
set previous 3
foreach command $commands {
  lassign $command line name words
  set skipped 0
  for {set at $previous} {$at < $line - 1} {incr at} {
    set source_line [lindex $lines $at]
    if {[string match "#*" [string trim $source_line]]} {
      if {$skipped} {
        puts $sdc_out ""
        set skipped 0
      }
      puts $sdc_out [string trim $source_line]
    } elseif {[string trim $source_line] eq ""} {
      set skipped 1
    }
  }
  if {$skipped} {
    puts $sdc_out ""
  }
  if {$line > $previous} {
    set previous $line
  }
  lassign [resolve $name $words] words clock
  puts $sdc_out [join [concat $name [lmap text $words {word $text}]] " "]
}
close $sdc_out
puts "$out: [llength $commands] constraints, [dict size $arrivals] reference arrivals"
