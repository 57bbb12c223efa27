# ============================================================================
# synth.tcl  Synthesis of one level with gatesyn
# ============================================================================

proc env_list {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return {}
}

set out $::env(SYNTH_OUT)
file mkdir $out
source $::env(FLOW_CFG)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The standard cells come first, because the first library sets the units.
read_liberty {*}[env_list SYNTH_LIBS]
read_lef {*}[env_list SYNTH_LEFS]
set_dont_use $synth_dont_use
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set read_options [list -top $::env(SYNTH_TOP) -ignore_assertions]
foreach module [env_list SYNTH_BLACKBOXES] { lappend read_options -blackbox $module }
read_rtl {*}$read_options {*}[env_list SYNTH_RTL]
link_design

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates and clock muxes are kit cells in wrappers and must stay as placed.
foreach pattern $keep_cells {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells]} {
    set_dont_touch $cells
  }
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
set gating_options [list -cells $synth_clock_gate_cell -min_bits $synth_clock_gate_min_bits \
                        -max_bits $synth_clock_gate_max_bits]
if {[llength $synth_clock_gate_except]} {
  lappend gating_options -except $synth_clock_gate_except
}
set_clock_gating {*}$gating_options

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
synthesize -effort $synth_effort -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_stat.txt
report_design_area >> $out/synth_stat.txt
report_checks -path_count 5 > $out/synth_paths.txt
write_netlist $out/synth.v
write_hints $out/hints
