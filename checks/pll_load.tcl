# ============================================================================
# pll_load.tcl  Loads the routed top and finds the PLL
# ============================================================================

set pll_master sic_pll

set design $::env(PLL_DESIGN)
if {![file isfile $design]} {
  error "PLL-ERROR routed top $design does not exist"
}
if {[file extension $design] eq ".def"} {
  foreach lef $::env(PLL_LEFS) {
    if {![file isfile $lef]} {
      error "PLL-ERROR LEF $lef does not exist"
    }
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set plls {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $pll_master} {
    lappend plls $inst
  }
}
if {[llength $plls] != 1} {
  error "PLL-ERROR [llength $plls] instances of $pll_master found, one expected"
}
set pll [lindex $plls 0]
puts "PLL [$pll getName] ($pll_master) from $design"
