# ============================================================================
# eco.tcl  Timing repair on the routed layout at sign-off parasitics
# ============================================================================

source [file dirname [info script]]/common.tcl
load_design $build/6_route.odb 1
load_modes
set block [ord::get_db_block]
set_dont_use $cts_dont_use
open_report $build/eco_report.txt
set enable_port [get_ports $scan_enable]

# ----------------------------------------------------------------------------
# Parasitics of the routed layout
# ----------------------------------------------------------------------------
# The fill corners carry the fill stage's shapes as ground wires, which the
# extraction does not see otherwise, so the repair holds both.
read_corner_spefs $build/route_parasitics $build/route_fill_parasitics
reread_modes
note_slack "routed"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
proc placement {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

remove_fillers
set before [placement]
global_route -start_incremental

# A clock buffer whose loads see more than the slew limit is sized up one
# step. The divider's tap drives a long wire from an upper tree level.
set buffer_steps {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set step [lsearch $buffer_steps [[$driver getMaster] getName]]
  if {$step < 0 || $step == [llength $buffer_steps] - 1} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [$iterm getName]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  if {$worst > $eco_clock_slew} {
    replace_cell [get_cells [$driver getName]] [lindex $buffer_steps [expr {$step + 1}]]
    note "clock buffer sized up" [format "%s, %.3f ns" [$driver getName] $worst]
  }
}

# The global routes that the routing stage repaired on run longer once
# detailed, so slew and load are repaired again ahead of the slack.
unset_case_analysis $enable_port
repair_electrical -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
repair_timing -setup {*}$repair_setup_flags -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_flags
set_case_analysis 0 $enable_port

# The timer holds a tie net constant, so no repair sees its slew, while the
# sign-off times it as a wire. A tie whose net the repairs have buffered gets
# one tie cell beside each load instead, and its buffers go.
proc tie_tree {tie output} {
  set buffers {}
  set loads {}
  set nets [list [[$tie findITerm $output] getNet]]
  set tree $nets
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]]} {
      return {}
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
        lappend tree [[$inst findITerm X] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $buffers $loads $tree]
}

set tie_outputs {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set ties {}
# Spare cells keep their own ties, and their spare buffers are no tie tree.
foreach inst [$block getInsts] {
  if {[dict exists $tie_outputs [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend ties $inst
  }
}
set split_ties 0
foreach tie $ties {
  set output [dict get $tie_outputs [[$tie getMaster] getName]]
  lassign [tie_tree $tie $output] buffers loads tree
  if {![llength $buffers]} {
    continue
  }
  foreach iterm $loads {
    incr split_ties
    set new_tie [odb::dbInst_create $block [$tie getMaster] "eco_tie_$split_ties"]
    $new_tie setLocation {*}[[$iterm getInst] getLocation]
    $new_tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block "eco_tie_net_$split_ties"]
    [$new_tie findITerm $output] connect $net
    $iterm disconnect
    $iterm connect $net
  }
  note "tie split" "[$tie getName]: [llength $buffers] buffers, [llength $loads] loads"
  foreach inst [concat $buffers [list $tie]] {
    odb::dbInst_destroy $inst
  }
  foreach net $tree {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
  }
}
note "tie cells placed beside their loads" $split_ties
detailed_placement

# Nets of every cell that is new, moved or resized lose their wires, and the
# router draws them again.
set after [placement]
set touched {}
dict for {name place} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $place} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "cells changed" [expr {[dict size [dict filter $after script {name place} {
  expr {![dict exists $before $name] || [dict get $before $name] ne $place}}]]}]
note "nets routed again" [dict size $touched]
global_route -end_incremental

filler_placement [concat $route_decap_cells $route_fill_cells]
global_connect
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $build/eco_drc.rpt -verbose 1
note "antenna nets after the repair" [check_antennas -report_file $build/eco_antennas.rpt]

# ----------------------------------------------------------------------------
# Placement, supplies and outputs
# ----------------------------------------------------------------------------
check_placement -verbose
source [file dirname [info script]]/check_supplies.tcl
note "spares intact" [check_spares $build/spares.txt 1]
note_cells

write_db $build/7_eco.odb
close $report
