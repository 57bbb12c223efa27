# ============================================================================
# sic_stage_func.sdc  Stage partition constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set period 8.477

create_clock -name clk_core -period $period [get_ports clk]

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the scan flops take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Electrical limits and derates
# ----------------------------------------------------------------------------

set_max_fanout     8   [current_design]
set_max_transition 0.8 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

# A session that writes a timing view sets ::sdc_for_views, because the view
# would otherwise count the clock port's driver into every arc.
if {![info exists ::sdc_for_views]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port is registered here and at the other end, and the top balances
# its registers to the partition's, so the budgets count from the mean
# register arrival. Inputs arrive 45% of the period after it, and outputs
# must leave by 35%. The 10% between them covers the top's wire and the skew
# between partitions.
set input_arrival   [expr {0.45 * $period}]
set output_required [expr {0.65 * $period}]

set stage_inputs  [get_ports {rst_n stage_id* nsp_* res_in_* scan_in*}]
set stage_outputs [get_ports {res_out_* sym_* scan_out*}]

source /opt/signoff/sdc.tcl
set registers [at_mean_arrival clk_core]

set_input_delay  {*}$registers -max $input_arrival   $stage_inputs
set_input_delay  {*}$registers -min 0.0              $stage_inputs
set_output_delay {*}$registers -max $output_required $stage_outputs
set_output_delay {*}$registers -min 0.0              $stage_outputs
