# ============================================================================
# cts.tcl  Clock tree and timing repair in both corners
# ============================================================================

source [file dirname [info script]]/common.tcl
load_design $build/4_place.odb
set block [ord::get_db_block]
set_dont_use $cts_dont_use
open_report $build/cts_report.txt

proc clock_figures {stage} {
  set clock [lindex $::cts_clocks 0]
  report_clock_latency -clock $clock -digits 3 > $::build/cts_latency_$stage.txt
  report_clock_skew -clock $clock -digits 3 >> $::build/cts_latency_$stage.txt
}

# ----------------------------------------------------------------------------
# Leaf buffers of the clock gates
# ----------------------------------------------------------------------------
# The kit's only gate has drive 1 and no larger twin for the repair to take.
# Each inferred gate therefore drives one buffer, which starts the leaf level
# of its bank, and both stand at the bank's centre.
set gate_buffers [dict create]
set dbu [$block getDbUnitsPerMicron]
foreach gate [inferred_gates $block] {
  set gated [[$gate findITerm GCLK] getNet]
  set loads [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $loads]} {
    continue
  }
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  set master [expr {[llength $loads] > $cts_cluster_size ? $cts_gate_buffer_large : $cts_gate_buffer_small}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "[$gate getName]_leaf"]
  set leaf [odb::dbNet_create $block "[$gated getName]_leaf"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $leaf
  }
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $leaf
  $leaf setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $gate setLocation [expr {$x - round(4 * $dbu)}] $y
  dict incr gate_buffers $master
}
detailed_placement
dict for {master count} $gate_buffers {
  note "gate leaf buffers $master" $count
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
set start [clock seconds]
estimate_parasitics -placement
set tree_options [list -root_buf $cts_root_buffer -buf_list $cts_buffers \
                    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
                    -max_skew $cts_max_skew -apply_ndr none {*}$tree_flags]
# With root nets named, the tree leaves the nets behind the gates as they
# are and counts the time behind each gate into its balance, so a bank keeps
# its one leaf buffer.
if {[llength $cts_root_nets]} {
  lappend tree_options -clk_nets $cts_root_nets
}
if {[info exists cts_trunk_root]} {
  source [file dirname [info script]]/clock_trunk.tcl
} else {
  clock_tree_synthesis {*}$tree_options
}
note "clock tree (s)" [expr {[clock seconds] - $start}]

# Spare flip-flops are protected once the tree is built (flow/spares.tcl).
set spare_flops [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]]
  && [[$inst getMaster] getName] in $spare_flop_masters ? [$inst getName] : [continue]}}]
set_dont_touch [get_cells $spare_flops]

# ----------------------------------------------------------------------------
# Pins that drive their one load directly
# ----------------------------------------------------------------------------
# The tree puts its root buffer on the clock source. A source that may drive
# only one cell gets that cell back on its own net, and the buffers between
# them go.
foreach {name pin} $cts_direct_pins {
  set net [[[$block findInst $name] findITerm $pin] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      error "$name/$pin drives [llength $loads] pins, one expected"
    }
    set inst [[lindex $loads 0] getInst]
    if {[$inst isDoNotTouch] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      break
    }
    set buffered [[$inst findITerm X] getNet]
    foreach iterm [$buffered getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      set kept [[$iterm getInst] isDoNotTouch]
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      [$iterm getInst] setDoNotTouch $kept
    }
    note "root buffer removed" "[$inst getName] after $name/$pin"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $buffered
  }
}

# ----------------------------------------------------------------------------
# Forwarded clocks
# ----------------------------------------------------------------------------
if {[llength $cts_forwarded_clocks]} {
  source [file dirname [info script]]/forward_clock.tcl
}

# ----------------------------------------------------------------------------
# Constraints with the tree built
# ----------------------------------------------------------------------------
# Port budgets that count from the mean register arrival take their
# reference pin only now, so the constraints are read again.
load_modes
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Divided clocks
# ----------------------------------------------------------------------------
if {[llength $cts_divider_taps]} {
  source [file dirname [info script]]/divider_tap.tcl
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Scan clock balance
# ----------------------------------------------------------------------------
if {[llength $cts_scan_muxes]} {
  source [file dirname [info script]]/scan_clock.tcl
}

estimate_parasitics -placement
reread_modes
clock_figures tree
note_slack "clock tree"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The scan enable is left free, so that hold on the shift paths is repaired
# in the same pass as the functional paths.
set start [clock seconds]
set enable_port [get_ports $scan_enable]
unset_case_analysis $enable_port
repair_electrical
repair_timing -setup {*}$repair_setup_flags -setup_margin $cts_setup_margin
if {$cts_repair_hold} {
  repair_timing -hold -hold_margin $cts_hold_margin {*}$hold_repair_flags
}
set_case_analysis 0 $enable_port
note "timing repair (s)" [expr {[clock seconds] - $start}]

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose
global_connect
source [file dirname [info script]]/check_supplies.tcl
note "spares intact" [check_spares $build/spares.txt 1]

estimate_parasitics -placement
reread_modes
clock_figures repaired
note_slack "after repair"

set tree_cells 0
set delay_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dlygate* $master]} {
    incr delay_cells
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr tree_cells
  }
}
note "clock nets"                        $tree_cells
note "hold delay cells"                  $delay_cells
note_cells
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build/cts_paths_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build/cts_paths_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts_electrical.txt

write_db $build/5_cts.odb
close $report
