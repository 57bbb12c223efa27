# ============================================================================
# check_spares.tcl  Stops when a spare cell was moved, changed or wired
# ============================================================================

proc check_spares {listing flops_protected} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set faults 0
  set count 0
  set handle [open $listing]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    lassign $line region cluster name master x y
    incr count
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "SPARE-FAULT $name is gone"
      incr faults
      continue
    }
    set fault {}
    if {[[$inst getMaster] getName] ne $master} {
      lappend fault "is [[$inst getMaster] getName], not $master"
    }
    lassign [$inst getLocation] ix iy
    if {abs($ix - round($x * $dbu)) > 0 || abs($iy - round($y * $dbu)) > 0} {
      lappend fault [format "stands at %.3f %.3f, not %.3f %.3f" [expr {double($ix) / $dbu}] [expr {double($iy) / $dbu}] $x $y]
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend fault "is [$inst getPlacementStatus]"
    }
    set is_flop [expr {$master in $::spare_flop_masters}]
    if {(!$is_flop || $flops_protected) && ![$inst isDoNotTouch]} {
      lappend fault "is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$net ne "NULL"} {
          lappend fault "drives [$net getName] from [$mterm getName]"
        }
        continue
      }
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || [[$driver getInst] getMaster] ne [[ord::get_db] findMaster $::spare_tie]} {
        lappend fault "[$mterm getName] is not tied by $::spare_tie"
      }
    }
    if {[llength $fault]} {
      puts "SPARE-FAULT $name [join $fault {; }]"
      incr faults
    }
  }
  if {!$count} {
    error "SPARE-FAULT $listing lists no spare"
  }
  if {$faults} {
    error "$faults of $count spares moved, changed or wired"
  }
  puts "spares intact: $count"
  return $count
}
