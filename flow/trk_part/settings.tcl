# floorplan
# The outline follows the routed standard-cell area of the first full pass
# (610,010 um2 of cells, without fill), so that cells and memories fill 53% of
# the core. The core width of each outline is derived in the specification,
# section Floorplan, and the height follows from the utilization. The die that
# the derivation must come to is given too, and the floorplan checks read it.
set routed_cell_area 610010.0
set utilization 0.53
set utilization_tolerance 1.5
set outlines {
  1.0  {core_width 980.0  die {989.76 1761.48}}
  1.1a {core_width 916.3  die {925.92 1882.44}}
  1.1b {core_width 910.5  die {920.16 1893.78}}
  1.1c {core_width 903.3  die {912.96 1908.90}}
  1.1d {core_width 935.5  die {945.12 1844.64}}
  1.1e {core_width 935.5  die {945.12 1844.64}}
}
if {![info exists ::env(OUTLINE)] || ![dict exists $outlines $::env(OUTLINE)]} {
  error "OUTLINE must name one of the outlines [dict keys $outlines]"
}
set outline $::env(OUTLINE)
set core_width [dict get $outlines $outline core_width]
set die_size [dict get $outlines $outline die]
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
# The south edge takes the groups of the pin order file from west to east.
# Scan and channel access face the top's west side, the clock sits near the
# middle. In the file a '#' line names a group and every other line one port.
set pin_edge south
set pin_layer Metal4
set pin_pitch 1.44
set pin_group_gap 12.0
set pin_size {0.20 1.20}
set pin_order {}
set pin_order_file [open [file join [file dirname [info script]] pin_order.txt]]
foreach line [split [read $pin_order_file] "\n"] {
  set line [string trim $line]
  if {[regexp {^#\s*(\S+)} $line -> pin_group]} {
    dict set pin_order $pin_group {}
  } elseif {$line ne ""} {
    dict lappend pin_order $pin_group $line
  }
}
close $pin_order_file

# buses of each group, as the floorplan check reads them
set pin_groups {}
dict for {pin_group bits} $pin_order {
  dict set pin_groups $pin_group [lsort -unique [lmap bit $bits {regsub {\[[0-9]+\]$} $bit {}}]]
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

# speed grade
# At 8.0 ns setup repair buffers and sizes up far more than at 8.695 ns. Slack
# above the stage's margin then goes back to area by sizing down, so that the
# cells and the spares stay within the utilization band.
set area_recovery_pct 0
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "g125"} {
  set area_recovery_pct 100
}

# power release
# Release 1.6's idle gate and its activity terms add cells, and the spares
# would then pass the utilization band, so slack above the stage's margin goes
# back to area and power as in the speed grade.
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "lp"} {
  set area_recovery_pct 100
}
