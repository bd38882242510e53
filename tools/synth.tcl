set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# libraries, standard cells first for the units
read_liberty $::env(STD_SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
unset_dont_use $::env(CLOCK_GATE_CELL)

# The withdrawn macro has no view in the list, and is barred by name too.
set_dont_use -quiet $::env(MACRO_WITHDRAWN)

# registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $::env(SYNTH_RESETS)

# design
set rtl_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)
link_design

# instantiated clock gates stay, the always-enabled ones too
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name == $::env(CLOCK_GATE_CELL)"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)
# effort and goal of one release, where its make settings give them
set synth_options {}
if {[info exists ::env(SYNTH_OPTIONS)]} {
  set synth_options $::env(SYNTH_OPTIONS)
}
synthesize {*}$synth_options -stages $out_dir/stages -removed $out_dir/removed.txt

# results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
write_netlist $out_dir/$top.v

# cell counts
# Logic cells leave out buffers, ties and macros, which layout rebuilds or
# which are no logic of the design.
set counts [dict create cells 0 registers 0 buffers 0 ties 0 macros 0 clock_gates 0 blackboxes 0]
set usage [open $out_dir/cells.txt]
while {[gets $usage line] >= 0} {
  if {[scan $line "%d %f %s" count area cell] != 3 || $cell eq "cells"} {
    continue
  }
  dict incr counts cells $count
  if {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
    dict incr counts buffers $count
  } elseif {[regexp {^sg13g2_tie} $cell]} {
    dict incr counts ties $count
  } elseif {[regexp {^RM_IHPSG13_} $cell]} {
    dict incr counts macros $count
  } elseif {[regexp {^sg13g2_(s?dfr|sdf)} $cell]} {
    dict incr counts registers $count
  } elseif {$cell eq $::env(CLOCK_GATE_CELL)} {
    dict incr counts clock_gates $count
  } elseif {$cell in $::env(SYNTH_BLACKBOXES)} {
    dict incr counts blackboxes $count
  }
}
close $usage
set logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties] \
  - [dict get $counts macros] - [dict get $counts blackboxes]}]
set summary [open $out_dir/counts.txt w]
puts $summary "level $top"
puts $summary "logic_cells $logic"
dict for {name value} $counts {
  puts $summary "$name $value"
}
close $summary
