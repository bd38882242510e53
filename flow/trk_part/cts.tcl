source [file join $::env(FLOW_DIR) common stage.tcl]
source [file join $::env(FLOW_DIR) common corners.tcl]
source [file join $::env(FLOW_DIR) trk_part settings.tcl]

open_stage_corners {slow fast}
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
set cells_before [llength [$block getInsts]]
set area_before [rsz::design_area]

# clock tree
# The kit's fanout limit of 8 holds on clock nets too, so no cluster of sinks
# is larger. A skew bound, where the tool takes one, stops the builder from skewing registers for slack,
# since the port registers must stay near the mean arrival.
set cluster_size 8
set clock_tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
clock_tree_synthesis -sink_clustering_size $cluster_size {*}$clock_tree_options

# early memory clock
# The state memory's read (6.5 ns to its outputs at the slow corner) is the
# tightest path, while its address and write data have several nanoseconds to
# spare. Each bank's clock pin is therefore moved up the tree by this many
# buffers, so that the banks launch ahead of the read register.
set memory_clock_levels 4
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $memory_master} continue
  set clock_pin [$inst findITerm A_CLK]
  set net [$clock_pin getNet]
  for {set level 0} {$level < $memory_clock_levels} {incr level} {
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  if {$net ne [$clock_pin getNet]} {
    $clock_pin disconnect
    $clock_pin connect $net
  }
  puts "memory clock: [$inst getName] moved $level levels up, to [$net getName] ([llength [$net getITerms]] pins)"
}

# timing after the tree
# The constraints are read again with the tree built, so that the port
# budgets count from the registers' real mean clock arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
set setup_margin 0.10
set hold_margin 0.05
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
if {$area_recovery_pct > 0} {
  repair_timing -recover_power $area_recovery_pct -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin

# scan shift hold
# The functional constraints hold scan_en low. Hold is repaired once more in
# shift mode, where scan_en switches and the ports have the shift budgets,
# and then the functional constraints return.
read_constraints $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
read_constraints $::env(SDC_FILE)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_clock_skew -digits 3 > $report_dir/6_cts_skew.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $report_dir/6_cts_paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -digits 3 -corner fast > $report_dir/6_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/6_cts_electrical.txt

set memories [get_cells -hierarchical -filter "ref_name == $memory_master" *]
report_checks -path_delay max -through [get_pins -of_objects $memories -filter "direction == output"] \
  -format full_clock_expanded -digits 3 -corner slow > $report_dir/6_cts_memory.txt
report_checks -path_delay min -to [get_pins -of_objects $memories -filter "direction == input"] \
  -format full_clock_expanded -digits 3 -corner fast >> $report_dir/6_cts_memory.txt

set summary [open $report_dir/6_cts_summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "%s_setup_wns_ns %.3f" $corner [corner_worst_slack $corner max]]
  puts $summary [format "%s_hold_wns_ns %.3f" $corner [corner_worst_slack $corner min]]
}
puts $summary [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
puts $summary [format "instances %d" [llength [$block getInsts]]]
puts $summary [format "instances_added %d" [expr {[llength [$block getInsts]] - $cells_before}]]
puts $summary [format "design_area_um2 %.0f" [expr {[rsz::design_area] * 1e12}]]
puts $summary [format "area_added_um2 %.0f" [expr {([rsz::design_area] - $area_before) * 1e12}]]
close $summary
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area

save_stage
