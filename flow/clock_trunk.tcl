# ============================================================================
# clock_trunk.tcl  Core clock trunk, H-trees and regional trees
# ============================================================================

# The partition clock pins hang on a trunk of fixed buffers from the core
# clock gate through the north channel and a two-level H-tree. A like tree
# in the south channel feeds the south regions, because the channels between
# the partitions have no rows. The top's own registers are split into ten
# regions (the west end, the north and south halves of each partition's
# span, and the registers ahead of the gate), each with a tree of the tree
# builder from its own root, and pad cells in front of each region root and
# each partition pin set the groups' arrivals. The pads are set here on
# placement estimates and set again after routing by clock_trunk_eco.tcl on
# the extracted wires.

set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cells on clock nets
# ----------------------------------------------------------------------------
proc new_buffer {master name x y input {kept 1}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setDoNotTouch $kept
  return $net
}

proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  $inst setDoNotTouch $kept
}

# Buffers along a path of points, spaced evenly at most the trunk spacing
# apart, the last at the path's end. Returns the last buffer's output net.
proc buffer_path {name input points} {
  set length 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set count [expr {max(1, int(ceil($length / ($::cts_trunk_spacing * $::dbu))))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set left [expr {$length * $index / $count}]
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
      set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$left <= $segment || $x1 eq [lindex $points end-1] && $y1 eq [lindex $points end]} {
        set share [expr {$segment > 0 ? min(1.0, $left / $segment) : 1.0}]
        set x [expr {$x0 + ($x1 - $x0) * $share}]
        set y [expr {$y0 + ($y1 - $y0) * $share}]
        break
      }
      set left [expr {$left - $segment}]
    }
    set net [new_buffer $::trunk_master ${name}_$index $x $y $net]
    lappend ::trunk_nets $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Groups and their arrivals
# ----------------------------------------------------------------------------
# A group is a partition or a region. Its pad point is the partition's clock
# pin or the region root's input, and pads go in series in front of it.
proc trunk_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq [lindex $::cts_trunk_pins 0]} {
      dict set groups $name [$inst findITerm [lindex $::cts_trunk_pins 1]]
    } elseif {[regexp {^clk_core_region_([a-z0-9]+)$} $name -> region]} {
      dict set groups $region [$inst findITerm A]
    }
  }
  return $groups
}

proc pad_point_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Insertion range of a partition from its timing view at the first corner:
# the min and max clock tree paths at the pin's slew.
proc view_insertion {master pin slew} {
  set path ""
  foreach lib $::env(LIB_FILES_[lindex $::corners 0]) {
    if {[string match "*${master}_*.lib" [file tail $lib]]} {
      set path $lib
    }
  }
  if {$path eq ""} {
    error "no timing view of $master among the libraries"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$path has no pin $pin"
  }
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type;" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)[^v]*values\("([^"]+)"\)} $text -> template table]} {
      error "$path has no $type table on $pin"
    }
    set at [string first "lu_table_template($template)" $text]
    if {$at < 0 || ![regexp -start $at {index_1\("([^"]+)"\)} $text -> index]} {
      error "$path has no template $template"
    }
    set index [split $index ,]
    set table [split $table ,]
    set value [lindex $table end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      if {$slew <= [lindex $index $i]} {
        set low [lindex $index [expr {$i - 1}]]
        set high [lindex $index $i]
        set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
        set value [expr {[lindex $table [expr {$i - 1}]] + $share * ([lindex $table $i] - [lindex $table [expr {$i - 1}]])}]
        break
      }
    }
    lappend values $value
  }
  return $values
}

proc partition_range {iterm} {
  set pin [pad_point_pin $iterm]
  set arrival [rise_arrival $pin]
  set slew [get_property $pin slew_max_rise]
  lassign [view_insertion [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] $slew] low high
  list [expr {$arrival + $low}] [expr {$arrival + $high}]
}

# Register of a clock pin to its region, by the region root that its clock
# net climbs to
proc register_regions {} {
  set regions {}
  set block [ord::get_db_block]
  foreach pin [all_registers -rise_clock [get_clocks [lindex $::cts_clocks 0]] -edge_triggered -clock_pins] {
    set cell [get_full_name [$pin instance]]
    if {[lsearch -exact [lmap pattern $::cts_trunk_excluded {string match $pattern $cell}] 1] >= 0} {
      continue
    }
    set inst [$block findInst [string map {\\ {}} $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
    set region other
    for {set depth 0} {$depth < 40 && $iterm ne "NULL"} {incr depth} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set driver_inst [$driver getInst]
      if {[regexp {^clk_core_region_([a-z0-9]+)$} [$driver_inst getName] -> region]} {
        break
      }
      set iterm NULL
      foreach input [$driver_inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
          set iterm $input
          break
        }
      }
      set region other
    }
    dict lappend regions $region $pin
  }
  return $regions
}

# Earliest and latest arrival of every group
proc group_ranges {groups members} {
  set ranges {}
  dict for {group iterm} $groups {
    if {![regexp {^clk_core_region_} [[$iterm getInst] getName]]} {
      dict set ranges $group [partition_range $iterm]
    } elseif {[dict exists $members $group]} {
      set arrivals [lmap pin [dict get $members $group] {rise_arrival $pin}]
      dict set ranges $group [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
  }
  return $ranges
}

proc middle {range} {
  expr {([lindex $range 0] + [lindex $range 1]) / 2.0}
}

# ----------------------------------------------------------------------------
# Pad cells
# ----------------------------------------------------------------------------
# Pads of a group are named clk_pad_<group>_<n>, the first next to its pad
# point, and are kept as placed.
proc group_pads {group} {
  set pads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^clk_pad_${group}_(\\d+)\$" [$inst getName] -> index]} {
      lappend pads [list $index $inst]
    }
  }
  lmap pad [lsort -integer -index 0 $pads] {lindex $pad 1}
}

proc add_pad {group point master_name} {
  set block [ord::get_db_block]
  set indices [lmap inst [group_pads $group] {lindex [split [$inst getName] _] end}]
  set index [expr {[llength $indices] ? [tcl::mathfunc::max {*}$indices] + 1 : 1}]
  set name clk_pad_${group}_$index
  set net [$point getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  lassign [$point getAvgXY] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set padded [odb::dbNet_create $block ${name}_net]
  $padded setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $padded
  reconnect $point $padded
  $inst setDoNotTouch 1
  return $inst
}

# Takes out the pad next to the pad point. Other loads on its output, such
# as a divider moved up the tree, go to its input.
proc remove_pad {point} {
  set inst [[[$point getNet] getFirstOutput] getInst]
  set padded [$point getNet]
  set net [[$inst findITerm A] getNet]
  $inst setDoNotTouch 0
  foreach iterm [$padded getITerms] {
    if {[$iterm isInputSignal]} {
      reconnect $iterm $net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $padded
}

proc next_to_point {point} {
  set driver [[$point getNet] getFirstOutput]
  expr {$driver ne "NULL" && [string match clk_pad_* [[$driver getInst] getName]]}
}

# Delay from the first pad's input to the pad point. The nets between the
# pads are short and carry no wire once changed, so the chain is measured
# apart from the wire that feeds it.
proc chain_delay {group point} {
  set pads [group_pads $group]
  if {![llength $pads]} {
    return 0.0
  }
  expr {[rise_arrival [pad_point_pin $point]] - [rise_arrival [get_pins [[lindex $pads 0] getName]/A]]}
}

# Builds a group's chain anew for its present delay plus shift, in ns: every
# pad is taken out, and pads of each master, largest first, go in while the
# chain stays within the tolerance above its aim. A divider on the chain
# goes back to the chain net nearest its old arrival.
proc shift_group {group point shift} {
  set start [chain_delay $group $point]
  set target [expr {max(0.0, $start + $shift)}]
  set others {}
  foreach pad [group_pads $group] {
    foreach iterm [[[$pad findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && $iterm ne $point && ![string match clk_pad_* [[$iterm getInst] getName]]} {
        lappend others [list $iterm [rise_arrival [pad_point_pin $iterm]]]
      }
    }
  }
  while {[next_to_point $point]} {
    remove_pad $point
  }
  foreach master $::cts_trunk_pad_cells {
    while {1} {
      set before [chain_delay $group $point]
      add_pad $group $point $master
      if {[chain_delay $group $point] > $target + $::cts_trunk_tolerance} {
        remove_pad $point
        break
      }
    }
  }

  # Other loads of the chain go back to the chain net nearest their old
  # arrival, so that a moved divider keeps its place in the tree.
  foreach other $others {
    lassign $other iterm arrival
    set best [$iterm getNet]
    set best_arrival [rise_arrival [pad_point_pin $iterm]]
    set source [$point getNet]
    if {[llength [group_pads $group]]} {
      set source [[[lindex [group_pads $group] 0] findITerm A] getNet]
    }
    foreach net [concat [list $source] [lmap pad [group_pads $group] {[$pad findITerm X] getNet}]] {
      reconnect $iterm $net
      set candidate [rise_arrival [pad_point_pin $iterm]]
      if {abs($candidate - $arrival) < abs($best_arrival - $arrival)} {
        set best $net
        set best_arrival $candidate
      }
    }
    reconnect $iterm $best
    note "chain load [[$iterm getInst] getName]" [format "%.3f ns before, %.3f after" $arrival $best_arrival]
  }
  note "chain $group" [join [lmap pad [group_pads $group] {[$pad getMaster] getName}] " "]
  expr {[chain_delay $group $point] - $start}
}

# Every group is shifted so that the middle of its range meets the latest
# middle that any group has without its pads. Returns the number of pads
# changed.
proc balance_groups {label} {
  set groups [trunk_groups]
  set members [register_regions]
  set ranges [group_ranges $groups $members]
  note "core arrival by group, $label (ns)" [join [lmap {group range} $ranges {format "%s %.3f-%.3f" $group {*}$range}] ", "]
  if {[dict exists $members other]} {
    set arrivals [lmap pin [dict get $members other] {rise_arrival $pin}]
    note "core registers in no region, $label" [format "%d, %.3f-%.3f, %s" [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [get_full_name [lindex [dict get $members other] 0]]]
  }
  set lows [lmap range [dict values $ranges] {lindex $range 0}]
  set highs [lmap range [dict values $ranges] {lindex $range 1}]
  note "core arrival over groups, $label (ns)" [format "%.3f-%.3f, skew %.3f" [tcl::mathfunc::min {*}$lows] \
                                                  [tcl::mathfunc::max {*}$highs] \
                                                  [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]]
  set unpadded {}
  dict for {group range} $ranges {
    dict set unpadded $group [expr {[middle $range] - [chain_delay $group [dict get $groups $group]]}]
  }
  set aim [tcl::mathfunc::max {*}[dict values $unpadded]]
  note "core arrival aim, $label (ns)" [format %.3f $aim]
  set before [lsort [lmap inst [[ord::get_db_block] getInsts] {expr {[string match clk_pad_* [$inst getName]] ? "[$inst getName] [[$inst getMaster] getName]" : [continue]}}]]
  set moved {}
  dict for {group range} $ranges {
    set shift [expr {$aim - [middle $range]}]
    set done [shift_group $group [dict get $groups $group] $shift]
    lappend moved [format "%s %+.3f/%+.3f" $group $shift $done]
  }
  set after [lsort [lmap inst [[ord::get_db_block] getInsts] {expr {[string match clk_pad_* [$inst getName]] ? "[$inst getName] [[$inst getMaster] getName]" : [continue]}}]]
  note "group shift asked/made, $label (ns)" [join $moved ", "]
  note "pad cells, $label" [llength $after]
  set changed 0
  foreach pad $before {
    if {$pad ni $after} {
      incr changed
    }
  }
  foreach pad $after {
    if {$pad ni $before} {
      incr changed
    }
  }
  return $changed
}

if {[info exists trunk_procs_only]} {
  return
}

# ----------------------------------------------------------------------------
# Root, partition pins and the top's own sinks
# ----------------------------------------------------------------------------
set trunk_master [[ord::get_db] findMaster $cts_trunk_buffer]
set trunk_nets {}
lassign $cts_trunk_root gate_name gate_pin
set gate [$block findInst $gate_name]
if {$gate eq "NULL"} {
  error "trunk root $gate_name is missing"
}
set root_net [[$gate findITerm $gate_pin] getNet]
lassign [[$gate findITerm $gate_pin] getAvgXY] found gate_x gate_y

lassign $cts_trunk_pins master_name pin_name
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $master_name} {
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getNet] ne $root_net} {
      error "[$inst getName]/$pin_name is not on the trunk root's net"
    }
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $x $y $iterm]
  }
}
if {[llength $pins] != 4} {
  error "[llength $pins] pins of $master_name found, the H-tree needs 4"
}
set pins [lsort -real -index 0 $pins]

set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $master_name} {
    lappend sinks $iterm
  }
}
foreach iterm [concat $sinks [lmap pin $pins {lindex $pin 2}]] {
  reconnect $iterm NULL
}

# ----------------------------------------------------------------------------
# Trunk and H-trees
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set pin_y [lindex $pins 0 1]
lassign [lmap pin $pins {lindex $pin 0}] x0 x1 x2 x3
set middle_x [expr {($x0 + $x3) / 2}]
set left_x   [expr {($x0 + $x1) / 2}]
set right_x  [expr {($x2 + $x3) / 2}]
set south_edge [tcl::mathfunc::min {*}[lmap pin $pins {[[[lindex $pin 2] getInst] getBBox] yMin}]]

# A trunk from the gate to the middle of a channel and a two-level tree to
# the four partition columns. Returns the nets of the four ends.
proc h_tree {name start y} {
  global gate_x gate_y middle_x left_x right_x x0 x1 x2 x3
  set trunk_end [buffer_path $name $start [list $gate_x $gate_y $gate_x $y $middle_x $y]]
  set left  [buffer_path ${name}_left  $trunk_end [list $middle_x $y $left_x $y]]
  set right [buffer_path ${name}_right $trunk_end [list $middle_x $y $right_x $y]]
  set ends {}
  foreach driver [list $left $left $right $right] from_x [list $left_x $left_x $right_x $right_x] \
          to_x [list $x0 $x1 $x2 $x3] {
    lappend ends [buffer_path ${name}_[llength $ends] $driver [list $from_x $y $to_x $y]]
  }
  return $ends
}

set trunk_start [new_buffer $trunk_master clk_trunk_0 $gate_x $gate_y $root_net]
lappend trunk_nets $trunk_start
set pin_nets [h_tree clk_trunk_north $trunk_start [expr {($pin_y + [$core yMax]) / 2}]]
set south_nets [h_tree clk_trunk_south $trunk_start [expr {([$core yMin] + $south_edge) / 2}]]
foreach pin $pins net $pin_nets {
  [lindex $pin 2] connect $net
}

# ----------------------------------------------------------------------------
# Regions of the top's own registers
# ----------------------------------------------------------------------------
set west_edge [tcl::mathfunc::min {*}[lmap pin $pins {[[[lindex $pin 2] getInst] getBBox] xMin}]]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set region_nets {}
proc region_root {name driver_net x y} {
  set root [new_buffer [[ord::get_db] findMaster $::cts_root_buffer] clk_core_region_$name $x $y $driver_net 0]
  dict set ::region_nets $name $root
}
region_root west $root_net $gate_x $gate_y
foreach net [concat $pin_nets $south_nets] name {north0 north1 north2 north3 south0 south1 south2 south3} {
  lassign [[$net getFirstOutput] getAvgXY] found x y
  region_root $name $net $x $y
}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  if {$x < $west_edge} {
    set region west
  } else {
    set distances [lmap pin $pins {expr {abs([lindex $pin 0] - $x)}}]
    set region [expr {$y > $middle_y ? "north" : "south"}][lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
  }
  reconnect $iterm [dict get $region_nets $region]
}

# Registers that take the clock ahead of the gate get a region of their own
# on the gate's input, padded like the others.
set ungated_net [[$gate findITerm CLK] getNet]
set ungated {}
if {$ungated_net ne "NULL"} {
  foreach iterm [$ungated_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && $inst ne $gate && ![[$inst getMaster] isBlock]
        && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend ungated $iterm
    }
  }
}
if {[llength $ungated]} {
  region_root ungated $ungated_net $gate_x $gate_y
  foreach iterm $ungated {
    reconnect $iterm [dict get $region_nets ungated]
  }
}
note "registers ahead of the gate" [llength $ungated]

# The trunk buffers are legalized once and then fixed, so that no later
# step moves them off the channel lines that the wires were planned on.
detailed_placement
foreach net $trunk_nets {
  [[$net getFirstOutput] getInst] setPlacementStatus FIRM
}
note "clock trunk cells" [llength $trunk_nets]

# ----------------------------------------------------------------------------
# Regional trees
# ----------------------------------------------------------------------------
# From every clock source through the kept clock cells, leaving out the
# trunk, its root and the pins that drive their one load directly.
set direct_nets [lmap {name pin} $cts_direct_pins {[[$block findInst $name] findITerm $pin] getNet}]
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {[set port [$block findBTerm $name]] ne "NULL"} {
      if {[$port getIoType] eq "INPUT"} {
        lappend queue [$port getNet]
      }
    } else {
      set split [string last / $name]
      set inst [$block findInst [string map {\\ {}} [string range $name 0 [expr {$split - 1}]]]]
      lappend queue [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
    }
  }
}
set tree_nets {}
set seen {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net eq "NULL" || $net in $seen} {
    continue
  }
  lappend seen $net
  if {$net ni $trunk_nets && $net ne $root_net && $net ne $ungated_net && $net ni $direct_nets} {
    lappend tree_nets $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    set clock_cell [string match clk_core_region_* $name]
    foreach pattern $keep_cells {
      set clock_cell [expr {$clock_cell || [string match $pattern $name]}]
    }
    if {![$iterm isInputSignal] || !$clock_cell} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $trunk_nets} {
        lappend queue [$output getNet]
      }
    }
  }
}
foreach root [dict values $region_nets] {
  if {$root ni $tree_nets} {
    lappend tree_nets $root
  }
}
clock_tree_synthesis {*}$tree_options -clk_nets [lmap net $tree_nets {$net getName}]

# ----------------------------------------------------------------------------
# Pads on placement estimates
# ----------------------------------------------------------------------------
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_groups placement
