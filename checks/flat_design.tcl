# ============================================================================
# flat_design.tcl  Both routed levels linked flat for timing
# ============================================================================

set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set out        $::env(FLAT_OUT)
set partitions $::env(FLAT_PARTITIONS)

proc fail {message} {
  puts "FLAT-FAULT $message"
  error $message
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_SDC) $::env(FLAT_STAGE_SDC) \
              $::env(FLAT_NETLIST) $::env(FLAT_SPEF) $::env(FLAT_TOP_NETLIST)]
foreach path $inputs {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing input: $path"
  }
}
puts "inputs, newest first:"
foreach path [lsort -command {apply {{a b} {expr {[file mtime $b] - [file mtime $a]}}}} $inputs] {
  puts [format "  %s  %s" [clock format [file mtime $path] -format {%Y-%m-%d %H:%M:%S}] $path]
}

# The hand-off merge names its corner in a comment of the SPEF header, and
# the RC corners differ in little but their capacitance unit.
set spef [open $::env(FLAT_SPEF)]
set spef_corner ""
for {set line 0} {$line < 40 && [gets $spef text] >= 0} {incr line} {
  regexp {^// corner (\S+)} $text -> spef_corner
}
close $spef
if {$spef_corner eq ""} {
  fail "$::env(FLAT_SPEF) names no corner"
}
if {$spef_corner ne $corner} {
  fail "parasitics of corner $spef_corner in a $corner session: $::env(FLAT_SPEF)"
}

# ----------------------------------------------------------------------------
# Libraries and the flat netlist
# ----------------------------------------------------------------------------
# Standard cells first, because the first library sets the units.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_NETLIST)
if {![link_design $::env(FLAT_TOP) -no_black_boxes]} {
  fail "a cell of the flat netlist is in no library read"
}

# Every partition flattened whole, with as many cells as the first
set stage_cells {}
foreach name $partitions {
  set count [llength [get_cells -quiet $name/*]]
  if {!$count} {
    fail "no cell of partition $name in the flat netlist"
  }
  if {[llength $stage_cells] && $count != [lindex $stage_cells 0]} {
    fail "partition $name has $count cells, [lindex $partitions 0] has [lindex $stage_cells 0]"
  }
  lappend stage_cells $count
}
puts "cells of each partition: [lindex $stage_cells 0]"

# Top nets at the partition pins, from the hierarchical top netlist
set netlist [open $::env(FLAT_TOP_NETLIST)]
set top_text [read $netlist]
close $netlist
proc pin_net {instance port} {
  if {![regexp "\\m$instance \\((.*?)\\);" $::top_text -> pins]} {
    fail "no instance $instance in $::env(FLAT_TOP_NETLIST)"
  }
  if {![regexp "\\.$port\\((\\S+?) ?\\)" $pins -> net]} {
    fail "no connection of $instance/$port in $::env(FLAT_TOP_NETLIST)"
  }
  return [string trimleft $net \\]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $::env(FLAT_SPEF)

# A driver without parasitics is accepted only where its net has no load.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "annotation report not understood"
}
if {$partial} {
  fail "$partial drivers partially annotated"
}
set loaded {}
set dangling 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    fail "annotation report names no pin or port: $name"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > [expr {[get_ports -quiet $name] eq "" ? 1 : 0}]} {
    lappend loaded $name
  } else {
    incr dangling
  }
}
if {[llength $loaded]} {
  fail "[llength $loaded] loaded nets without parasitics, first [lindex $loaded 0]"
}
if {$unannotated != $dangling} {
  fail "annotation report lists [expr {$dangling + [llength $loaded]}] of $unannotated drivers"
}
puts "drivers without parasitics and without load: $dangling"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The hand-off SDC of the mode and corner holds the reference arrivals of the
# port budgets as values, measured on the routed top with the partition
# views as the sign-off measures them. The flat run's own mean would also
# count the partitions' registers.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# The partition's own SDC is not read. Its clock, uncertainty and derates
# match the top's, and its port budgets give way to the real paths. Only its
# case analysis must hold flat as well, so any other exception in it stops
# this run until it is carried over here.
set stage_sdc [open $::env(FLAT_STAGE_SDC)]
set held 0
foreach line [split [read $stage_sdc] "\n"] {
  set line [string trim $line]
  if {[regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|set_clock_groups|set_clock_sense|set_sense|set_data_check|set_clock_latency|set_logic_zero|set_logic_one|set_logic_dc|create_generated_clock|group_path)\M} $line -> command]} {
    fail "partition SDC holds $command, which the flat run does not carry"
  }
  if {![string match set_case_analysis* $line]} continue
  if {![regexp {^set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]$} $line -> value port]} {
    fail "partition case analysis not understood: $line"
  }
  foreach name $partitions {
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [pin_net $name $port]] -filter "direction == input"] {
      if {[string match $name/* [get_full_name $pin]]} {
        lappend loads $pin
      }
    }
    if {![llength $loads]} {
      fail "no load on $name/$port"
    }
    foreach pin $loads {
      if {[sta::pin_sim_logic_value $pin] ne $value} {
        fail "[get_full_name $pin] is not held at $value as in the partition's $::env(FLAT_MODE) mode"
      }
    }
    incr held [llength $loads]
  }
}
close $stage_sdc
puts "partition pins held as in the partition SDC: $held"
