# ============================================================================
# monowai_sic_func.sdc  Top-level constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Core and AXI clocks
# ----------------------------------------------------------------------------

# clk_core is created on the PLL output pin, where the core tree starts.
create_clock -name clk_core -period 8.477 [get_pins u_pll/CLK]

# clk_axi is defined on the AXI clock mux after the divider register, because
# the tree builder stops on a generated clock at a register output. Its
# source is the PLL pin, since the timer does not finish the latency search
# from a pin inside the core tree.
create_generated_clock -name clk_axi -divide_by 2 \
    -source [get_pins u_pll/CLK] \
    [get_pins u_clock_reset.u_axi_mux.u_cell/X]

create_generated_clock -name clk_axi_out -divide_by 1 \
    -source [get_pins u_clock_reset.u_axi_mux.u_cell/X] \
    [get_ports clk_axi_out]

# ----------------------------------------------------------------------------
# Modem and reference clocks
# ----------------------------------------------------------------------------

create_clock -name clk_mdmn -period 25.431 [get_ports clk_mdmn]
create_clock -name clk_mdms -period 25.431 [get_ports clk_mdms]
create_clock -name clk_ref  -period 50.862 [get_ports clk_ref]

# ----------------------------------------------------------------------------
# Uncertainty and propagation
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: every clock mux selects its functional clock and the
# reset synchronizers take their ports.
set_case_analysis 0 [get_ports test_mode]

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

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk_mdmn ports
# ----------------------------------------------------------------------------

set mdmn [at_mean_arrival clk_mdmn]

set_input_delay  {*}$mdmn -max 10.2 [get_ports smp_*]
set_input_delay  {*}$mdmn -min  0.0 [get_ports smp_*]
set_input_delay  {*}$mdmn -max 12.7 [get_ports {est_valid est_tag* est_data*}]
set_input_delay  {*}$mdmn -min  0.0 [get_ports {est_valid est_tag* est_data*}]
set_output_delay {*}$mdmn -max 12.7 [get_ports est_ready]
set_output_delay {*}$mdmn -min  0.0 [get_ports est_ready]

# ----------------------------------------------------------------------------
# clk_mdms ports
# ----------------------------------------------------------------------------

set mdms [at_mean_arrival clk_mdms]

set_output_delay {*}$mdms -max 11.4 [get_ports {res_* sym_*}]
set_output_delay {*}$mdms -min  0.0 [get_ports {res_* sym_*}]

# ----------------------------------------------------------------------------
# AXI ports
# ----------------------------------------------------------------------------

# The host times the AXI port from clk_axi_out at the pin, so the budgets
# count from the generated clock on that port and not from the registers.
set axi_inputs  [get_ports -filter "direction == input"  axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]

set_input_delay  -clock clk_axi_out -max 8.5 $axi_inputs
set_input_delay  -clock clk_axi_out -min 0.0 $axi_inputs
set_output_delay -clock clk_axi_out -max 7.6 $axi_outputs
set_output_delay -clock clk_axi_out -min 0.0 $axi_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Each scan input and output belongs to the chain of one domain, and with
# scan_en low the scan inputs of the flops are still timing endpoints. They
# are held to half the period of that domain's clock.
set core [at_mean_arrival clk_core]
set axi  [at_mean_arrival clk_axi]

set core_scan_in  [get_ports {scan_in[0]  scan_in[4]  scan_in[5]  scan_in[6]  scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core -max  4.239 $core_scan_in
set_input_delay  {*}$core -min  0.0   $core_scan_in
set_output_delay {*}$core -max  4.239 $core_scan_out
set_output_delay {*}$core -min  0.0   $core_scan_out

set_input_delay  {*}$axi  -max  8.477 [get_ports {scan_in[1]}]
set_input_delay  {*}$axi  -min  0.0   [get_ports {scan_in[1]}]
set_output_delay {*}$axi  -max  8.477 [get_ports {scan_out[1]}]
set_output_delay {*}$axi  -min  0.0   [get_ports {scan_out[1]}]

set_input_delay  {*}$mdmn -max 12.716 [get_ports {scan_in[2]}]
set_input_delay  {*}$mdmn -min  0.0   [get_ports {scan_in[2]}]
set_output_delay {*}$mdmn -max 12.716 [get_ports {scan_out[2]}]
set_output_delay {*}$mdmn -min  0.0   [get_ports {scan_out[2]}]

set_input_delay  {*}$mdms -max 12.716 [get_ports {scan_in[3]}]
set_input_delay  {*}$mdms -min  0.0   [get_ports {scan_in[3]}]
set_output_delay {*}$mdms -max 12.716 [get_ports {scan_out[3]}]
set_output_delay {*}$mdms -min  0.0   [get_ports {scan_out[3]}]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# The modem clocks and clk_ref are asynchronous to the core. Every crossing
# goes through a synchronizer or is a FIFO word held behind a synchronized
# Gray pointer, so each path is bounded to one core period, which keeps the
# bits of one pointer value together, and its hold check is not timed.
set_max_delay 8.477 -ignore_clock_latency -from [get_clocks clk_mdmn] -to [get_clocks clk_core]
set_false_path -hold                      -from [get_clocks clk_mdmn] -to [get_clocks clk_core]

# Read pointers and the flush reset of the sample and estimate FIFOs
set_max_delay 8.477 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mdmn]
set_false_path -hold                      -from [get_clocks clk_core] -to [get_clocks clk_mdmn]

# Write pointers, words and the flush reset of the residual and symbol FIFOs
set_max_delay 8.477 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mdms]
set_false_path -hold                      -from [get_clocks clk_core] -to [get_clocks clk_mdms]

# Read pointers of the residual and symbol FIFOs
set_max_delay 8.477 -ignore_clock_latency -from [get_clocks clk_mdms] -to [get_clocks clk_core]
set_false_path -hold                      -from [get_clocks clk_mdms] -to [get_clocks clk_core]

# The PLL lock flag comes from the reference side of the PLL into the lock
# synchronizer.
set_max_delay 8.477 -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_core]
set_false_path -hold                      -from [get_clocks clk_ref] -to [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# The resets are asserted asynchronously and released through synchronizers
# (rst_pll_n also at the PLL reset pin). One core period bounds each path,
# far below the shortest reset of 110 ns, and the removal checks are not
# timed.
set resets [get_ports {rst_pll_n rst_core_n rst_axi_n rst_mdmn_n rst_mdms_n}]
set_max_delay 8.477 -ignore_clock_latency -from $resets
set_false_path -hold                      -from $resets
