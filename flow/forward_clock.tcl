# ============================================================================
# forward_clock.tcl  Moves a forwarded clock buffer to the tree leaves
# ============================================================================

# The forwarded clock must leave within a few hundred picoseconds of the
# registers it times, so its buffer is hung on the nearest leaf net of its
# tree that has a free load.

proc driven_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![$master isBlock] && [[$iterm getMTerm] getName] in {CLK GATE_N}}]
}

foreach {buffer_name root_cell root_pin} $cts_forwarded_clocks {
  set buffer [$block findInst $buffer_name]
  set driver [$block findInst $root_cell]
  if {$buffer eq "NULL" || $driver eq "NULL"} {
    error "forwarded clock buffer $buffer_name or its root $root_cell is missing"
  }
  set root [[$driver findITerm $root_pin] getNet]
  set root_name "$root_cell/$root_pin"
  lassign [$buffer getLocation] buffer_x buffer_y

  # Leaf nets of the tree, which drive register clock pins
  set candidates {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set leaf 0
    foreach iterm [driven_loads $net] {
      set inst [$iterm getInst]
      if {$inst eq $buffer} {
        continue
      }
      if {[is_register_clock $iterm]} {
        set leaf 1
        continue
      }
      set output [$inst findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
    if {$leaf && $net ne $root && [llength [driven_loads $net]] < $cts_cluster_size} {
      lassign [[lindex [driven_loads $net] 0] getAvgXY] found x y
      lappend candidates [list [expr {hypot($x - $buffer_x, $y - $buffer_y)}] $net]
    }
  }
  if {![llength $candidates]} {
    error "no leaf net of $root_name has a free load for $buffer_name"
  }
  set net [lindex [lsort -real -index 0 $candidates] 0 1]
  set input [$buffer findITerm A]
  set kept [$buffer isDoNotTouch]
  $buffer setDoNotTouch 0
  $input disconnect
  $input connect $net
  $buffer setDoNotTouch $kept
  puts [format "forwarded clock buffer %s now on %s, %.1f um away" $buffer_name [$net getName] \
          [expr {[lindex [lsort -real -index 0 $candidates] 0 0] / double([$block getDbUnitsPerMicron])}]]
}
