# Release 1.5: as release 1.1's. The partition's port budgets are 40% of the clk period,
# so they follow the period that the mode's file sets (3.2 ns at 8.0 ns).
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# port loads and drivers
# A session that writes the partition's timing views sets timing_view to 1 first. The views then
# carry no port driver, since the top's own cells drive every partition input.
set_load 0.010 [all_inputs]

# Each output drives a wire across the top's logic strip. The loads are the largest that the
# routed top of the first release put on each group, rounded up, so that the partition's own
# repair sizes its output paths for them.
set_load 0.230 [get_ports {cfg_ready cfg_rvalid cfg_rdata[*] cfg_error}]
set_load 0.070 [get_ports corr_ready]
set_load 0.140 [get_ports {prof_valid prof_addr[*]}]
set_load 0.210 [get_ports {cmd_valid cmd_data[*]}]
set_load 0.180 [get_ports {obs_valid obs_addr[*] obs_data[*]}]
set_load 0.210 [get_ports {scan_out[*]}]
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets
# Every port is registered inside the partition. The wire to the top's register on the other side
# gets 40% of the period in each direction.
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set top_share [expr {0.4 * $clk_period}]
set_input_delay {*}$clk_reference -max $top_share [all_inputs -no_clocks]
set_input_delay {*}$clk_reference -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$clk_reference -max $top_share [all_outputs]
set_output_delay {*}$clk_reference -min 0.0 [all_outputs]
