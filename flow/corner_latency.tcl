# ============================================================================
# corner_latency.tcl  Clock arrivals and hold at the fast corner of a session
# ============================================================================
# With several corners in one session, a divided clock could take the slow
# corner's latency up to its divider at the fast corner too, and the flow's
# hold repair would then mend misses that a session of one corner does not
# see. The layout stages load slow and fast together, so this report gives,
# for the session it runs in, each clock's register arrivals at the fast
# corner and the worst hold slack of each path group there, to be compared
# with the same report of a session with the fast corner alone.

source [file dirname [info script]]/common.tcl
load_design $build/8_fill.odb 1
set scene {}
if {[llength $corners] > 1} {
  foreach corner $corners {
    read_spef -corner $corner $build/parasitics/$corner.spef
  }
  set scene [list -scene fast]
} else {
  read_spef $build/parasitics/$::env(CORNER).spef
}
set_propagated_clock [all_clocks]

set out [open $::env(LATENCY_REPORT) w]
puts $out "session corners: [expr {[llength $corners] > 1 ? $corners : $::env(CORNER)}], figures at fast, ns"
puts $out [format "%-12s %6s %10s %10s %10s %10s" clock pins early_min early_mean late_mean late_max]
foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
  set pins [all_registers -clock $clock -clock_pins]
  if {![llength $pins]} {
    continue
  }
  set early {}
  set late {}
  foreach pin $pins {
    with_output_to_variable text {report_arrival {*}$scene -digits 4 $pin}
    if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> low high]} {
      error "no rising arrival of $clock at [get_full_name $pin]"
    }
    lappend early $low
    lappend late $high
  }
  set count [llength $pins]
  puts $out [format "%-12s %6d %10.4f %10.4f %10.4f %10.4f" $clock $count \
    [tcl::mathfunc::min {*}$early] [expr {[tcl::mathop::+ {*}$early] / $count}] \
    [expr {[tcl::mathop::+ {*}$late] / $count}] [tcl::mathfunc::max {*}$late]]
}
with_output_to_variable text {
  report_checks -path_delay min {*}$scene -format end -group_path_count 1 -digits 4
}
puts $out "worst hold by path group at fast:"
set group {}
set groups 0
foreach line [split $text \n] {
  if {[regexp {min_delay/hold group (\S+)} $line -> group]} {
    continue
  }
  if {$group ne {} && [regexp {^(\S+) .*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} {
    puts $out [format "  %-16s %9s  %s" $group $slack $endpoint]
    set group {}
    incr groups
  }
}
if {!$groups} {
  error "no hold path read from report_checks"
}
close $out
