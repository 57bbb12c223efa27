# ============================================================================
# scan_swap.tcl  Replaces every flop by its scan twin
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
