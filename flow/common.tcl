# ============================================================================
# common.tcl  Kit, views and settings for every layout stage
# ============================================================================

source $::env(FLOW_CFG)
set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Technology, cells and macros
# ----------------------------------------------------------------------------
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Design with its constraints and wire values
# ----------------------------------------------------------------------------
proc load_design {odb} {
  read_db $odb
  set ::clock_tree_built 0
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl
  set_routing_layers -signal $::place_routing_layers

  # Clock gates and clock muxes are kit cells chosen in the RTL.
  set kept 0
  foreach pattern $::keep_cells {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells]} {
      set_dont_touch $cells
      incr kept [llength $cells]
    }
  }
  puts "cells kept as instantiated: $kept"
}
