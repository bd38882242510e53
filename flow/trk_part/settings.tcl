# floorplan
# The outline follows the routed standard-cell area of the first full pass
# (610,010 um2 of cells, without fill), so that cells and memories fill 53% of
# the core. The width lets four partitions in a row and a logic strip of at
# least 600 um below them make the top's 1.6:1 outline.
set routed_cell_area 610010.0
set utilization 0.53
set utilization_tolerance 1.5
set core_width 980.0
set core_margin_x 4.80
set core_margin_y 3.78
set site_name CoreSite

# memories
set memory_master RM_IHPSG13_1P_512x64_c2_bm_bist
set memory_count 2
set memory_channel 50.0
set memory_halo 4.0
set memory_orientations {lower MX upper R0}

# pins
# Groups run from west to east along the south edge. Scan and channel access
# face the top's west side, the clock sits near the middle.
set pin_edge south
set pin_layer Metal4
set pin_pitch 1.44
set pin_group_gap 12.0
set pin_size {0.20 1.20}
set pin_groups {
  scan  {scan_en test_mode scan_in scan_out}
  cfg   {cfg_valid cfg_ready cfg_op cfg_addr cfg_wdata cfg_rvalid cfg_rdata cfg_error}
  prof  {prof_valid prof_addr prof_data}
  clock {clk rst_n}
  corr  {corr_valid corr_ready corr_data}
  cmd   {cmd_valid cmd_ready cmd_data}
  obs   {obs_valid obs_ready obs_addr obs_data}
}

# power grid
set power_net VDD
set ground_net VSS
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 3.28
set strap_pitch 60.0
set strap_offset 12.0
set memory_strap_layer Metal5
set memory_strap_width 2.0
set memory_strap_pitch 20.0
set memory_strap_offset 6.0

# placement
set min_routing_layer Metal2
set max_routing_layer Metal5
set place_density 0.60
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set tie_separation 10.0
set output_buffer_cell sg13g2_buf_8
