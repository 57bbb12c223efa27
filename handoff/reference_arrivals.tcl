# ============================================================================
# reference_arrivals.tcl  Clock arrivals behind a level's port budgets
# ============================================================================

set out $::env(ARRIVALS_OUT)

proc fail {message} {
  puts "ARRIVAL-FAULT $message"
  exit 1
}

source [file join [file dirname [info script]] .. flow read_layout.tcl]
require_inputs [concat $::env(ARRIVAL_LEFS) $::env(ARRIVAL_LIBS) $::env(ARRIVAL_DEF) \
                  $::env(ARRIVAL_SPEF) $::env(ARRIVAL_SDC)]

# ----------------------------------------------------------------------------
# Routed layout with the views of one corner
# ----------------------------------------------------------------------------
read_layout $::env(ARRIVAL_LEFS) $::env(ARRIVAL_LIBS) $::env(ARRIVAL_DEF)
read_spef $::env(ARRIVAL_SPEF)

# ----------------------------------------------------------------------------
# Constraints, with each reference pin noted
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
set references {}
proc note_reference {command args} {
  set words [uplevel 1 [list $command {*}$args]]
  set at [lsearch -exact $words -reference_pin]
  if {$at >= 0} {
    dict set ::references [lindex $args 0] [lindex $words $at+1]
  }
  return $words
}
# at_mean_arrival comes into being when the SDC sources its helper, so it is
# wrapped right after that line.
rename source real_source
proc source {args} {
  set result [uplevel 1 [list real_source {*}$args]]
  if {[info commands ::at_mean_arrival] ne "" && [info commands ::real_at_mean_arrival] eq ""} {
    rename ::at_mean_arrival ::real_at_mean_arrival
    proc ::at_mean_arrival {clock} { note_reference ::real_at_mean_arrival $clock }
  }
  return $result
}
source $::env(ARRIVAL_SDC)
rename source {}
rename real_source source

# The timer keeps the reduced nets of the arrival search, so the parasitics
# are read again before the arrivals are taken, as the sign-off does.
read_spef $::env(ARRIVAL_SPEF)

# ----------------------------------------------------------------------------
# Early and late rising arrival at each reference pin
# ----------------------------------------------------------------------------
# A port delay counts from the clock at its source, where a generated clock
# already carries the latency from its master, so the arrivals are taken
# from there.
proc rising {clock pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    fail "no rising arrival of $clock at [get_full_name $pin]"
  }
  return [list $early $late]
}

set table [open $out w]
puts $table [format "%-12s %-60s %10s %10s" clock reference_pin early_ns late_ns]
dict for {clock pin} $references {
  lassign [rising $clock $pin] early late
  set source [lindex [[get_clocks $clock] sources] 0]
  lassign [rising $clock $source] source_early source_late
  puts $table [format "%-12s %-60s %10.6f %10.6f" $clock [get_full_name $pin] \
                 [expr {$early - $source_early}] [expr {$late - $source_late}]]
}
close $table
puts "reference pins: [dict size $references]"
