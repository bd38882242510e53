source [file join $::env(FLOW_DIR) common stage.tcl]
source [file join $::env(FLOW_DIR) common corners.tcl]
source [file join $::env(FLOW_DIR) $::env(ECO_LEVEL) settings.tcl]

set ::clock_tree_built 1
open_stage_corners {slow fast}
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set block [ord::get_db_block]
set db [ord::get_db]
set base $::env(STAGE_OUTPUT)
set_dont_use $::env(DONT_USE_CELLS)

# Each step leaves its database beside the final one.
proc save_step {name} {
  set path [file join [file dirname $::base] $name]
  write_db $path.odb.part
  write_def $path.def
  file rename -force $path.odb.part $path.odb
}

# start
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
}
set fill_pattern sg13g2_fill_*
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
remove_fillers

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# patch
# The patch names cells and nets of the patched netlist, and the routed nets
# that its inputs reuse.
set touched_nets {}
set new_cells {}

proc patch_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "the patch names net $name, which the layout lacks"
  }
  return $net
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name already exists"
  }
  odb::dbNet_create $::block $name
}

proc eco_tie {value name} {
  set cell [expr {$value ? [lindex $::env(TIE_HIGH_CELL) 0] : [lindex $::env(TIE_LOW_CELL) 0]}]
  set pin [expr {$value ? [lindex $::env(TIE_HIGH_CELL) 1] : [lindex $::env(TIE_LOW_CELL) 1]}]
  set inst [odb::dbInst_create $::block [$::db findMaster $cell] ${name}_cell]
  set net [odb::dbNet_create $::block $name]
  [$inst findITerm $pin] connect $net
  lappend ::new_cells $inst
}

proc eco_cell {name master_name pins} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net_name} $pins {
    set net [patch_net $net_name]
    [$inst findITerm $pin] connect $net
    dict set ::touched_nets [$net getName] 1
  }
  lappend ::new_cells $inst
}

proc eco_rewire {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "the patch names cell $inst_name, which the layout lacks"
  }
  set term [$inst findITerm $pin]
  set old [$term getNet]
  if {$old ne "NULL"} {
    dict set ::touched_nets [$old getName] 1
    $term disconnect
  }
  set net [patch_net $net_name]
  $term connect $net
  dict set ::touched_nets [$net getName] 1
}

# dead logic
# Cells whose outputs no longer reach a load after the patch are removed,
# over and over, with the diodes of their nets. Registers, clock gates,
# memories and partitions stay whatever they drive, and so do cells that
# had no load before, such as the clock tree's dummy leaves.
proc live_load {term} {
  return [expr {[[$term getInst] getMaster] ne $::diode_master}]
}
proc kept {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$inst isDoNotTouch]
    || [regexp {^sg13g2_(s?dfr|sdf|dll|dlh|s?lgcp)} [$master getName]]}]
}
proc dead {inst} {
  set outputs 0
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} continue
    incr outputs
    set net [$term getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {$load ne $term && [live_load $load]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}
set diode_master [$db findMaster sg13g2_antennanp]
set unloaded_before {}
foreach inst [$block getInsts] {
  if {![kept $inst] && [dead $inst]} {
    dict set unloaded_before [$inst getName] 1
  }
}

source $::env(ECO_PATCH)
puts "patch: [llength $new_cells] cells, [llength $eco_changed_pins] registers rewired"
set new_cell_names [lmap inst $new_cells {$inst getName}]

set removed {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    if {[kept $inst] || [dict exists $unloaded_before [$inst getName]] || ![dead $inst]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched_nets [$net getName] 1
      if {[$term isOutputSignal]} {
        foreach load [$net getITerms] {
          if {$load ne $term} {
            lappend removed [[$load getInst] getName]
            odb::dbInst_destroy [$load getInst]
          }
        }
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    set sweeping 1
    break
  }
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched_nets $name
  }
}
# new cells that the patch left without a load went with the dead logic
set new_cells [lmap name $new_cell_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set inst
}]
puts "dead logic: [llength $removed] cells removed, [llength $new_cells] new cells stay"
set removed_file [open $report_dir/eco_removed.txt w]
puts $removed_file [join [lsort $removed] "\n"]
close $removed_file
save_step 10_eco_edit

# placement
# A new cell that drives start cells starts beside them, so that a gate in
# front of a register lands at the register. One that feeds only the patch's
# own cells starts beside the cells that drive it, so that a condition decoded
# from registers lands at those registers and their outputs carry no long
# wire. Only new cells move: every start cell is locked while the placer
# legalizes.
proc placed_centre {inst side} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {($side eq "loads") != [$term isOutputSignal]} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "UNPLACED"} continue
      if {[$other isOutputSignal] == [$term isOutputSignal]} continue
      set box [$neighbour getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
proc drives_start_cells {inst} {
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    foreach other [[$term getNet] getITerms] {
      if {[dict exists $::start_cells [[$other getInst] getName]] && ![$other isOutputSignal]} {
        return 1
      }
    }
  }
  return 0
}
set pending $new_cells
for {set round 0} {$round < 12 && [llength $pending] > 0} {incr round} {
  set waiting {}
  foreach inst $pending {
    set side [expr {[drives_start_cells $inst] ? "loads" : "drivers"}]
    set centre [placed_centre $inst $side]
    if {$centre eq "" && $round >= 8} {
      set centre [placed_centre $inst [expr {$side eq "loads" ? "drivers" : "loads"}]]
    }
    if {$centre eq ""} {
      lappend waiting $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set pending $waiting
}
if {[llength $pending] > 0} {
  error "[llength $pending] new cells connect to no placed cell"
}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
global_connect
estimate_parasitics -placement
puts [format "placed: slow setup %.3f, fast hold %.3f" \
  [corner_worst_slack slow max] [corner_worst_slack fast min]]

# repair
# Repair may buffer only the nets that the patch touched, such as the
# condition that reaches every changed register, and no start cell is
# resized or moved.
foreach inst $new_cells {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] 1
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set before [llength [$block getInsts]]
# the margins of each level's own routing stage
set electrical_margin [dict get {trk_part 0 trk_top 15} $::env(ECO_LEVEL)]
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
detailed_placement
estimate_parasitics -placement
# Sign-off times the slow corner with 1.12 times the extracted capacitance,
# and read 0.4 ns less setup slack than this stage's estimate at the top.
repair_timing -setup -setup_margin 0.5 -skip_pin_swap
detailed_placement
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
# Repair may also take out buffers that it added, so the new cells are
# counted again.
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    if {[dict get $start_cells $name] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  } else {
    lappend new_cells $inst
  }
}
puts "repair: [expr {[llength [$block getInsts]] - $before}] cells"
check_placement -verbose
global_connect
estimate_parasitics -placement
puts [format "repaired: slow setup %.3f, fast hold %.3f" \
  [corner_worst_slack slow max] [corner_worst_slack fast min]]
save_step 11_eco_place

# routing
# Only the nets whose pins changed lose their wires and are routed again.
foreach inst $new_cells {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] 1
    }
  }
}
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
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
global_connect
estimate_parasitics -global_routing
puts [format "global route: slow setup %.3f, fast hold %.3f" \
  [corner_worst_slack slow max] [corner_worst_slack fast min]]
save_step 12_eco_global_route

detailed_route -output_drc $report_dir/eco_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
check_antennas -report_file $report_dir/eco_antennas.rpt

set added_file [open $report_dir/eco_added.txt w]
puts $added_file [join [lsort [lmap inst $new_cells {$inst getName}]] "\n"]
close $added_file

set summary [open $report_dir/eco_summary.txt w]
puts $summary [format "cells_added %d" [llength $new_cells]]
puts $summary [format "cells_removed %d" [llength $removed]]
puts $summary [format "nets_rerouted %d" $rerouted]
puts $summary [format "instances %d" [llength [$block getInsts]]]
close $summary
save_stage
