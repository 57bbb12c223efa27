# ============================================================================
# flat_clock.tcl  Core clock arrivals over both levels, flat
# ============================================================================

# The top's timing views hide the partitions' registers, so the insertion
# and skew of the core clock over every register are read here from both
# routed netlists and their parasitics, at the slow corner.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build    $::env(BUILD_DIR)
set stage    $::env(STAGE_BUILD)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $stage/final.v
read_verilog $build/final.v
link_design -hier $::env(LEVEL)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build/final.spef
foreach name $::env(FLAT_PARTITIONS) {
  read_spef -path $name $stage/final.spef
}

# ----------------------------------------------------------------------------
# Late arrival of the rising edge at every register clock pin
# ----------------------------------------------------------------------------
set clock $::env(FLAT_CLOCK)
set top {}
set inside {}
foreach pin [all_registers -clock $clock -clock_pins] {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  set level [expr {[lsearch -exact $::env(FLAT_PARTITIONS) [lindex [split [get_full_name $pin] /] 0]] >= 0}]
  lappend [expr {$level ? "inside" : "top"}] $late
}
if {![llength $top] || ![llength $inside]} {
  error "registers of $clock: [llength $top] at the top, [llength $inside] in the partitions"
}

set report [open $build/flat_clock.txt w]
proc line {name values} {
  puts $::report [format "%-28s %6d %8.3f %8.3f %8.3f" $name [llength $values] \
                    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
                    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
puts $report [format "%-28s %6s %8s %8s %8s" "$clock, slow (ns)" pins min max mean]
line "top registers" $top
line "partition registers" $inside
line "all registers" [concat $top $inside]
set pins {}
foreach name $::env(FLAT_PARTITIONS) {
  with_output_to_variable text {report_arrival -digits 4 [get_pins $name/clk]}
  regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late
  lappend pins $late
}
line "partition clock pins" $pins
set all [concat $top $inside]
puts $report [format "%-28s %8.3f" "skew over all registers" [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
close $report
