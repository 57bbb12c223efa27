# ============================================================================
# clock_tree.tcl  Core clock insertion, skew and forwarded AXI clock
# ============================================================================

source [file dirname [info script]]/flat_design.tcl

set core      [get_clocks $::env(CLOCK_CORE)]
set forwarded [get_clocks $::env(CLOCK_FORWARDED)]
set root      [get_pins $::env(CLOCK_ROOT)]

# Early and late arrival of the rising source edge of a clock at a pin
proc arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    fail "no rising arrival of [get_name $clock] at [get_full_name $pin]"
  }
  list $early $late
}

proc spread {values} {
  list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set rows {}
proc row {figure value limit {note ""}} {
  set result [expr {$limit eq "" ? "-" : ($value <= $limit ? "pass" : "FAIL")}]
  lappend ::rows [list $figure $value $limit $result $note]
}

# ----------------------------------------------------------------------------
# Core clock registers of both levels
# ----------------------------------------------------------------------------
# A clock divider is a source of its own clock tree and is clocked early on
# purpose, so it is reported apart and stays out of the skew.
set top {}
set inside {}
set memories {}
set dividers {}
foreach pin [all_registers -rise_clock $core -edge_triggered -clock_pins] {
  set late [lindex [arrival $pin $core] 1]
  set name [get_full_name [$pin instance]]
  if {[llength [lmap pattern $::env(CLOCK_DIVIDERS) {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
    lappend dividers $late
  } elseif {[get_property [$pin instance] is_memory]} {
    lappend memories $late
  } elseif {[lindex [split [get_full_name $pin] /] 0] in $partitions} {
    lappend inside $late
  } else {
    lappend top $late
  }
}
if {![llength $top] || ![llength $inside]} {
  fail "core registers: [llength $top] at the top, [llength $inside] in the partitions"
}

# The clock is created on the PLL pin, so a register's arrival is its
# insertion once the root is seen to carry no source latency.
lassign [arrival $root $core] root_early root_late
if {$root_early != 0 || $root_late != 0} {
  fail "[get_full_name $root] has an arrival of $root_early:$root_late, not 0"
}
set others [expr {[llength [all_registers -clock $core -clock_pins]] - [llength $top] - [llength $inside] - [llength $memories] - [llength $dividers]}]

# SRAM clock pins are sinks of the same tree and count in both limits.
set all [concat $top $inside $memories]
lassign [spread $all] count low high
set insertion_limit [expr {$corner eq "slow" ? $::env(CLOCK_INSERTION_LIMIT) : ""}]
set skew_limit      [expr {$corner eq "slow" ? $::env(CLOCK_SKEW_LIMIT) : ""}]
row "core insertion"             $high $insertion_limit \
    "$count pins, top [llength $top], partitions [llength $inside], SRAMs [llength $memories]"
row "core skew"                  [expr {$high - $low}] $skew_limit [format "late %.3f to %.3f" $low $high]
foreach {figure values} [list top $top partitions $inside SRAMs $memories "clock dividers" $dividers] {
  if {[llength $values]} {
    lassign [spread $values] count low high
    row "core insertion, $figure" $high "" [format "late %.3f to %.3f, skew %.3f" $low $high [expr {$high - $low}]]
  }
}

# ----------------------------------------------------------------------------
# Forwarded clock against the AXI port registers
# ----------------------------------------------------------------------------
set port [get_ports [get_full_name [lindex [get_property $forwarded sources] 0]]]
set port_late [lindex [arrival $port $forwarded] 1]

set ports  [get_ports $::env(CLOCK_FORWARDED_PORTS)]
set launch [get_fanin -to [get_ports -filter "direction == output" $ports] -startpoints_only]
set reach  [get_fanout -from [get_ports -filter "direction == input" $ports] -endpoints_only]
set clock_pins [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}
set axi_pins [dict create]
foreach pin [concat $launch $reach] {
  set cell [get_full_name [$pin instance]]
  if {[dict exists $clock_pins $cell]} {
    set clock_pin [dict get $clock_pins $cell]
    dict set axi_pins [get_full_name $clock_pin] $clock_pin
  }
}
if {![dict size $axi_pins]} {
  fail "no register launches or captures $::env(CLOCK_FORWARDED_PORTS)"
}

set differences {}
set clock_names {}
set worst 0.0
set worst_pin ""
dict for {name pin} $axi_pins {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  set clock ""
  foreach candidate [all_clocks] {
    if {[string first "([get_name $candidate] ^) r " $text] >= 0} {
      set clock $candidate
      break
    }
  }
  if {$clock eq ""} {
    fail "no clock reaches $name"
  }
  dict incr clock_names [get_name $clock]
  set difference [expr {[lindex [arrival $pin $clock] 1] - $port_late}]
  lappend differences $difference
  if {abs($difference) >= abs($worst)} {
    set worst $difference
    set worst_pin $name
  }
}
lassign [spread $differences] count low high
row "[get_name $forwarded] at its port" $port_late "" "late arrival at [get_full_name $port]"
row "[get_name $forwarded] to AXI registers" [expr {abs($worst)}] $::env(CLOCK_FORWARDED_LIMIT) \
    [format "%d pins (%s), register minus port %.3f to %.3f" $count $clock_names $low $high]

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set report [open $out/clock_$corner.txt w]
foreach item $rows {
  lassign $item figure value limit result note
  puts $report [format "%-5s %-30s %8.3f %6s %5s  %s" $corner $figure $value \
                  [expr {$limit eq "" ? "-" : $limit}] $result $note]
}
close $report
puts "core registers left out (latches, falling edge): $others"
puts "worst AXI register: $worst_pin"

set failed [lsearch -all -inline -index 3 $rows FAIL]
if {[llength $failed]} {
  fail "[join [lmap item $failed {lindex $item 0}] {, }] over the limit at $corner"
}
