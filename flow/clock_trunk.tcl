# ============================================================================
# clock_trunk.tcl  Core clock trunk and H-tree to the partition pins
# ============================================================================

# The partitions' clock pins are driven by a trunk of placed buffers from
# the core clock gate through the north channel to the middle of the row,
# and from there by a two-level H-tree whose branches have equal lengths and
# equal buffer counts. A like tree runs in the south channel. The top's own
# registers are split into regions: the west end hangs on the gate, and the
# north and south halves of each partition's span, with the east end on the
# last one, hang on the ends of the north and south trees. The tree builder
# grows a local tree for each region.

set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $cts_trunk_buffer]
set trunk_nets {}
set trunk_cells 0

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
    incr ::trunk_cells
  }
  return $net
}

# ----------------------------------------------------------------------------
# Root, partition pins and the top's own sinks
# ----------------------------------------------------------------------------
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

# The gate's other loads are taken off its net and sorted into regions.
set sinks {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [[$inst getMaster] getName] ne $master_name} {
    lappend sinks $iterm
  }
}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $inst setDoNotTouch $kept
}
foreach pin $pins {
  [lindex $pin 2] disconnect
}

# ----------------------------------------------------------------------------
# Trunk and H-tree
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
          to_x [list $x0 $x1 $x2 $x3] index {0 1 2 3} {
    lappend ends [buffer_path ${name}_$index $driver [list $from_x $y $to_x $y]]
  }
  return $ends
}

# The gate drives a trunk buffer beside it, not the first stretch of wire.
# The north tree drives the partition pins and the north regions, and a
# like tree in the south channel the south regions, because the channels
# between the partitions have no rows for clock buffers.
set trunk_start [new_buffer $trunk_master clk_trunk_0 $gate_x $gate_y $root_net]
lappend trunk_nets $trunk_start
incr trunk_cells
set pin_nets [h_tree clk_trunk_north $trunk_start [expr {($pin_y + [$core yMax]) / 2}]]
set south_nets [h_tree clk_trunk_south $trunk_start [expr {([$core yMin] + $south_edge) / 2}]]
foreach pin $pins net $pin_nets {
  [lindex $pin 2] connect $net
}
note "clock trunk cells" $trunk_cells
set trunk_pins        [lmap pin $pins {lindex $pin 2}]
set trunk_master_name $master_name
set trunk_pin_name    $pin_name

# ----------------------------------------------------------------------------
# Regions of the top's own registers
# ----------------------------------------------------------------------------
set west_edge [tcl::mathfunc::min {*}[lmap pin $pins {[[[lindex $pin 2] getInst] getBBox] xMin}]]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set region_nets {}
set region_members {}
proc region_root {name driver_net x y} {
  set root [new_buffer [[ord::get_db] findMaster $::cts_root_buffer] clk_core_region_$name $x $y $driver_net 0]
  dict set ::region_nets $name $root
  return $root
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
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm connect [dict get $region_nets $region]
  $inst setDoNotTouch $kept
  dict set region_members [string map {\\ {}} [$inst getName]] $region
}
foreach region [dict keys $region_nets] {
  note "clock region $region" "[llength [lsearch -all [dict values $region_members] $region]] sinks"
}

# ----------------------------------------------------------------------------
# Nets that the tree builder grows trees on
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
set trunk_clock_nets {}
set seen {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net eq "NULL" || $net in $seen} {
    continue
  }
  lappend seen $net
  if {$net ni $trunk_nets && $net ne $root_net && $net ni $direct_nets} {
    lappend trunk_clock_nets $net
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
  if {$root ni $trunk_clock_nets} {
    lappend trunk_clock_nets $root
  }
}
note "tree nets" [join [lmap net $trunk_clock_nets {$net getName}] " "]
