# ============================================================================
# synth_spares.tcl  Patched modules mapped onto the spare masters alone
# ============================================================================

set out $::env(SYNTH_OUT)
file mkdir $out
source $::env(FLOW_CFG)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries, with every master but the spares' barred
# ----------------------------------------------------------------------------
read_liberty $::env(SYNTH_LIB)
set spare_masters [list $spare_tie]
foreach {master count} $spare_cluster {
  lappend spare_masters $master
}
# A constant 1 comes from a tie-high cell, which a spare inverter on its tie
# stands for in the layout.
set_dont_use [get_lib_cells *]
unset_dont_use [concat $spare_masters sg13g2_tiehi]
set_tie_cells -high {sg13g2_tiehi L_HI} -low [list $spare_tie L_LO] -per_port
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Each patched module alone
# ----------------------------------------------------------------------------
read_rtl -top $::env(SYNTH_TOP) -ignore_assertions {*}$::env(SYNTH_RTL)
link_design
synthesize -effort low
report_cell_usage > $out/$::env(SYNTH_TOP)_cells.txt
write_netlist $out/$::env(SYNTH_TOP).v
