# ============================================================================
# check_macros.tcl  Stops on an illegal macro placement
# ============================================================================

set block   [ord::get_db_block]
set core    [$block getCoreArea]
set site    [[lindex [$block getRows] 0] getSite]
set site_x  [$site getWidth]
set site_y  [$site getHeight]
set grid    [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros  {}
set faults  0

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  lappend macros $inst
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "MACRO-FAULT $name lies outside the core"
    incr faults
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    puts "MACRO-FAULT $name is off the manufacturing grid"
    incr faults
  }
  if {($x - [$core xMin]) % $site_x || ($y - [$core yMin]) % $site_y} {
    puts "MACRO-FAULT $name is off the placement grid"
    incr faults
  }
  if {![$inst isFixed]} {
    puts "MACRO-FAULT $name is not fixed"
    incr faults
  }
}

foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "MACRO-FAULT [$first getName] overlaps [$second getName]"
      incr faults
    }
  }
}

# Channels between neighbouring copies of a partition
if {[info exists fp_stage_channel]} {
  set dbu [$block getDbUnitsPerMicron]
  set copies [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
                [lmap inst $macros {expr {[[$inst getMaster] getName] eq [lindex $fp_macro_stage 1] ? $inst : [continue]}}]]
  foreach west [lrange $copies 0 end-1] east [lrange $copies 1 end] {
    set channel [expr {double([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]
    if {$channel > $fp_stage_channel + 1e-6} {
      puts [format "MACRO-FAULT channel %.2f um between [$west getName] and [$east getName] is over %.2f um" \
              $channel $fp_stage_channel]
      incr faults
    }
  }
}

if {$faults} {
  error "$faults macro placement faults"
}
puts "macros checked: [llength $macros] placed legally"
