# ============================================================================
# spare_query.tcl  Free spare cells of a type nearest a point
# ============================================================================

# A spare counts as free while none of its outputs is wired.
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pattern $::env(SPARE_MASTER)
set count [expr {[info exists ::env(SPARE_COUNT)] ? $::env(SPARE_COUNT) : 5}]

set at $::env(SPARE_AT)
if {[llength $at] == 2 && [string is double -strict [lindex $at 0]] && [string is double -strict [lindex $at 1]]} {
  lassign $at px py
} else {
  set inst [$block findInst $at]
  if {$inst eq "NULL"} {
    error "SPARE-QUERY neither a point nor an instance: $at"
  }
  set box [$inst getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

set found {}
set used 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match spare_* $name] || [string match sg13g2_tie* $master] || ![string match $pattern $master]} {
    continue
  }
  set wired 0
  set ties {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      set wired 1
    }
    if {[$mterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      lappend ties "[$mterm getName]:[[$iterm getNet] getName]"
    }
  }
  if {$wired} {
    incr used
    continue
  }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lassign [$inst getLocation] ox oy
  regexp {^spare_(.*)_[0-9]+$} $name -> cluster
  lappend found [list [expr {hypot($cx - $px, $cy - $py)}] $name $master $cluster \
    [expr {double($ox) / $dbu}] [expr {double($oy) / $dbu}] $ties]
}
set found [lsort -real -index 0 $found]
puts [format "free spares matching %s nearest %.2f %.2f um: %d free, %d in use" $pattern $px $py [llength $found] $used]
if {![llength $found]} {
  error "SPARE-QUERY no free spare matches $pattern"
}
puts [format "%-10s %-24s %-18s %-10s %10s %10s  %s" distance instance master cluster x_um y_um "tied inputs"]
foreach item [lrange $found 0 [expr {$count - 1}]] {
  lassign $item distance name master cluster x y ties
  puts [format "%-10.1f %-24s %-18s %-10s %10.3f %10.3f  %s" $distance $name $master $cluster $x $y [join $ties " "]]
}
