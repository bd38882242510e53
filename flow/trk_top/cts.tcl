source [file join $::env(FLOW_DIR) common stage.tcl]
source [file join $::env(FLOW_DIR) common corners.tcl]
source [file join $::env(FLOW_DIR) trk_top settings.tcl]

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
# The partitions' clock pins are sinks whose insertion delay comes from their
# timing views (about 1.6 ns at the slow corner), so the tree delays the top's
# own registers to meet the partitions' registers. Leaf clusters keep to the
# kit's fanout limit of 8, and a skew bound, where the tool takes one, keeps the port registers near
# the mean arrival.
set cluster_size 8
set clock_tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
clock_tree_synthesis -sink_clustering_size $cluster_size {*}$clock_tree_options

# early memory clock
# The observation buffers' banks hang at the end of the tree's deepest branch,
# after their read registers. Where memory_clock_gates pairs a buffer's banks
# with its read registers' clock gate, the banks take the clock at that gate's
# input, ahead of the gate and its subtree, through a buffer of their own beside
# the banks.
set index 0
foreach {banks gate} $memory_clock_gates {
  set gate_inst [$block findInst $gate]
  if {$gate_inst eq "NULL"} {
    error "memory clock: no clock gate $gate"
  }
  set source [[$gate_inst findITerm CLK] getNet]
  set x 0.0
  set y 0.0
  set loads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $memory_master || ![string match $banks.* [$inst getName]]} continue
    set clock_pin [$inst findITerm A_CLK]
    $clock_pin disconnect
    $clock_pin connect $source
    set box [$clock_pin getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    lappend loads [get_pins "[$inst getName]/A_CLK"]
  }
  if {[llength $loads] == 0} {
    error "memory clock: no banks under $banks"
  }
  set location [list [ord::dbu_to_microns [expr {round($x / [llength $loads])}]] \
    [ord::dbu_to_microns [expr {round($y / [llength $loads])}]]]
  set buffer [insert_buffer -buffer_cell $memory_clock_buffer -load_pins $loads -location $location \
    -buffer_name memory_clock_$index -net_name memory_clock_$index]
  puts "memory clock: [llength $loads] banks of $banks from the input of $gate ([$source getName]) through [get_full_name $buffer]"
  incr index
}
foreach net [$block getNets] {
  if {[string match memory_clock_* [$net getName]]} {
    $net setSigType CLOCK
  }
}

# port buffers
# Setup repair removes buffers that it finds of no use, port buffers included,
# while every switching port must keep one. The buffers on port nets are
# therefore held, the clock roots aside.
set clock_ports [lmap clock [get_clocks *] {get_full_name [get_property $clock sources]}]
set held 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} continue
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
}
puts "port buffers: $held held"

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
repair_timing -hold -hold_margin $hold_margin

# scan shift hold
# The functional constraints hold scan_en low, which leaves the chains' paths
# untimed. They are repaired for hold in shift mode, then the functional
# constraints return.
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
  -fields {slew capacitance fanout} -digits 3 -corner slow > $report_dir/6_cts_paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -digits 3 -corner fast > $report_dir/6_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/6_cts_electrical.txt

set memories [get_cells -hierarchical -filter "ref_name == $memory_master" *]
report_checks -path_delay max -through [get_pins -of_objects $memories -filter "direction == output"] \
  -format full_clock_expanded -digits 3 -corner slow > $report_dir/6_cts_memory.txt
report_checks -path_delay min -to [get_pins -of_objects $memories -filter "direction == input"] \
  -format full_clock_expanded -digits 3 -corner fast >> $report_dir/6_cts_memory.txt

set partitions [get_cells -filter "ref_name == $partition_master" *]
report_checks -path_delay max -to [get_pins -of_objects $partitions -filter "direction == input"] \
  -format full_clock_expanded -digits 3 -corner slow > $report_dir/6_cts_partition.txt
report_checks -path_delay min -to [get_pins -of_objects $partitions -filter "direction == input"] \
  -format full_clock_expanded -digits 3 -corner fast >> $report_dir/6_cts_partition.txt
report_checks -path_delay min -from [get_pins -of_objects $partitions -filter "direction == output"] \
  -format full_clock_expanded -digits 3 -corner fast >> $report_dir/6_cts_partition.txt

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
