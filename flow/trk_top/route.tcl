source [file join $::env(FLOW_DIR) common stage.tcl]
source [file join $::env(FLOW_DIR) common corners.tcl]
source [file join $::env(FLOW_DIR) trk_top settings.tcl]

set ::clock_tree_built 1
open_stage_corners {slow fast}
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# partition antennas
# The partition's abstract shows its pins but not the gates and diffusions
# behind them, so the top's wires across its edge can break the antenna rule
# in the GDS while the router's own check passes. A diode goes beside each
# partition input and beside each gate that a partition output drives.
set antenna_cell sg13g2_antennanp
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diode_count 0
proc add_diode {net x y} {
  set name "partition_antenna_$::diode_count"
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr ::diode_count
}
set row_height [ord::dbu_to_microns [[find_site $site_name] getHeight]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set edge [expr {[[$inst getBBox] yMin] - [ord::microns_to_dbu [expr {$macro_halo + $row_height}]]}]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$pin isInputSignal]} {
      add_diode $net [[$pin getBBox] xMin] $edge
    } elseif {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {![$load isInputSignal] || [[$gate getMaster] isBlock]} continue
        add_diode $net {*}[$gate getLocation]
      }
    }
  }
}
puts "partition antennas: $diode_count diodes"
detailed_placement
check_placement -verbose
global_connect

# global route
# Signals and clocks use Metal2 to TopMetal1 outside the partitions, whose
# abstracts close every layer up to TopMetal1 over their area.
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
# Every partition output leaves through a fixed strong buffer that was sized
# for the top's load, so the views time the boundary paths as flat timing
# does. The setup margin only covers the difference between the global
# routes' estimate and the extracted wires, as in the tree stage.
set setup_margin $route_setup_margin
set hold_margin 0.05
# Sign-off extracts the slow corner with 1.12 times the capacitance of this
# stage's estimate, so slew and capacitance repair keep 15% in hand. Without
# it the long scan_en branches to the observation buffers ended 6% over.
set electrical_margin 15
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_route_congestion_repair.rpt

# antennas of the top's own nets
repair_antennas $antenna_cell -ratio_margin 30
check_placement -verbose
global_connect
estimate_parasitics -global_routing
puts [format "after repair: slow setup %.3f, fast hold %.3f" \
  [corner_worst_slack slow max] [corner_worst_slack fast min]]

# detailed route
detailed_route -output_drc $report_dir/7_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
check_antennas -report_file $report_dir/7_route_antennas.rpt

set summary [open $report_dir/7_route_summary.txt w]
puts $summary [format "partition_antennas %d" $diode_count]
puts $summary [format "instances %d" [llength [$block getInsts]]]
puts $summary [format "design_area_um2 %.0f" [expr {[rsz::design_area] * 1e12}]]
close $summary

save_stage
