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
              $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
              $::env(FLAT_STAGE_NETLIST) $::env(FLAT_STAGE_SPEF)]
foreach path $inputs {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing input: $path"
  }
}
puts "inputs, newest first:"
foreach path [lsort -command {apply {{a b} {expr {[file mtime $b] - [file mtime $a]}}}} $inputs] {
  puts [format "  %s  %s" [clock format [file mtime $path] -format {%Y-%m-%d %H:%M:%S}] $path]
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
# Standard cells first, because the first library sets the units.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_STAGE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -hier $::env(FLAT_TOP) -no_black_boxes]} {
  fail "a cell of the netlists is in no library read"
}
foreach name $partitions {
  if {[get_cells -quiet $name] eq ""} {
    fail "no partition instance $name"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $::env(FLAT_TOP_SPEF)
foreach name $partitions {
  read_spef -path $name $::env(FLAT_STAGE_SPEF)
}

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
# The SDC is read after the parasitics, because the port budgets take their
# reference pin at the mean register arrival while it is read.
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
    set loads [get_pins -quiet -of_objects [get_nets -quiet $name/$port] -filter "direction == input"]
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
