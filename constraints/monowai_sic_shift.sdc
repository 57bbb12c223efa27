# ============================================================================
# monowai_sic_shift.sdc  Top-level constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_scan -period 40.0   [get_ports clk_scan]
create_clock -name clk_ref  -period 50.862 [get_ports clk_ref]

# In shift the AXI tree carries clk_scan, which leaves on the forwarded
# clock port as in functional mode.
create_generated_clock -name clk_axi_out -divide_by 1 \
    -source [get_ports clk_scan] \
    [get_ports clk_axi_out]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: every clock mux selects clk_scan and the internal resets are
# held inactive.
set_case_analysis 1 [get_ports test_mode]

# Shift mode: the scan flops take their scan inputs.
set_case_analysis 1 [get_ports scan_en]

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

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Scan and data ports
# ----------------------------------------------------------------------------

# The tester drives inputs within 40% of the shift period after the edge and
# strobes outputs 40% of the period before the next one. The functional
# ports toggle during shift as well and take the same budget.
set shift_inputs  [get_ports {scan_in* smp_* est_valid est_tag* est_data*}]
set shift_inputs  [concat $shift_inputs [get_ports -filter "direction == input" axi_*]]
set shift_outputs [get_ports {scan_out* est_ready res_* sym_*}]
set shift_outputs [concat $shift_outputs [get_ports -filter "direction == output" axi_*]]

set scan [at_mean_arrival clk_scan]

set_input_delay  {*}$scan -max 16.0 $shift_inputs
set_input_delay  {*}$scan -min  0.0 $shift_inputs
set_output_delay {*}$scan -max 16.0 $shift_outputs
set_output_delay {*}$scan -min  0.0 $shift_outputs

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# The PLL keeps running on clk_ref in shift, and its lock flag enters the
# lock synchronizer, which shifts on clk_scan. The path is bounded to one
# core period and its hold check is not timed.
set_max_delay 8.477 -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_scan]
set_false_path -hold                      -from [get_clocks clk_ref] -to [get_clocks clk_scan]

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------

# rst_pll_n still reaches the PLL reset pin in shift, since test_mode holds
# only the internal resets. It keeps the functional bound of one core period
# and no removal check.
set_max_delay 8.477 -ignore_clock_latency -from [get_ports rst_pll_n]
set_false_path -hold                      -from [get_ports rst_pll_n]
