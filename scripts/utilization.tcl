# partition utilization on a placed or routed DEF
set target_utilization 53.0
set target_tolerance 1.5
set excluded_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set excluded_names {^sg13g2_(fill|decap)_}

proc fail {text} {
  puts "utilization: FAIL, $text"
  exit 1
}

foreach name {DEF_FILE TECH_LEF SC_LEF MACRO_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "routed"}]
if {$stage ni {routed placed}} {
  fail "STAGE is '$stage', not routed or placed"
}
foreach file [list $::env(DEF_FILE) $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
if {[catch {read_def $::env(DEF_FILE)} message]} {
  fail "the DEF does not read: $message"
}
set block [ord::get_db_block]
proc square_microns {width height} {
  return [expr {[ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]}]
}

# areas by kind
set core [$block getCoreArea]
set core_area [square_microns [$core dx] [$core dy]]
if {$core_area <= 0} {
  fail "the DEF has no rows, so no core area"
}
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
set left_out_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [square_microns [$master getWidth] [$master getHeight]]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } elseif {[$master getType] in $excluded_types || [regexp $excluded_names [$master getName]]} {
    set left_out_area [expr {$left_out_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
if {$unplaced} {
  fail "$unplaced instances are not placed"
}

# verdict
# A placed partition still lacks its clock tree and repair, so only the ceiling holds there.
set used [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set floor [expr {$target_utilization - $target_tolerance}]
set ceiling [expr {$target_utilization + $target_tolerance}]
puts [format "utilization: %d cells %.0f um2, %d macros %.0f um2, fill, decap and taps %.0f um2 left out, core %.0f um2" \
  $cell_count $cell_area $macro_count $macro_area $left_out_area $core_area]
if {$stage eq "routed"} {
  set ok [expr {$used >= $floor && $used <= $ceiling}]
  set bound [format "%.1f%% to %.1f%%" $floor $ceiling]
} else {
  set ok [expr {$used <= $ceiling}]
  set bound [format "at most %.1f%% before routing" $ceiling]
}
if {!$ok} {
  puts [format "utilization: FAIL, %.2f%% on the %s partition, against %s" $used $stage $bound]
  exit 1
}
puts [format "utilization: PASS, %.2f%% on the %s partition, against %s" $used $stage $bound]
