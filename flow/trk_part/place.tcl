source [file join $::env(FLOW_DIR) common stage.tcl]
source [file join $::env(FLOW_DIR) trk_part settings.tcl]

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
source $::env(SCAN_STITCH_SCRIPT)
global_placement -incremental -timing_driven -virtual_cts -density $place_density

# ports and electrical repair
# Every output leaves through one buffer of a fixed, strong drive, kept out
# of repair. Its delay then changes little with the top's wire, so the
# timing views and the top's flat timing agree on the boundary paths.
estimate_parasitics -placement
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $output_buffer_cell
set output_buffers {}
foreach port [get_ports -quiet * -filter "direction == output"] {
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"] {
    lappend output_buffers [get_cells -of_objects $pin]
  }
}
if {[llength $output_buffers] != [llength [all_outputs]]} {
  error "[llength $output_buffers] output buffers for [llength [all_outputs]] outputs"
}
set_dont_touch $output_buffers
repair_design
detailed_placement
check_placement -verbose

# supplies of every cell, the new buffers included
global_connect
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}
set block [ord::get_db_block]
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
require_clean_setup
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $report_dir/5_place_paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -digits 3 > $report_dir/5_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/5_place_electrical.txt

# worst paths by start and end, for the RTL
set worst [open $report_dir/5_place_worst.txt w]
puts $worst [format "%9s  %s" slack_ns "startpoint -> endpoint"]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  puts $worst [format "%9.3f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $worst

set summary [open $report_dir/5_place_summary.txt w]
puts $summary [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
puts $summary [format "instances %d" [llength [$block getInsts]]]
puts $summary [format "design_area_um2 %.0f" [expr {[rsz::design_area] * 1e12}]]
close $summary
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

write_verilog $::env(STAGE_OUTPUT).v
save_stage
