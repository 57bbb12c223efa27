# ============================================================================
# trunk_balance.tcl  Balances the top's registers with the partitions'
# ============================================================================

# A partition register is clocked at its pin's arrival plus the insertion
# that its timing view states (the mean of the min and max clock tree paths
# at the pin's slew). The latest of the partitions and the regions of the
# top's registers sets the aim, and delay cells go in front of the others'
# roots (in front of all four partition pins alike) until each group's mean
# arrival is as close to it as the cells allow.

# Insertion of a partition from its view at the first corner, at a slew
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
        set share [expr {($slew - $low) / ($high - $low)}]
        set value [expr {[lindex $table [expr {$i - 1}]] + $share * ([lindex $table $i] - [lindex $table [expr {$i - 1}]])}]
        break
      }
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc partition_mean {} {
  set total 0.0
  foreach pin [lmap iterm $::trunk_pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] {
    set slew [get_property $pin slew_max_rise]
    set total [expr {$total + [rise_arrival $pin] + [view_insertion $::trunk_master_name $::trunk_pin_name $slew]}]
  }
  return [expr {$total / [llength $::trunk_pins]}]
}

# A delay cell in front of an input pin: the pin's net feeds the cell, and
# the pin takes the cell's output.
proc insert_delay {input master} {
  set block [ord::get_db_block]
  set owner [$input getInst]
  set net [$input getNet]
  set name "clk_balance_[incr ::delay_count]"
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [$input getAvgXY] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block ${name}_net]
  $delayed setSigType CLOCK
  set kept [$owner isDoNotTouch]
  $owner setDoNotTouch 0
  $input disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $delayed
  $input connect $delayed
  $owner setDoNotTouch $kept
  $inst setDoNotTouch 1
  return $inst
}

proc remove_delay {inst input} {
  $inst setDoNotTouch 0
  set owner [$input getInst]
  set net [[$inst findITerm A] getNet]
  set delayed [[$inst findITerm X] getNet]
  set kept [$owner isDoNotTouch]
  $owner setDoNotTouch 0
  $input disconnect
  $input connect $net
  $owner setDoNotTouch $kept
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $delayed
  incr ::delay_count -1
}

# Mean arrival of each group: the partitions and every region
proc group_means {} {
  set sums {}
  set counts {}
  foreach pin [all_registers -clock [lindex $::cts_clocks 0] -clock_pins] {
    set name [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
    if {[dict exists $::region_members $name]} {
      set group [dict get $::region_members $name]
      dict incr counts $group
      set sum [expr {[dict exists $sums $group] ? [dict get $sums $group] : 0.0}]
      dict set sums $group [expr {$sum + [rise_arrival $pin]}]
    }
  }
  set means [dict create partitions [partition_mean]]
  foreach group [dict keys $counts] {
    dict set means $group [expr {[dict get $sums $group] / [dict get $counts $group]}]
  }
  return $means
}

# Delay cells into the inputs of one group, largest first, each kept while
# it brings the group closer to the aim. The aim is the partitions' mean
# arrival unless given, which moves a little as the loads on the trunk ends
# change.
proc pad_group {group inputs {aim ""}} {
  set cells 0
  foreach master $::cts_trunk_pad_cells {
    while {1} {
      set means [group_means]
      set target [expr {$aim eq "" ? [dict get $means partitions] : $aim}]
      set before [dict get $means $group]
      if {$before >= $target} {
        break
      }
      set added [lmap input $inputs {insert_delay $input $master}]
      estimate_parasitics -placement
      set means [group_means]
      set target [expr {$aim eq "" ? [dict get $means partitions] : $aim}]
      if {abs($target - [dict get $means $group]) >= abs($target - $before)} {
        foreach inst $added input $inputs {
          remove_delay $inst $input
        }
        estimate_parasitics -placement
        break
      }
      incr cells [llength $added]
    }
  }
  return $cells
}

set delay_count 0
set means [group_means]
note "core register arrival before balance (ns)" [join [lmap {group mean} $means {format "%s %.3f" $group $mean}] ", "]
set latest [tcl::mathfunc::max {*}[dict values $means]]
if {[dict get $means partitions] < $latest} {
  pad_group partitions $trunk_pins $latest
}
foreach {region root} $region_nets {
  pad_group $region [list [[[$root getFirstOutput] getInst] findITerm A]]
}
set means [group_means]
note "trunk balance delay cells" $delay_count
note "core register arrival balanced (ns)" [join [lmap {group mean} $means {format "%s %.3f" $group $mean}] ", "]
