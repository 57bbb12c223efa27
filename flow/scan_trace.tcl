# ============================================================================
# scan_trace.tcl  Traces every scan chain against the chain file
# ============================================================================

# Run alone, it reads the placed database of the level.
if {[info commands ord::get_db_block] eq "" || [ord::get_db_block] eq "NULL"} {
  source [file dirname [info script]]/common.tcl
  read_db $build/4_place.odb
}
set block [ord::get_db_block]

# Pins reached from a net through buffers and inverters, each with the
# number of inverters on its way.
proc scan_reach {net} {
  set reached {}
  set queue [list $net 0]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net inversions]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend reached [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master kind]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet] [expr {$inversions + [string match *inv* $kind]}]
          }
        }
      } else {
        lappend reached [list pin "[$inst getName]/[[$iterm getMTerm] getName]" $inversions]
      }
    }
  }
  return $reached
}

proc scan_fault {text} {
  puts "SCAN-FAULT $text"
  incr ::scan_faults
}

# The scan pins that a net reaches, each given as an instance pattern and a
# pin name
proc scan_next {net pins} {
  set found {}
  foreach item [scan_reach $net] {
    lassign $item kind name inversions
    if {$kind eq "port"} {
      if {$name in $::scan_outputs} {
        lappend found $item
      }
      continue
    }
    set pin [lindex [split $name /] end]
    set inst [join [lrange [split $name /] 0 end-1] /]
    foreach wanted $pins {
      if {[lindex $wanted 1] eq $pin && [string match [lindex $wanted 0] $inst]} {
        lappend found $item
      }
    }
  }
  return $found
}

set scan_faults 0
set traced_chains 0
set traced_flops 0
set handle [open $build/scan_chains.txt]
set lines [split [read $handle] \n]
close $handle

set chains {}
foreach line $lines {
  if {[regexp {^chain (\S+) (\S+)} $line -> scan_in scan_out]} {
    lappend chains [list $scan_in $scan_out {}]
  } elseif {[regexp {^  (.+)$} $line -> element]} {
    lset chains end 2 [concat [lindex $chains end 2] [list $element]]
  }
}

set scan_outputs [lmap chain $chains {lindex $chain 1}]
foreach chain $chains {
  lassign $chain scan_in scan_out elements
  set net [[$block findBTerm $scan_in] getNet]
  set from $scan_in
  foreach element [concat $elements [list "port $scan_out"]] {
    switch -regexp -matchvar words -- $element {
      {^port (\S+)$}                     { set want [lindex $words 1]; set pins {} }
      {^lockup (\S+)$}                   { set want "[lindex $words 1]/D"; set pins {{scan_lockup_* D}} }
      {^partition (\S+) chain ([0-9]+)$} { set want "[lindex $words 1]/scan_in\[[lindex $words 2]\]"; set pins [list [list * "scan_in\[[lindex $words 2]\]"]] }
      default                            { set want "$element/SCD"; set pins {{* SCD}} }
    }
    set next [scan_next $net $pins]
    if {[llength $next] != 1 || [lindex $next 0 1] ne $want} {
      scan_fault "after $from the chain $scan_in reaches [lmap item $next {lindex $item 1}], not $want"
      break
    }
    if {[lindex $next 0 2] % 2} {
      scan_fault "the chain $scan_in inverts between $from and $want"
    }
    set inst [$block findInst [lindex [split $want /] 0]]
    switch -regexp -matchvar words -- $element {
      {^port }                           { }
      {^lockup }                         { set net [[$inst findITerm Q] getNet] }
      {^partition \S+ chain ([0-9]+)$}   { set net [[$inst findITerm "scan_out\[[lindex $words 1]\]"] getNet] }
      default                            { set net [[$inst findITerm Q] getNet]; incr traced_flops }
    }
    set from $want
  }
  incr traced_chains
}

if {$scan_faults} {
  error "$scan_faults scan chain faults"
}
puts "scan chains traced: $traced_chains chains, $traced_flops flops"
