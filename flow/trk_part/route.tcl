source [file join $::env(FLOW_DIR) common stage.tcl]
source [file join $::env(FLOW_DIR) common corners.tcl]
source [file join $::env(FLOW_DIR) trk_part settings.tcl]

set ::clock_tree_built 1
open_stage_corners {slow fast}
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# global route
# Signals and clocks stay on Metal2 to Metal5. Metal2 and Metal3 give up most
# of their capacity to pin access and the rails' vias.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/7_route_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "global route: slow setup %.3f, fast hold %.3f" \
  [corner_worst_slack slow max] [corner_worst_slack fast min]]

# repair on the global routes
# Sign-off times the slow corner with 1.12 times the extracted capacitance.
# Its worst path then had 0.35 ns less setup slack than these routes showed
# (-0.017 against +0.336 ns), so repair keeps 0.4 ns in hand.
set setup_margin 0.40
set hold_margin 0.05
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
if {$area_recovery_pct > 0} {
  repair_timing -recover_power $area_recovery_pct -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_route_congestion_repair.rpt

# antennas
# Diodes go in on the global routes, and the router cures what is left with
# its own jumpers.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
estimate_parasitics -global_routing
set setup_slack [corner_worst_slack slow max]
set hold_slack [corner_worst_slack fast min]
puts [format "after repair: slow setup %.3f, fast hold %.3f" $setup_slack $hold_slack]

# Global routing already stops on any overflow that is left. Detailed routing
# starts only once timing is nearly met too, because a repair after it has to
# reroute every net that it touches.
set slack_floor -0.05
if {$setup_slack < $slack_floor || $hold_slack < $slack_floor} {
  error [format "timing on the global routes misses by more than %.2f ns" [expr {-$slack_floor}]]
}

# detailed route
detailed_route -output_drc $report_dir/7_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
check_antennas -report_file $report_dir/7_route_antennas.rpt

set summary [open $report_dir/7_route_summary.txt w]
puts $summary [format "instances %d" [llength [$block getInsts]]]
puts $summary [format "design_area_um2 %.0f" [expr {[rsz::design_area] * 1e12}]]
close $summary

save_stage
