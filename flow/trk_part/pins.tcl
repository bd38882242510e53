source [file join $::env(FLOW_DIR) common stage.tcl]
source [file join $::env(FLOW_DIR) trk_part settings.tcl]

open_stage

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]

# every port in exactly one group
set placed {}
dict for {group bits} $pin_order {
  foreach bit $bits {
    if {[$block findBTerm $bit] eq "NULL"} {
      error "pin group $group: no port $bit"
    }
    if {[dict exists $placed $bit]} {
      error "port $bit is in groups [dict get $placed $bit] and $group"
    }
    dict set placed $bit $group
  }
}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $placed $name]} {
    error "port $name is in no pin group"
  }
}

# south edge, centred, one pitch between bits and a gap between groups
set span [expr {([dict size $placed] - 1) * $pin_pitch + ([dict size $pin_order] - 1) * $pin_group_gap}]
set x [expr {($die_left + $die_right - $span) / 2}]
set track [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $pin_layer] getPitchX]]
set x [expr {round($x / $track) * $track}]
if {$x < $die_left + 10.0} {
  error [format "pins need %.1f um, the south edge has %.1f um" $span [expr {$die_right - $die_left}]]
}
set y [expr {$die_bottom + [lindex $pin_size 1] / 2}]
dict for {group bits} $pin_order {
  set start $x
  foreach bit $bits {
    place_pin -pin_name $bit -layer $pin_layer -location [list $x $y] -pin_size $pin_size
    set x [expr {$x + $pin_pitch}]
  }
  puts [format "pins %-6s %3d bits from x %.2f to %.2f" $group [llength $bits] $start [expr {$x - $pin_pitch}]]
  set x [expr {$x - $pin_pitch + $pin_group_gap}]
}

save_stage
