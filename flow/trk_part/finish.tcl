source [file join $::env(FLOW_DIR) common stage.tcl]
source [file join $::env(FLOW_DIR) common corners.tcl]
source [file join $::env(FLOW_DIR) trk_part settings.tcl]

set ::clock_tree_built 1
open_stage_corners {slow fast}
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set block [ord::get_db_block]

# fill
# Plain fill cells only. The kit's decap cells break its Metal1 spacing rule
# beside routed wires.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

set unconnected 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are unconnected"
}

# database and netlist
# Both are written before extraction, which drops the router's patches. The
# netlist leaves out the fill, which has no logic.
write_verilog -remove_cells $fill_cells $::env(STAGE_OUTPUT).v
save_stage

# extracted timing
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
write_spef $::env(STAGE_OUTPUT).spef
read_spef $::env(STAGE_OUTPUT).spef

set summary [open $report_dir/8_final_summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "func_%s_setup_wns_ns %.3f" $corner [corner_worst_slack $corner max]]
  puts $summary [format "func_%s_hold_wns_ns %.3f" $corner [corner_worst_slack $corner min]]
}
puts $summary [format "func_setup_tns_ns %.3f" [sta::total_negative_slack -max]]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 -corner slow > $report_dir/8_final_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -digits 3 -corner fast > $report_dir/8_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/8_final_electrical.txt
report_clock_skew -digits 3 > $report_dir/8_final_skew.txt

set memories [get_cells -hierarchical -filter "ref_name == $memory_master" *]
report_checks -path_delay max -through [get_pins -of_objects $memories -filter "direction == output"] \
  -format full_clock_expanded -digits 3 -corner slow > $report_dir/8_final_memory.txt
report_checks -path_delay min -to [get_pins -of_objects $memories -filter "direction == input"] \
  -format full_clock_expanded -digits 3 -corner fast >> $report_dir/8_final_memory.txt

# scan shift
read_constraints $::env(SHIFT_SDC_FILE)
foreach corner {slow fast} {
  puts $summary [format "shift_%s_setup_wns_ns %.3f" $corner [corner_worst_slack $corner max]]
  puts $summary [format "shift_%s_hold_wns_ns %.3f" $corner [corner_worst_slack $corner min]]
}
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -digits 3 -corner fast > $report_dir/8_final_shift_hold.txt

# size
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set memory_area 0.0
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
  } elseif {[string match sg13g2_fill_* [$master getName]]} {
    incr fill_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts $summary [format "instances %d" [expr {[llength [$block getInsts]] - $fill_count}]]
puts $summary [format "fill_cells %d" $fill_count]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "memory_area_um2 %.0f" $memory_area]
puts $summary [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $memory_area) / $core_area}]]
close $summary
