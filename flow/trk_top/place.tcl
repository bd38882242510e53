source [file join $::env(FLOW_DIR) common stage.tcl]
source [file join $::env(FLOW_DIR) trk_top settings.tcl]

read_liberty $::env(PART_LIB)
open_stage
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $::env(DONT_USE_CELLS)

# global placement
global_placement -timing_driven -virtual_cts -density $place_density

# scan chains by location
# Chain 6p+k of the top is chain k of partition p, wired straight to the
# top's ports. The top's own flops fill the other chains.
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions [$inst getName]
  }
}
set scan_block_chains {}
set index 0
foreach name [lsort -dictionary $partitions] {
  for {set chain 0} {$chain < $partition_scan_chains} {incr chain} {
    lappend scan_block_chains [expr {$index * $partition_scan_chains + $chain}] $name $chain
  }
  incr index
}
set scan_chain_file $::env(STAGE_OUTPUT)_chains.txt
source $::env(SCAN_STITCH_SCRIPT)
global_placement -incremental -timing_driven -virtual_cts -density $place_density

# ports and electrical repair
estimate_parasitics -placement
if {$top_output_buffer_cell eq ""} {
  buffer_ports
} else {
  buffer_ports -inputs
  buffer_ports -outputs -buffer_cell $top_output_buffer_cell
}
repair_design
detailed_placement
check_placement -verbose

# supplies of every cell, the new buffers included
global_connect
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$term getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are unconnected"
}

# timing at the slow corner
estimate_parasitics -placement
# rst_n and presetn are asynchronous and carry no input delay, so every
# check but that one must be clean.
if {![check_setup -verbose -no_output_delay -multiple_clock -no_clock \
    -unconstrained_endpoints -loops -generated_clocks -clock_gating]} {
  error "the constraints leave unclocked or unconstrained endpoints (check_setup)"
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $report_dir/5_place_paths.txt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -format end -digits 3 > $report_dir/5_place_endpoints.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 3 > $report_dir/5_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/5_place_electrical.txt
set summary [open $report_dir/5_place_summary.txt w]
puts $summary [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
puts $summary [format "instances %d" [llength [$block getInsts]]]
puts $summary [format "cell_area_um2 %.0f" [expr {[rsz::design_area] * 1e12}]]
close $summary
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

write_verilog $::env(STAGE_OUTPUT).v
save_stage
