# top's abstract read back in a fresh floorplan, against the routed DEF
proc fail {text} {
  puts "lef check: FAIL, $text"
  exit 1
}

foreach name {SIDE FIGURES_FILE TECH_LEF} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set side $::env(SIDE)
if {$side ni {design view}} {
  fail "SIDE is '$side', not design or view"
}
proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}
proc box_figure {box left bottom} {
  list [[$box getTechLayer] getName] [um [expr {[$box xMin] - $left}]] [um [expr {[$box yMin] - $bottom}]] \
    [um [expr {[$box xMax] - $left}]] [um [expr {[$box yMax] - $bottom}]]
}

# the edges of a width by height outline that a shape touches
proc edges {shape width height} {
  lassign $shape layer left bottom right top
  set touched {}
  if {$bottom == 0} { lappend touched south }
  if {$left == 0} { lappend touched west }
  if {$right == $width} { lappend touched east }
  if {$top == $height} { lappend touched north }
  return $touched
}

# design: die, port shapes and the layers that carry wires
if {$side eq "design"} {
  foreach name {DEF_FILE SC_LEF MACRO_LEFS} {
    if {![info exists ::env($name)]} {
      fail "$name is not set"
    }
  }
  foreach file [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS) $::env(DEF_FILE)] {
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
    fail "$::env(DEF_FILE) does not read: $message"
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set left [$die xMin]
  set bottom [$die yMin]

  set file [open $::env(FIGURES_FILE) w]
  puts $file [list die [um [$die dx]] [um [$die dy]]]
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        puts $file [list pin [$term getName] {*}[box_figure $box $left $bottom]]
      }
    }
  }

  set layers {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
        dict set layers [$layer getName] 1
      }
    }
  }
  foreach layer [dict keys $layers] {
    puts $file [list layer $layer]
  }
  close $file
  puts "lef check: design figures of [llength [$block getBTerms]] ports on [dict size $layers] routed layers written"
  exit 0
}

# view: the abstract placed in a floorplan of its own
foreach name {LEF_FILE SC_LEF SITE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(TECH_LEF) $::env(SC_LEF) $::env(LEF_FILE) $::env(FIGURES_FILE)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
set die {}
set design_pins {}
set routed_layers {}
set file [open $::env(FIGURES_FILE)]
while {[gets $file line] >= 0} {
  switch -- [lindex $line 0] {
    die { set die [lrange $line 1 2] }
    pin { dict lappend design_pins [lindex $line 1] [lrange $line 2 end] }
    layer { lappend routed_layers [lindex $line 1] }
    default {
      close $file
      fail "unreadable line in $::env(FIGURES_FILE): $line"
    }
  }
}
close $file
if {[llength $die] != 2 || [dict size $design_pins] == 0 || [llength $routed_layers] == 0} {
  fail "$::env(FIGURES_FILE) lacks the die, the ports or the routed layers"
}
lassign $die width height

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[catch {read_lef $::env(LEF_FILE)} message]} {
  fail "$::env(LEF_FILE) does not read: $message"
}
set wrapper [file rootname $::env(FIGURES_FILE)].wrapper.v
set file [open $wrapper w]
puts $file "module trk_top_floorplan ();\n  trk_top u_block ();\nendmodule"
close $file
read_verilog $wrapper
if {[catch {link_design trk_top_floorplan} message]} {
  fail "the abstract does not link: $message"
}

# The block is placed 20 um inside a die of its own.
set margin 20.0
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
set block [ord::get_db_block]
set instance [$block findInst u_block]
$instance setOrigin [ord::microns_to_dbu $margin] [ord::microns_to_dbu $margin]
$instance setPlacementStatus FIRM

set failures 0
proc verdict {name ok text} {
  global failures
  if {$ok} {
    puts [format "lef check: PASS  %-12s %s" $name $text]
  } else {
    puts [format "lef check: FAIL  %-12s %s" $name $text]
    incr failures
  }
}

# outline
set outline [$instance getBBox]
set size [list [um [$outline dx]] [um [$outline dy]]]
verdict size [expr {$size eq [list [format %.3f $width] [format %.3f $height]]}] \
  "[join $size { x }] um placed, the die is [format {%.3f x %.3f} $width $height] um"

# ports
set view_pins {}
foreach iterm [$instance getITerms] {
  set term [$iterm getMTerm]
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      dict lappend view_pins [$term getName] [box_figure $box 0 0]
    }
  }
}
set missing {}
set extra {}
set moved {}
set off_edge {}
set edge_count {}
dict for {name shapes} $design_pins {
  if {![dict exists $view_pins $name]} {
    lappend missing $name
    continue
  }
  if {[lsort $shapes] ne [lsort [dict get $view_pins $name]]} {
    lappend moved $name
  }
  foreach shape [dict get $view_pins $name] {
    set touched [edges $shape $width $height]
    if {[llength $touched] == 0} {
      lappend off_edge $name
    }
    foreach edge $touched {
      dict incr edge_count "[lindex $shape 0] $edge"
    }
  }
}
foreach name [dict keys $view_pins] {
  if {![dict exists $design_pins $name]} {
    lappend extra $name
  }
}
verdict ports [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
  "[dict size $view_pins] pins in the view, [dict size $design_pins] ports in the DEF[expr {[llength $missing] ? ", missing: [lrange $missing 0 4]" : ""}][expr {[llength $extra] ? ", not in the DEF: [lrange $extra 0 4]" : ""}]"
verdict shapes [expr {[llength $moved] == 0}] \
  "pin shapes and layers as placed[expr {[llength $moved] ? ", differ: [lrange $moved 0 4]" : ""}]"
verdict edges [expr {[llength $off_edge] == 0}] \
  "[join [lmap {key count} $edge_count {format "%d on %s" $count $key}] {, }][expr {[llength $off_edge] ? ", off every edge: [lrange [lsort -unique $off_edge] 0 4]" : ""}]"

# obstructions
# Every layer that carries a wire of the top must be closed over the whole
# outline. The union of the layer's obstructions is checked cell by cell on
# the grid of their own edges.
set obstructions {}
foreach box [[$instance getMaster] getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict lappend obstructions $layer [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set open_layers {}
foreach layer [lsort $routed_layers] {
  if {![dict exists $obstructions $layer]} {
    lappend open_layers $layer
    continue
  }
  set rects [dict get $obstructions $layer]
  set xs [list 0.0 $width]
  set ys [list 0.0 $height]
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    foreach x [list $x0 $x1] {
      if {$x > 0 && $x < $width} { lappend xs $x }
    }
    foreach y [list $y0 $y1] {
      if {$y > 0 && $y < $height} { lappend ys $y }
    }
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set covered 1
  for {set i 0} {$i < [llength $xs] - 1 && $covered} {incr i} {
    set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
    for {set j 0} {$j < [llength $ys] - 1 && $covered} {incr j} {
      set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
      set inside 0
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set inside 1
          break
        }
      }
      set covered $inside
    }
  }
  if {!$covered} {
    lappend open_layers $layer
  }
}
verdict obstructions [expr {[llength $open_layers] == 0}] \
  "routed layers [lsort $routed_layers][expr {[llength $open_layers] ? ", not closed: $open_layers" : " closed over the outline"}]"

if {$failures} {
  fail "$failures of the abstract's figures differ from the routed top"
}
puts "lef check: PASS, the abstract matches the routed top"
