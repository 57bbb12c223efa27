# ============================================================================
# check_spares_used.tcl  Spare check once a change has used some spares
# ============================================================================

# The free spares must be as placement left them (check_spares), and each
# spare that the change used must still stand where it stood, on the same
# master, fixed and dont_touch.
proc check_spares_used {listing used_listing} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set used [dict create]
  set handle [open $used_listing]
  foreach line [split [read $handle] \n] {
    if {[llength $line] && ![string match "#*" $line]} {
      dict set used [lindex $line 1] 1
    }
  }
  close $handle

  set handle [open $listing]
  set lines [split [read $handle] \n]
  close $handle
  set free_listing $::build/spares_free.txt
  set free [open $free_listing w]
  set faults 0
  foreach line $lines {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    lassign $line region cluster name master x y
    if {![dict exists $used $name]} {
      puts $free $line
      continue
    }
    set inst [$block findInst $name]
    lassign [expr {$inst eq "NULL" ? {0 0} : [$inst getLocation]}] ix iy
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || $ix != round($x * $dbu) || $iy != round($y * $dbu)
        || [$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch]} {
      puts "SPARE-FAULT used spare $name moved, changed or lost its protection"
      incr faults
    }
  }
  close $free
  if {$faults} {
    error "$faults used spares moved or changed"
  }
  set count [check_spares $free_listing 1]
  puts "spares in use intact: [dict size $used]"
  return [list $count [dict size $used]]
}
