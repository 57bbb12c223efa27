# ============================================================================
# reset_assertion.tcl  Core and AXI resets timed as they assert
# ============================================================================

source [file dirname [info script]]/flat_design.tcl

# The core and AXI resets assert at a clock edge and clear registers that the
# other domain samples, so the paths through the clear pins are timed here.
set sta_preset_clear_arcs_enabled 1

set sources {}
foreach pattern $::env(RESET_SOURCES) {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} {
    fail "no reset source pin matches $pattern"
  }
  lappend sources {*}$pins
}

# The register file samples the core, and its push word samples the slave,
# across the reset of either. Paths through a clear must exist.
set data_pins [get_pins -quiet $::env(RESET_TARGETS)]
set clears [get_pins -quiet $::env(RESET_CLEARS)]
if {![llength $clears] || ![llength $data_pins]} {
  fail "no clear pin or no register file data pin matches"
}
with_output_to_variable through {
  report_checks -from $sources -through $clears -to $data_pins -path_delay max -format end
}
if {![regexp {\((MET|VIOLATED)\)} $through]} {
  fail "no path from the reset sources through a clear pin into the register file"
}

# ----------------------------------------------------------------------------
# Worst path from the reset sources into any register's data
# ----------------------------------------------------------------------------
proc worst {delay} {
  with_output_to_variable text {
    report_checks -from $::sources -to $::data_pins -path_delay $delay -format end -sort_by_slack -group_path_count 1
  }
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) .*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} {
      return [list $slack $endpoint]
    }
  }
  fail "no $delay path from the reset sources"
}

set delay [expr {$corner eq "fast" ? "min" : "max"}]
set side  [expr {$delay eq "min" ? "hold" : "setup"}]
lassign [worst $delay] slack endpoint
report_checks -from $sources -to $data_pins -path_delay $delay -group_path_count 3 -digits 3 \
  > $out/reset_${mode}_${corner}.rpt
report_checks -from $sources -through $clears -to $data_pins -path_delay $delay -digits 3 \
  > $out/reset_${mode}_${corner}_clears.rpt

set row [open $out/reset_${mode}_${corner}.txt w]
puts $row [format "%-6s %-5s %-5s %8.3f %8s  %s" $mode $corner $side $slack \
             [expr {$slack < 0 ? "FAIL" : "pass"}] $endpoint]
close $row
if {$slack < 0} {
  fail "negative slack in $mode at $corner from the reset sources"
}
