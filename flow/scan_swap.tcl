# ============================================================================
# scan_swap.tcl  Scan twins and clock gate test enables
# ============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set enable [$block findNet $scan_enable]
if {$enable eq "NULL"} {
  set port [$block findBTerm $scan_enable]
  if {$port eq "NULL"} {
    error "scan enable $scan_enable is no port"
  }
  set enable [odb::dbNet_create $block $scan_enable]
  $port connect $enable
}

set swapped 0
set counts  [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $master]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_flop_map $master]]
  set name [$inst getName]
  set copy [odb::dbInst_create $block $twin "${name}.scan_twin"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$copy findITerm SCE] connect $enable
  odb::dbInst_destroy $inst
  $copy rename $name
  dict incr counts [$twin getName]
  incr swapped
}

foreach {twin count} $counts {
  puts [format "scan twin   %-20s %7d" $twin $count]
}
puts [format "scan flops  %-20s %7d" total $swapped]

# ----------------------------------------------------------------------------
# Test enables of the inferred clock gates
# ----------------------------------------------------------------------------
# Synthesis ties the test enable of every gate that it infers low. Each is
# joined to the scan enable, so that shift clocks every gated register. A
# gate whose test enable the RTL drives keeps it.
set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_clock_gates} {
    continue
  }
  set pin [$inst findITerm SCE]
  set net [$pin getNet]
  if {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
      continue
    }
    $pin disconnect
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
  $pin connect $enable
  incr joined
}
puts [format "gate test enables joined  %7d" $joined]
