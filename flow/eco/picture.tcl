read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# cells that the ECO added, highlighted, and the box around them
set added [split [string trim [read [open $::env(ADDED_FILE)]]] "\n"]
set x_min ""
foreach name $added {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the layout has no cell $name"
  }
  gui::highlight_inst $name 0
  set box [$inst getBBox]
  if {$x_min eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
  } else {
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
}

# The cells are small beside the die, so a ruler frames them in the whole
# picture and a second picture shows their area.
set margin [ord::microns_to_dbu 20]
set box [list [ord::dbu_to_microns [expr {$x_min - $margin}]] [ord::dbu_to_microns [expr {$y_min - $margin}]] \
  [ord::dbu_to_microns [expr {$x_max + $margin}]] [ord::dbu_to_microns [expr {$y_max + $margin}]]]
lassign $box left bottom right top
gui::add_ruler $left $bottom $right $bottom
gui::add_ruler $right $bottom $right $top
gui::add_ruler $right $top $left $top
gui::add_ruler $left $top $left $bottom
# cells only, so that the highlight shows
set cells_only {}
foreach kind {Signal Power Ground Clock} {
  lappend cells_only -display_option [list Nets/$kind false]
}
set die [$block getDieArea]
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -width $::env(IMAGE_WIDTH) -area $die_box {*}$cells_only $::env(IMAGE_FILE)
save_image -width $::env(IMAGE_WIDTH) -area $box {*}$cells_only $::env(ZOOM_IMAGE_FILE)
