# floorplan and scan targets of the partition
set target_utilization 53.0
set target_tolerance 1.5
set target_die_area 1743500
set target_signal_layers {Metal2 Metal5}
set target_supply_pin_layer TopMetal1
set target_grid_layers {Metal1 Metal5 TopMetal1}
set target_pin_edge south
set target_memory_orientations {lower MX upper R0}
set target_memory_channel {45.0 60.0}
set target_side_channel 30.0
set target_scan_chains 6
set target_scan_length 1000
set scan_flop_pattern {^sg13g2_sdf}
set plain_flop_pattern {^sg13g2_(dfrbp|dlh|dll)}
set filler_pattern {^sg13g2_(fill|decap)}
set buffer_pattern {^sg13g2_(buf_|inv_|dlygate)}
set synchronizer_first_stage {*sync*stage1*}

set summary "partition floorplan"
proc fail {text} {
  puts "$::summary: FAIL, $text"
  exit 1
}

foreach name {DEF_FILE SETTINGS STAGE TECH_LEF SC_LEF MACRO_LEFS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set stage $::env(STAGE)
if {$stage ni {placed routed}} {
  fail "STAGE is '$stage', not placed or routed"
}
foreach file [list $::env(DEF_FILE) $::env(SETTINGS) $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
source $::env(SETTINGS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
if {[catch {read_def $::env(DEF_FILE)} message]} {
  fail "the DEF does not read: $message"
}
set block [ord::get_db_block]
proc um {value} {
  return [ord::dbu_to_microns $value]
}

set items 0
set failed {}
proc verdict {name ok text} {
  global summary items failed
  incr items
  if {$ok} {
    puts "$summary: $name PASS, $text"
  } else {
    puts "$summary: $name FAIL, $text"
    lappend failed $name
  }
}

# settings against the targets
verdict settings:utilization [expr {abs($utilization * 100 - $target_utilization) < 1e-6}] \
  "flow aims at [expr {$utilization * 100}]%, the target is $target_utilization%"
verdict settings:layers [expr {[list $min_routing_layer $max_routing_layer] eq $target_signal_layers}] \
  "signals on $min_routing_layer to $max_routing_layer"
verdict settings:supply_pins [expr {$strap_layer eq $target_supply_pin_layer}] \
  "supply pins on $strap_layer"
verdict settings:orientation [expr {$memory_orientations eq $target_memory_orientations}] \
  "memory pair $memory_orientations"
verdict settings:pin_edge [expr {$pin_edge eq $target_pin_edge}] "ports on the $pin_edge edge"

# outline
# The die is the one that the chosen outline of the settings comes to, and
# it stays within the sign-off goal on its area.
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set die_area [expr {$die_width * $die_height}]
verdict outline [expr {abs($die_width - [lindex $die_size 0]) < 0.005 && abs($die_height - [lindex $die_size 1]) < 0.005 \
  && $die_area <= $target_die_area}] \
  [format "outline %s, die %.2f x %.2f um (%.0f um2, at most %.0f), settings %s" \
    $outline $die_width $die_height $die_area $target_die_area $die_size]

# utilization
# The routed figure must lie within the tolerance. Before the tree and
# repair the design can only grow, so a placed one is held to the ceiling.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set memory_area 0.0
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
    lappend memories $inst
  } elseif {![regexp $filler_pattern [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set used [expr {100.0 * ($cell_area + $memory_area) / $core_area}]
set ceiling [expr {$target_utilization + $target_tolerance}]
set floor [expr {$target_utilization - $target_tolerance}]
if {$stage eq "routed"} {
  verdict utilization [expr {$used >= $floor && $used <= $ceiling}] \
    [format "%.2f%% (cells %.0f um2, memories %.0f um2, core %.0f um2)" $used $cell_area $memory_area $core_area]
} else {
  verdict utilization [expr {$used <= $ceiling}] \
    [format "%.2f%% at most %.1f%% (cells %.0f um2, memories %.0f um2, core %.0f um2)" \
      $used $ceiling $cell_area $memory_area $core_area]
}
puts [format "      outline at this cell area: core %.0f um2" [expr {($cell_area + $memory_area) / ($target_utilization / 100.0)}]]

# memory pair
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set memories [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories]
verdict memories:count [expr {[llength $memories] == $memory_count}] "[llength $memories] macros"
if {[llength $memories] == 2} {
  lassign $memories lower upper
  foreach {role inst} [list lower $lower upper $upper] {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    verdict memories:$role [expr {$orient eq [dict get $target_memory_orientations $role]}] \
      "[$inst getName] $orient"
    verdict memories:$role:inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] \
      && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] "within the core"
    verdict memories:$role:status [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
      "placement status [$inst getPlacementStatus]"
    set left [expr {[um [$box xMin]] - $core_left}]
    set right [expr {$core_right - [um [$box xMax]]}]
    verdict memories:$role:sides [expr {$left >= $target_side_channel && $right >= $target_side_channel \
      && abs($left - $right) < 0.5}] [format "side channels %.2f and %.2f um" $left $right]
  }
  set lower_box [$lower getBBox]
  set upper_box [$upper getBBox]
  set channel [um [expr {[$upper_box yMin] - [$lower_box yMax]}]]
  verdict memories:channel [expr {$channel >= [lindex $target_memory_channel 0] && $channel <= [lindex $target_memory_channel 1]}] \
    [format "%.2f um between the pair" $channel]
  verdict memories:north [expr {abs([um [$upper_box yMax]] - $core_top) < 0.01}] "upper bank at the top of the core"
}

# keep-outs
set intruders 0
foreach inst $memories {
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu $memory_halo]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      if {$intruders < 5} {
        puts "      [$other getName] lies in the keep-out of [$inst getName]"
      }
      incr intruders
    }
  }
}
verdict keepouts [expr {$intruders == 0}] "$intruders cells within $memory_halo um of a memory"

# ports
set die [$block getDieArea]
set off_edge 0
set wrong_layer 0
set unplaced 0
set order {}
foreach term [$block getBTerms] {
  set name [$term getName]
  set supply [expr {[$term getSigType] in {POWER GROUND}}]
  set pins [$term getBPins]
  if {[llength $pins] == 0} {
    incr unplaced
    puts "      $name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $target_supply_pin_layer} {
          incr wrong_layer
          puts "      supply pin $name on $layer"
        }
        continue
      }
      set level [[$box getTechLayer] getRoutingLevel]
      set low [[[ord::get_db_tech] findLayer [lindex $target_signal_layers 0]] getRoutingLevel]
      set high [[[ord::get_db_tech] findLayer [lindex $target_signal_layers 1]] getRoutingLevel]
      if {$level < $low || $level > $high} {
        incr wrong_layer
        puts "      $name on $layer"
      }
      if {[$box yMin] != [$die yMin]} {
        incr off_edge
        puts "      $name is off the $target_pin_edge edge"
      }
      if {!$supply} {
        dict set order $name [$box xMin]
      }
    }
  }
}
verdict pins:edge [expr {$off_edge == 0 && $unplaced == 0}] "[dict size $order] signal pins on the $target_pin_edge edge"
verdict pins:layers [expr {$wrong_layer == 0}] "signal pins on [join $target_signal_layers { to }], supply on $target_supply_pin_layer"
set last -1
set disordered {}
foreach {group buses} $pin_groups {
  set low {}
  set high {}
  dict for {name x} $order {
    regsub {\[[0-9]+\]$} $name {} bus
    if {$bus in $buses} {
      lappend low $x
    }
  }
  if {[llength $low] == 0} {
    lappend disordered "$group (empty)"
    continue
  }
  set first [tcl::mathfunc::min {*}$low]
  if {$first < $last} {
    lappend disordered $group
  }
  set last [tcl::mathfunc::max {*}$low]
}
verdict pins:order [expr {[llength $disordered] == 0}] \
  "groups west to east: [dict keys $pin_groups][expr {[llength $disordered] ? ", out of order: $disordered" : ""}]"

# supply grid layers
set grid_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $grid_layers} {
          lappend grid_layers $layer
        }
      }
    }
  }
}
set extra [lmap layer $grid_layers { if {$layer in $target_grid_layers} continue; set layer }]
verdict grid:layers [expr {[llength $grid_layers] > 0 && [llength $extra] == 0}] \
  "grid on [lsort $grid_layers][expr {[llength $extra] ? ", outside the plan: $extra" : ""}]"

# signal wires, once routed
# Vias may also reach down to the cells' Metal1 pins.
if {$stage eq "routed"} {
  set low [[[ord::get_db_tech] findLayer [lindex $target_signal_layers 0]] getRoutingLevel]
  set high [[[ord::get_db_tech] findLayer [lindex $target_signal_layers 1]] getRoutingLevel]
  set bottom [[[ord::get_db_tech] findLayer Metal1] getRoutingLevel]
  set segments 0
  set patches 0
  set vias 0
  set routing_faults {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    $decoder begin [$net getWire]
    set have_point 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION \
          || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
        set have_point 0
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        if {$have_point} {
          incr segments
          set layer [$decoder getLayer]
          if {![info exists allowed($layer)]} {
            set allowed($layer) [expr {[$layer getRoutingLevel] >= $low && [$layer getRoutingLevel] <= $high}]
          }
          if {!$allowed($layer)} {
            lappend routing_faults "[$net getName] wire on [$layer getName]"
          }
        }
        set have_point 1
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        incr patches
        set layer [$decoder getLayer]
        if {![info exists allowed($layer)]} {
          set allowed($layer) [expr {[$layer getRoutingLevel] >= $low && [$layer getRoutingLevel] <= $high}]
        }
        if {!$allowed($layer)} {
          lappend routing_faults "[$net getName] patch on [$layer getName]"
        }
      } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
        incr vias
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        if {![info exists allowed($via)]} {
          set allowed($via) [expr {[[$via getBottomLayer] getRoutingLevel] >= $bottom \
            && [[$via getTopLayer] getRoutingLevel] <= $high}]
        }
        if {!$allowed($via)} {
          lappend routing_faults "[$net getName] via [$via getName]"
        }
      }
    }
  }
  verdict routing:layers [expr {$segments > 0 && [llength $routing_faults] == 0}] \
    "$segments wires, $patches patches and $vias vias, [llength $routing_faults] off [join $target_signal_layers { to }][expr {[llength $routing_faults] ? ", such as [lrange $routing_faults 0 2]" : ""}]"
}

# scan chains
# Each chain runs from scan_in[k] to scan_out[k], from Q to SCD, through
# buffers that repair may have added.
proc follow {iterm_list} {
  global buffer_pattern
  set sinks {}
  foreach iterm $iterm_list {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $buffer_pattern $master] && [$iterm isInputSignal]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend sinks {*}[follow [[$out getNet] getITerms]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}
proc net_reaches_port {net port} {
  global buffer_pattern
  foreach term [$net getBTerms] {
    if {[$term getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp $buffer_pattern [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [net_reaches_port [$out getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Spare registers stay off the chains until a fix uses them, so they are
# counted apart.
set scan_flops 0
set spare_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp $scan_flop_pattern $master] && [regexp {^spare_c[0-9]+_dff$} [$inst getName]]} {
    incr spare_flops
  } elseif {[regexp $scan_flop_pattern $master]} {
    incr scan_flops
  } elseif {[regexp $plain_flop_pattern $master]} {
    lappend plain_flops [$inst getName]
  }
}
verdict scan:swapped [expr {[llength $plain_flops] == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops, [llength $plain_flops] others[expr {[llength $plain_flops] ? " such as [lindex $plain_flops 0]" : ""}]"

set on_chain {}
set chain_faults 0
for {set k 0} {$k < $target_scan_chains} {incr k} {
  set in_term [$block findBTerm "scan_in\[$k\]"]
  if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    verdict scan:chain$k 0 "no scan_in\[$k\]"
    continue
  }
  set net [$in_term getNet]
  set length 0
  set fault ""
  set last ""
  while {1} {
    if {[net_reaches_port $net "scan_out\[$k\]"]} {
      break
    }
    set next [lmap iterm [follow [$net getITerms]] {
      if {[[$iterm getMTerm] getName] ne "SCD"} continue
      set iterm
    }]
    if {[llength $next] != 1} {
      set fault "[llength $next] scan inputs after [expr {$last eq "" ? "scan_in\[$k\]" : $last}]"
      break
    }
    set flop [[lindex $next 0] getInst]
    set last [$flop getName]
    if {[dict exists $on_chain $last]} {
      set fault "$last is on chains [dict get $on_chain $last] and $k"
      break
    }
    dict set on_chain $last $k
    incr length
    set q [$flop findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
      set fault "$last has no Q net"
      break
    }
    set net [$q getNet]
  }
  if {$fault eq "" && $length > $target_scan_length} {
    set fault "$length flops, over $target_scan_length"
  }
  if {$fault eq "" && $last ne "" && [string match $synchronizer_first_stage $last]} {
    set fault "ends on the synchronizer stage $last"
  }
  verdict scan:chain$k [expr {$fault eq "" && $length > 0}] \
    [expr {$fault eq "" ? "$length flops" : $fault}]
  if {$fault ne "" || $length == 0} {
    incr chain_faults
  }
}
set spare_on_chain [llength [lsearch -all -regexp [dict keys $on_chain] {^spare_c[0-9]+_dff$}]]
verdict scan:coverage [expr {[dict size $on_chain] == $scan_flops && $chain_faults == 0 && $spare_on_chain == 0}] \
  "[dict size $on_chain] of $scan_flops scan flops on the chains, $spare_flops spare registers off them"

if {[llength $failed]} {
  puts "$summary: FAIL, [llength $failed] of $items items ([join $failed {, }])"
  exit 1
}
puts "$summary: PASS, $items items on the $stage [file tail $::env(DEF_FILE)]"
