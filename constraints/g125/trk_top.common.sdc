# Release 1.5: as release 1.1's, with the correlator and fabric budgets at the 115 MHz part's
# shares of the clk period (3.1 and 4.2 of 8.695 ns give 2.85 and 3.85 of 8.0 ns).
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# port loads and drivers
set correlator_ports [get_ports {corr_* cmd_*}]
set_load 0.010 $correlator_ports
set_load 0.020 [delete_from_list [concat [all_inputs] [all_outputs]] $correlator_ports]
# A session that writes the top's timing views sets timing_view to 1 first, and the views then
# carry no port driver, since the integrating level's own cells drive the inputs.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set pclk_reference [at_mean_arrival pclk]

# correlator bank
set_input_delay {*}$clk_reference -max 2.85 [get_ports {corr_valid corr_data* cmd_ready}]
set_input_delay {*}$clk_reference -min 0.0 [get_ports {corr_valid corr_data* cmd_ready}]
set_output_delay {*}$clk_reference -max 2.85 [get_ports {corr_ready cmd_valid cmd_data*}]
set_output_delay {*}$clk_reference -min 0.0 [get_ports {corr_ready cmd_valid cmd_data*}]

# navigation fabric
set fabric_inputs [get_ports {axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_rready meas_strobe}]
set fabric_outputs [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast}]
set_input_delay {*}$clk_reference -max 3.85 $fabric_inputs
set_input_delay {*}$clk_reference -min 0.0 $fabric_inputs
set_output_delay {*}$clk_reference -max 3.85 $fabric_outputs
set_output_delay {*}$clk_reference -min 0.0 $fabric_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$pclk_reference -max 9.0 $apb_inputs
set_input_delay {*}$pclk_reference -min 0.0 $apb_inputs
set_output_delay {*}$pclk_reference -max 9.0 $apb_outputs
set_output_delay {*}$pclk_reference -min 0.0 $apb_outputs

# scan and test
# Scan ports take a fifth of the period in both modes. Chain 31 holds the pclk flops and every other chain clk flops.
set pclk_scan_in [get_ports {scan_in[31]}]
set pclk_scan_out [get_ports {scan_out[31]}]
set clk_scan_inputs [concat [get_ports {scan_en test_mode}] [delete_from_list [get_ports scan_in*] $pclk_scan_in]]
set clk_scan_outputs [delete_from_list [get_ports scan_out*] $pclk_scan_out]
set_input_delay {*}$clk_reference -max [expr {$clk_period / 5}] $clk_scan_inputs
set_input_delay {*}$clk_reference -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_reference -max [expr {$clk_period / 5}] $clk_scan_outputs
set_output_delay {*}$clk_reference -min 0.0 $clk_scan_outputs
set_input_delay {*}$pclk_reference -max [expr {$pclk_period / 5}] $pclk_scan_in
set_input_delay {*}$pclk_reference -min 0.0 $pclk_scan_in
set_output_delay {*}$pclk_reference -max [expr {$pclk_period / 5}] $pclk_scan_out
set_output_delay {*}$pclk_reference -min 0.0 $pclk_scan_out

# resets
# rst_n and presetn are asserted asynchronously and released through synchronizers, so they get
# no input delay. Each is bounded to one period of its own clock and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# clk and pclk crossings
# The APB bridge hands requests and data over by a four-phase handshake through two-flop
# synchronizers. Every path between the clocks is bounded to one clk period, so that held data
# settles before its synchronized qualifier, and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
