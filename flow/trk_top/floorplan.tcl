source [file join $::env(FLOW_DIR) common stage.tcl]
source [file join $::env(FLOW_DIR) trk_top settings.tcl]

read_technology
read_lef $::env(PART_LEF)
read_libraries
read_liberty $::env(PART_LIB)
read_verilog $::env(NETLIST)
link_design trk_top
read_constraints $::env(SDC_FILE)
source [file join $::env(PLATFORM_DIR) setRC.tcl]

# rst_n and presetn are asynchronous and carry no input delay, so every
# check but that one must be clean.
if {![check_setup -verbose -no_output_delay -multiple_clock -no_clock \
    -unconstrained_endpoints -loops -generated_clocks -clock_gating]} {
  error "the constraints leave unclocked or unconstrained endpoints (check_setup)"
}

# partition and memory sizes
set partition [[ord::get_db] findMaster $partition_master]
if {$partition eq "NULL"} {
  error "no abstract of $partition_master"
}
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set memory [[ord::get_db] findMaster $memory_master]
set memory_height [ord::dbu_to_microns [$memory getHeight]]
set site [find_site $site_name]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# outline
# The partitions fill the core's width along the north side. The rest of the
# core below them is the logic strip, which must hold a memory pair. Whole
# rows leave the north margin slightly wider than the others.
set partition_pitch [expr {ceil($partition_width / $site_width) * $site_width \
  + floor($partition_channel / $site_width) * $site_width}]
set core_width [expr {($partition_count - 1) * $partition_pitch + ceil($partition_width / $site_width) * $site_width}]
set core_left [expr {ceil($core_margin / $site_width) * $site_width}]
set core_bottom [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_left}]
set die_height [expr {round($die_width / $aspect_ratio / 0.01) * 0.01}]
set core_height [expr {floor(($die_height - 2 * $core_bottom) / $row_height) * $row_height}]
set strip_height [expr {$core_height - $partition_height}]
set pair_height [expr {2 * $memory_height + $memory_channel}]
puts [format "outline: die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um, logic strip %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $strip_height]
if {$strip_height < $pair_height + 4 * $row_height} {
  error [format "the logic strip (%.2f um) cannot hold a memory pair (%.2f um)" $strip_height $pair_height]
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom \
    [expr {$core_left + $core_width}] [expr {$core_bottom + $core_height}]]
source [file join $::env(FLOW_DIR) common tracks.tcl]

# tie cells
set tie_high [lindex $::env(TIE_HIGH_CELL) 0]
set tie_low [lindex $::env(TIE_LOW_CELL) 0]
repair_tie_fanout -separation $tie_separation $tie_high/[lindex $::env(TIE_HIGH_CELL) 1]
repair_tie_fanout -separation $tie_separation $tie_low/[lindex $::env(TIE_LOW_CELL) 1]

# scan flops
source $::env(SCAN_SWAP_SCRIPT)

save_stage
