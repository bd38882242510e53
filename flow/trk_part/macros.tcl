source [file join $::env(FLOW_DIR) common stage.tcl]
source [file join $::env(FLOW_DIR) trk_part settings.tcl]

open_stage

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site [find_site $site_name]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# state memory banks
# Bank 0 is the lower one, so the banks sort by instance name.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $memory_master} {
    lappend banks [$inst getName]
  }
}
set banks [lsort $banks]
if {[llength $banks] != $memory_count} {
  error "expected $memory_count instances of $memory_master, found [llength $banks]"
}
set master [[ord::get_db] findMaster $memory_master]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

# facing pair at the north end
# The upper bank is flush with the top of the core with its pins down, the
# lower one is mirrored so that its pins face up into the channel between.
set x [expr {$core_left + round(($core_right - $core_left - $width) / 2 / $site_width) * $site_width}]
set upper_y [expr {$core_top - $height}]
set lower_y [expr {$upper_y - $memory_channel - $height}]
set lower_y [expr {$core_top - ceil(($core_top - $lower_y) / $row_height) * $row_height}]
place_macro -macro_name [lindex $banks 0] -location [list $x $lower_y] \
  -orientation [dict get $memory_orientations lower] -exact
place_macro -macro_name [lindex $banks 1] -location [list $x $upper_y] \
  -orientation [dict get $memory_orientations upper] -exact
foreach name $banks {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s %s at (%.2f %.2f) (%.2f %.2f)" $name [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# keep-outs
cut_rows -halo_width_x $memory_halo -halo_width_y $memory_halo

save_stage
