source [file join $::env(FLOW_DIR) common stage.tcl]
source [file join $::env(FLOW_DIR) common corners.tcl]
source [file join $::env(FLOW_DIR) $::env(METAL_LEVEL) settings.tcl]
source [file join $::env(FLOW_DIR) spare plan.tcl]

set ::clock_tree_built 1
open_stage_corners {slow fast}
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set level $::env(METAL_LEVEL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc save_step {name} {
  set path [file join [file dirname $::env(STAGE_OUTPUT)] $name]
  write_db $path.odb.part
  write_def $path.def
  file rename -force $path.odb.part $path.odb
}

# start
# Every cell, fill included, keeps its master and place: the fix only
# connects pins.
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
estimate_parasitics -placement
puts [format "start: slow setup %.3f, fast hold %.3f" \
  [corner_worst_slack slow max] [corner_worst_slack fast min]]

# fix
set touched_nets {}
set used_spares {}

proc touch_net {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched_nets [$net getName] 1
  }
}

proc find_cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "the fix names cell $name, which the layout lacks"
  }
  return $inst
}

# net on a pin of the start layout
proc pin_net {inst_name pin} {
  set term [[find_cell $inst_name] findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "$inst_name/$pin has no net"
  }
  return [$term getNet]
}

# The cluster nearest the fix's target register whose spares of the given
# kinds are all unused, that is, with their outputs open.
proc spare_unused {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}
proc nearest_cluster {target kinds} {
  set box [[find_cell $target] getBBox]
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {![regexp "^${::spare_prefix}(\\d+)_tielo$" [$inst getName] -> cluster]} continue
    set ready 1
    foreach kind $kinds {
      set spare [$::block findInst $::spare_prefix${cluster}_$kind]
      if {$spare eq "NULL" || ![spare_unused $spare]} {
        set ready 0
      }
    }
    if {!$ready} continue
    set spare_box [$inst getBBox]
    set distance [expr {abs([$spare_box xMin] - [$box xMin]) + abs([$spare_box yMin] - [$box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cluster
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no cluster has unused spares of kinds $kinds"
  }
  puts [format "fix: cluster %s, %.0f um from %s" $best [expr {double($best_distance) / $::dbu}] $target]
  return $best
}

# A spare takes its inputs off the tie net and drives a new net.
proc spare_gate {cluster kind inputs output} {
  set inst [find_cell $::spare_prefix${cluster}_$kind]
  # spares stay protected from optimization once used
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    set term [$inst findITerm $pin]
    touch_net [$term getNet]
    $term disconnect
    $term connect $net
    touch_net $net
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set net [odb::dbNet_create $::block $output]
      $term connect $net
      touch_net $net
    }
  }
  $inst setDoNotTouch 1
  lappend ::used_spares [$inst getName]
  return [$::block findNet $output]
}

proc rewire {inst_name pin net} {
  set term [[find_cell $inst_name] findITerm $pin]
  touch_net [$term getNet]
  $term disconnect
  $term connect $net
  touch_net $net
}

source [file join $::env(FLOW_DIR) metal $level.fix.tcl]

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    error "cell $name was added"
  }
  if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne [dict get $start_cells $name]} {
    error "cell $name was moved or resized"
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  error "cells were removed"
}
estimate_parasitics -placement
puts [format "fixed: slow setup %.3f, fast hold %.3f" \
  [corner_worst_slack slow max] [corner_worst_slack fast min]]
save_step 10_metal_edit

# routing
# Only the nets whose pins changed lose their wires and are routed again.
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "routing: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/metal_congestion.rpt
estimate_parasitics -global_routing
puts [format "global route: slow setup %.3f, fast hold %.3f" \
  [corner_worst_slack slow max] [corner_worst_slack fast min]]
save_step 12_metal_global_route

detailed_route -output_drc $report_dir/metal_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
check_antennas -report_file $report_dir/metal_antennas.rpt

set used_file [open $report_dir/metal_used.txt w]
puts $used_file [join [lsort -dictionary $used_spares] "\n"]
close $used_file
set summary [open $report_dir/metal_summary.txt w]
puts $summary [format "spares_used %d" [llength $used_spares]]
puts $summary [format "nets_rerouted %d" $rerouted]
puts $summary [format "instances %d" [llength [$block getInsts]]]
close $summary
save_stage
