source [file join $::env(FLOW_DIR) common stage.tcl]
source [file join $::env(FLOW_DIR) common corners.tcl]
source [file join $::env(FLOW_DIR) $::env(SPARE_LEVEL) settings.tcl]
source [file join $::env(FLOW_DIR) spare plan.tcl]

set ::clock_tree_built 1
open_stage_corners {slow fast}
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set level $::env(SPARE_LEVEL)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)

proc save_step {name} {
  set path [file join [file dirname $::env(STAGE_OUTPUT)] $name]
  write_db $path.odb.part
  write_def $path.def
  file rename -force $path.odb.part $path.odb
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# start
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] \
    [[$inst getMaster] getName]]
}

# Start cells stay locked until the new cells are legalized.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# The margins are read on the start database's extracted parasitics of each
# corner, which sign-off's agree with to a few picoseconds.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(START_SPEF_[string toupper $corner])
}
set touched_nets {}
set new_cells {}

proc touch_net {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched_nets [$net getName] 1
  }
}

# margin recovery
# Each level's file reads its paths and buffers them. New buffers are placed
# in free sites beside their drivers, with every start cell locked.
puts [format "start: slow setup %.3f, fast hold %.3f" \
  [corner_worst_slack slow max] [corner_worst_slack fast min]]
# A build may name its own file; release 1.3's are the default.
if {[info exists ::env(SPARE_MARGIN_FILE)] && $::env(SPARE_MARGIN_FILE) ne ""} {
  set margin_file $::env(SPARE_MARGIN_FILE)
} else {
  set margin_file [file join $::env(FLOW_DIR) spare $level.margin.tcl]
}
set margin_buffers {}
source $margin_file
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend margin_buffers $inst
    foreach term [$inst getITerms] {
      touch_net [$term getNet]
    }
  }
}
puts "margin recovery: [llength $margin_buffers] buffers"

# spare clusters
# Registers are counted in squares of the grid. Clusters start at the
# centroid of the registers they serve and are legalized into free sites.
set pitch [dict get $spare_pitch $level]
set dense [dict get $spare_dense_registers $level]
set squares {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [list [expr {int([microns $x] / $pitch)}] [expr {int([microns $y] / $pitch)}]]
  dict lappend squares $key [list $x $y]
}

proc centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

set centres {}
foreach key [lsort -dictionary [dict keys $squares]] {
  set points [dict get $squares $key]
  if {[llength $points] > $dense} {
    set sorted [lsort -integer -index 0 $points]
    set half [expr {[llength $sorted] / 2}]
    lappend centres [centroid [lrange $sorted 0 [expr {$half - 1}]]]
    lappend centres [centroid [lrange $sorted $half end]]
  } else {
    lappend centres [centroid $points]
  }
}

# a clock net below a clock gate, through buffers
proc behind_gate {net} {
  for {set level 0} {$level < 32} {incr level} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      return 1
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# clock leaves of the spare registers
set clock_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set fanout 0
  set registers_only 1
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } else {
      incr fanout
      set sink [$term getInst]
      if {![regexp {^sg13g2_s?dfr} [[$sink getMaster] getName]]} {
        set registers_only 0
      }
      set box [$sink getBBox]
      lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  # Leaf buffers of the tree's upper levels drive other buffers, whose
  # latency a spare's load would shift, so only nets of registers qualify.
  if {$driver ne "" && $fanout > 0 && $registers_only && [string match $spare_clock_leaf [$driver getName]]
      && $fanout < $spare_leaf_fanout && (!$spare_gated_leaves || [behind_gate $net])} {
    lappend clock_leaves [list $net [centroid $sinks] $fanout 0]
  }
}

# The leaf with room whose registers lie nearest a cluster's centre, or none
# within reach, in which case the cluster goes without its register. The
# spare register is placed among the leaf's registers, so that its clock
# wire is short and the leaf's delay stays as it was.
proc nearest_leaf {name centre} {
  lassign $centre x y
  set best ""
  set best_distance 0
  foreach leaf $::clock_leaves {
    lassign $leaf net sinks_centre fanout spares
    if {$fanout >= $::spare_leaf_fanout || $spares >= $::spare_leaf_spares} continue
    set distance [expr {abs([lindex $sinks_centre 0] - $x) + abs([lindex $sinks_centre 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
      set ::spare_leaf_centre $sinks_centre
    }
  }
  if {$best eq "" || [microns $best_distance] > $::spare_leaf_reach} {
    puts "spare clock: $name has no leaf with room within $::spare_leaf_reach um"
    return ""
  }
  puts [format "spare clock: %s on %s, %.0f um" $name [$best getName] [microns $best_distance]]
  set index [lsearch -index 0 $::clock_leaves $best]
  lset ::clock_leaves $index 2 [expr {[lindex $::clock_leaves $index 2] + 1}]
  lset ::clock_leaves $index 3 [expr {[lindex $::clock_leaves $index 3] + 1}]
  return $best
}

set spare_leaves {}
set spare_cells {}
set cluster 0
foreach centre $centres {
  foreach {kind master_name} $spare_cluster {
    if {$kind eq "dff"} {
      set leaf [nearest_leaf $spare_prefix${cluster}_$kind $centre]
      if {$leaf eq ""} continue
      dict set spare_leaves $spare_prefix${cluster}_$kind $leaf
    }
    set location [expr {$kind eq "dff" ? $spare_leaf_centre : $centre}]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $spare_prefix${cluster}_$kind]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend spare_cells $inst
  }
  incr cluster
}
puts "spares: $cluster clusters, [llength $spare_cells] cells"

# legalization, start cells still locked
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] status location master
    if {$status eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
    if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master} {
      error "start cell $name moved or changed: $location $master to [$inst getLocation] [[$inst getMaster] getName]"
    }
  }
}
check_placement -verbose

# tie-offs
# Every spare input is held low by its cluster's low tie cell, the register
# in reset with its scan enable off. Outputs stay open.
for {set index 0} {$index < $cluster} {incr index} {
  set tie [$block findInst $spare_prefix${index}_tielo]
  set zero [odb::dbNet_create $block ${spare_prefix}${index}_zero]
  [$tie findITerm L_LO] connect $zero
  foreach {kind master_name} $spare_cluster {
    set inst [$block findInst $spare_prefix${index}_$kind]
    if {$inst eq "NULL"} continue
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || ![$term isInputSignal]} continue
      if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
        set leaf [dict get $spare_leaves [$inst getName]]
        $term connect $leaf
        touch_net $leaf
      } else {
        $term connect $zero
      }
    }
  }
  touch_net $zero
}
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}
global_connect
estimate_parasitics -placement
puts [format "placed: slow setup %.3f, fast hold %.3f" \
  [corner_worst_slack slow max] [corner_worst_slack fast min]]
save_step 11_spare_place

# routing
# Only the tie nets, the clock leaves that gained a spare register and the
# nets of the margin buffers are routed again.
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
global_route -end_incremental -congestion_report_file $report_dir/spare_congestion.rpt
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
global_connect
estimate_parasitics -global_routing
puts [format "global route: slow setup %.3f, fast hold %.3f" \
  [corner_worst_slack slow max] [corner_worst_slack fast min]]
save_step 12_spare_global_route

detailed_route -output_drc $report_dir/spare_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
check_antennas -report_file $report_dir/spare_antennas.rpt

# reports
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend added [$inst getName]
  }
}
set added_file [open $report_dir/spare_added.txt w]
puts $added_file [join [lsort -dictionary $added] "\n"]
close $added_file

set cells_file [open $report_dir/spare_cells.txt w]
foreach inst $spare_cells {
  set box [$inst getBBox]
  puts $cells_file [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [microns [$box xMin]] [microns [$box yMin]]]
}
close $cells_file

set summary [open $report_dir/spare_summary.txt w]
puts $summary [format "clusters %d" $cluster]
puts $summary [format "spare_cells %d" [llength $spare_cells]]
puts $summary [format "margin_buffers %d" [llength $margin_buffers]]
puts $summary [format "cells_added %d" [llength $added]]
puts $summary [format "nets_rerouted %d" $rerouted]
close $summary
save_stage
