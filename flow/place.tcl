# ============================================================================
# place.tcl  Global placement, scan stitching, repair and legalization
# ============================================================================

source [file dirname [info script]]/common.tcl
load_design $build/3_pdn.odb
set block [ord::get_db_block]
set_dont_use $place_dont_use
set report [open $build/place_report.txt w]

proc note {name value} {
  puts $::report [format "%-34s %s" $name $value]
  flush $::report
}

proc timing_note {stage tag} {
  estimate_parasitics -placement
  note "setup WNS at $stage (ns)" [format %.3f [sta::worst_slack -max]]
  note "setup TNS at $stage (ns)" [format %.3f [sta::total_negative_slack -max]]
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $::build/place_paths_$tag.txt
}

# ----------------------------------------------------------------------------
# Spare cells, fixed before anything else is placed
# ----------------------------------------------------------------------------
source [file dirname [info script]]/spares.tcl

# ----------------------------------------------------------------------------
# Loads split off their net before repair
# ----------------------------------------------------------------------------
# Each entry {name buffer instances pin} of place_split_loads moves that pin
# of every matching instance off the net it shares onto a buffer of its own
# before global placement, so that placement and the electrical repair build
# a tree for those loads apart from the net's others.
foreach {name master pattern pin} $place_split_loads {
  set loads {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend loads [$inst findITerm $pin]
    }
  }
  set nets [lsort -unique [lmap iterm $loads {[$iterm getNet] getName}]]
  if {![llength $loads] || [llength $nets] != 1} {
    error "SPLIT-FAULT $name: [llength $loads] loads $pattern/$pin on nets $nets, one net expected"
  }
  set net [$block findNet [lindex $nets 0]]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "SPLIT-FAULT $name: net [$net getName] has no driving cell"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set branch [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  note "loads split off [$net getName]" "[llength $loads] $pattern/$pin on $name"
}
global_connect

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set start [clock seconds]
global_placement -timing_driven {*}[expr {$place_routability_driven ? "-routability_driven" : ""}] -density $place_density
note "global placement (s)" [expr {[clock seconds] - $start}]

# ----------------------------------------------------------------------------
# Scan chains by location
# ----------------------------------------------------------------------------
source [file dirname [info script]]/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Constraint coverage
# ----------------------------------------------------------------------------
check_setup -verbose > $build/check_setup.txt
set handle [open $build/check_setup.txt]
set setup_lines [split [read $handle] \n]
close $handle

# A forwarded clock port is the source of its own clock, not a data end.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set unconstrained {}
set inside 0
foreach line $setup_lines {
  if {[regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoint} $line]} {
    set inside 1
  } elseif {$inside && [regexp {^  (\S+)$} $line -> endpoint]} {
    if {$endpoint ni $clock_sources} {
      lappend unconstrained $endpoint
    }
  } else {
    set inside 0
  }
}
note "unconstrained endpoints" [llength $unconstrained]
if {[llength $unconstrained]} {
  puts "unconstrained endpoints: [join $unconstrained { }]"
  error "[llength $unconstrained] unconstrained endpoints"
}

# The quick run for continuous integration ends here.
if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
  source [file dirname [info script]]/scan_trace.tcl
  note "scan chains traced" "$traced_chains chains, $traced_flops flops"
  timing_note "global placement" global
  write_db $build/4_place.odb
  write_def $build/4_place.def
  close $report
  exit
}

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# The functional constraints hold the scan enable by case analysis, which
# repair passes over, so it is freed here to get its buffer tree.
set enable_port [get_ports $scan_enable]
unset_case_analysis $enable_port
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $place_port_buffer

repair_electrical
set_case_analysis 0 $enable_port
timing_note "global placement" global

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
if {$place_repair_timing} {
  estimate_parasitics -placement
  repair_timing -setup {*}$repair_setup_flags
  detailed_placement
}
improve_placement
check_placement -verbose
global_connect
source [file dirname [info script]]/check_supplies.tcl
note "spares intact" [check_spares $build/spares.txt 0]
timing_note "detailed placement" detailed
source [file dirname [info script]]/scan_trace.tcl
note "scan chains traced" "$traced_chains chains, $traced_flops flops"

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set cell_count 0
set spare_count 0
set cell_area  0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
      incr spare_count
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
note "standard cells"                    $cell_count
note "of which spares and their ties"    $spare_count
note "standard cell area (um2)"          [format %.1f $cell_area]
note "macro area (um2)"                  [format %.1f $macro_area]
note "core area (um2)"                   [format %.1f $core_area]
note "utilization, cells over free core" [format %.3f [expr {$cell_area / ($core_area - $macro_area)}]]

# Scan enable tree
set nets    [list [[$block findBTerm $scan_enable] getNet]]
set buffers 0
set fanout  0
while {[llength $nets]} {
  set nets [lassign $nets net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set fanout [expr {max($fanout, [llength $loads])}]
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      incr buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
note "scan enable tree cells"            $buffers
note "scan enable largest fanout"        $fanout

report_checks -path_delay max -group_path_count 20 -format end > $build/place_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.txt

write_db $build/4_place.odb
write_def $build/4_place.def

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------
if {$place_route_estimate} {
  set start [clock seconds]
  global_route -allow_congestion -verbose
  note "global route estimate (s)" [expr {[clock seconds] - $start}]
}

# ----------------------------------------------------------------------------
# Static drop estimate
# ----------------------------------------------------------------------------
# The activity is the tools' default and the clock is still ideal, so this
# tells only whether the grid is near its budget.
set_pdnsim_net_voltage -net VDD -voltage $place_supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0

# A hardened block's timing view carries no power, so its own run's figure
# is given to each copy.
foreach {master watts} $place_macro_power {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set_pdnsim_inst_power -inst [$inst getName] -power $watts
    }
  }
}
analyze_power_grid -net VDD
analyze_power_grid -net VSS

# ----------------------------------------------------------------------------
# Netlist for the equivalence check
# ----------------------------------------------------------------------------
# The check compares the functional ports alone, so the scan outputs go from
# this copy, after the database is written.
foreach port $scan_output_ports {
  odb::dbBTerm_destroy [$block findBTerm $port]
}

# A partition ignores its scan inputs in functional mode, which its own check
# proves, so this copy ties them low as synthesis did. The lockups go, and the
# scan inputs that they fed are tied low too.
set lockups {}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    lappend lockups $inst
  }
}
if {[llength $scan_partitions] || [llength $lockups]} {
  set low [odb::dbNet_create $block scan_equivalence_low]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_equivalence_tie]
  [$tie findITerm L_LO] connect $low
  foreach name $scan_partitions {
    foreach {scan_in scan_out index} $scan_partition_chains {
      set pin [[$block findInst $name] findITerm "scan_in\[$index\]"]
      $pin disconnect
      $pin connect $low
    }
  }
  foreach inst $lockups {
    set output [$inst findITerm Q]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      foreach pin [[$output getNet] getITerms] {
        if {[$pin isInputSignal]} {
          $pin disconnect
          $pin connect $low
        }
      }
    }
    odb::dbInst_destroy $inst
  }
}
write_verilog $build/4_place_func.v
close $report
