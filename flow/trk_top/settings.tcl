# floorplan
# The die follows the partition's outline: four partitions in a row with
# their channels, a margin on each side, and the height from the aspect ratio.
set partition_master trk_part
set partition_count 4
set partition_channel 30.0
set aspect_ratio 1.6
set site_name CoreSite

# Each outline pairs with the partition outline of the same name. The
# figures are derived in the specification, section Floorplan: the margin,
# the arrangement of the memories (facing pairs at the ends of the strip, or
# one row along the south side), the logic band that the strip must keep
# above them, the pin placement and the die that they come to.
set outlines {
  1.0  {core_margin 45.0 memories pairs logic_band 15.12 west_pins {apb above_pair apb_clock above_pair strobe above_pair scan above_pair}
        south_pin_pitch 4.80 south_pin_group_gap 24.0 west_pin_pitch 2.52 west_pin_group_gap 12.6 die {4138.56 2586.60}}
  1.1a {core_margin 45.0 memories pairs logic_band 15.12 west_pins {apb above_pair apb_clock above_pair strobe above_pair scan above_pair}
        south_pin_pitch 4.80 south_pin_group_gap 24.0 west_pin_pitch 2.52 west_pin_group_gap 12.6 die {3883.20 2427.00}}
  1.1b {core_margin 10.0 memories pairs logic_band 15.12 west_pins {apb beside_memories apb_clock beside_memories strobe beside_memories scan beside_memories}
        south_pin_pitch 4.80 south_pin_group_gap 24.0 west_pin_pitch 2.52 west_pin_group_gap 12.6 die {3790.08 2368.80}}
  1.1c {core_margin 10.0 memories row logic_band 200.0 west_pins {apb beside_memories apb_clock beside_memories strobe beside_memories scan beside_memories}
        south_pin_pitch 1.92 south_pin_group_gap 12.0 west_pin_pitch 2.10 west_pin_group_gap 12.6 die {3761.28 2350.80}}
  1.1d {core_margin 10.0 memories pairs logic_band 120.0 west_pins {apb beside_memories apb_clock beside_memories strobe beside_memories scan beside_memories}
        south_pin_pitch 4.80 south_pin_group_gap 24.0 west_pin_pitch 2.52 west_pin_group_gap 12.6 die {3889.92 2431.20}}
  1.1e {core_margin 10.0 memories pairs logic_band 120.0
        west_pins {scan beside_memories apb above_pair apb_clock above_pair strobe above_pair}
        south_pin_pitch 4.80 south_pin_group_gap 24.0 west_pin_pitch 1.26 west_pin_group_gap 4.2 die {3889.92 2431.20}}
}
if {![info exists ::env(OUTLINE)] || ![dict exists $outlines $::env(OUTLINE)]} {
  error "OUTLINE must name one of the outlines [dict keys $outlines]"
}
set outline $::env(OUTLINE)
set core_margin [dict get $outlines $outline core_margin]
set memory_arrangement [dict get $outlines $outline memories]
set logic_band [dict get $outlines $outline logic_band]
set west_pins [dict get $outlines $outline west_pins]
set die_size [dict get $outlines $outline die]

# memories
# Each observation buffer is a facing pair like the partition's, flush with
# the south edge and with one end of the core.
set memory_master RM_IHPSG13_1P_512x64_c2_bm_bist
set memory_count 4
set memory_channel 50.0
set memory_orientations {lower MX upper R0}
set memory_row_gap 9.6
set macro_halo 4.0
set grid_halo 2.0

# pins
# The south edge carries the pin order file from west to east, centred on
# the die. The west edge holds its groups from the south end of the logic
# strip upwards.
set south_pin_layer Metal4
set south_pin_pitch [dict get $outlines $outline south_pin_pitch]
set south_pin_group_gap [dict get $outlines $outline south_pin_group_gap]
set south_pin_size {0.20 1.20}
set west_pin_layer Metal5
set west_pin_pitch [dict get $outlines $outline west_pin_pitch]
set west_pin_group_gap [dict get $outlines $outline west_pin_group_gap]
set west_pin_size {1.20 0.20}
set west_pin_groups {
  apb    {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr}
  apb_clock {pclk presetn}
  strobe {meas_strobe}
  scan   {scan_en test_mode scan_in scan_out}
}

# power grid
# TopMetal2 straps stay under 5 um wide, so the wide-line spacing rule
# (TM2.bR) never applies to them.
set power_net VDD
set ground_net VSS
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 3.28
set strap_pitch 60.0
set strap_offset 12.0
set top_strap_layer TopMetal2
set top_strap_width 4.80
set top_strap_pitch 60.0

# Straps over each memory land on its Metal4 supply stripes, which repeat
# every 11.24 um. The two halves of the array are offset from each other by
# 2.41 um, so each strap is placed to overlap the stripe of its own net in
# both halves by at least 1.5 um. The offset is the centre of the first
# (VDD) strap from the bank's origin.
# Grids of the memories and partitions reach half as far beyond them as the
# row cut, or the first rail beside each bank finds no strap to climb to.
set memory_strap_width 3.10
set memory_strap_pitch 11.24
set memory_strap_offset 4.55
set memory_strap_spacing 2.20

# scan
set scan_chains {clk {24 25 26 27 28 29 30} pclk {31}}
set scan_edge west
set partition_scan_chains 6

# placement
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set place_density 0.75
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set tie_separation 10.0

# speed grade
# Release 1.5's top routed one scan output around the west memory pair, 1.6 mm
# in all, past a buf_1's load limit, so the grade's outputs leave through a
# buf_4. Release 1.1's outputs keep the buffer that buffer_ports picks.
set top_output_buffer_cell ""

# The grade's reset path from the clk synchronizer to the far partition read
# 0.20 ns less setup slack in sign-off than on this flow's routes, so repair on
# the global routes keeps 0.30 ns in hand there, against 0.10 ns at 8.695 ns.
set route_setup_margin 0.10
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "g125"} {
  set top_output_buffer_cell sg13g2_buf_4
  set route_setup_margin 0.30
}

# power release
# Release 1.6 clocks each observation buffer's banks from the input of its read
# registers' clock gate, through a buffer of their own, so that they launch
# ahead of the read registers, where release 1.5 had them 0.6 ns behind. Its
# partitions clock their output registers behind the idle gate, later than
# before, so repair on the global routes keeps 0.30 ns in hand as in the
# speed grade.
set memory_clock_gates {}
set memory_clock_buffer sg13g2_buf_8
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "lp"} {
  set memory_clock_gates {
    u_obs_buffers.u_buffer0 u_obs_buffers.g_read[0].u_read_gate.u_cell
    u_obs_buffers.u_buffer1 u_obs_buffers.g_read[1].u_read_gate.u_cell
  }
  set route_setup_margin 0.30
}
