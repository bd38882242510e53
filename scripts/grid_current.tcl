# grid currents against the technology LEF's DC current limits
set report_limit 10

proc fail {text} {
  puts "grid currents: FAIL, $text"
  exit 1
}

if {![info exists ::env(CURRENT_FILES)] || [string trim $::env(CURRENT_FILES)] eq ""} {
  fail "no current files are given, such as sign-off's ir/NET.current.csv"
}
foreach name {TECH_LEF SC_LEF MACRO_LEFS DEF_FILE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS) $::env(DEF_FILE) {*}$::env(CURRENT_FILES)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# limits from the technology LEF
set limits [dict create]
set stream [open $::env(TECH_LEF)]
set layer ""
while {[gets $stream line] >= 0} {
  set line [string trim [regsub {#.*$} $line {}]]
  if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
    set layer $name
  } elseif {$layer ne "" && [regexp "^END\\s+$layer\$" $line]} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^DCCURRENTDENSITY\s+AVERAGE\s+(.*?)\s*;?$} $line -> value]} {
    if {![string is double -strict $value]} {
      close $stream
      fail "the DC limit of $layer is a table ('$value'), which this check does not read"
    }
    dict set limits $layer $value
  }
}
close $stream
if {![dict size $limits]} {
  fail "$::env(TECH_LEF) has no DCCURRENTDENSITY"
}

read_lef $::env(TECH_LEF)
set tech [ord::get_db_tech]
proc microns {value} {
  return [expr {double($value) / [$::tech getDbUnitsPerMicron]}]
}

# Each row is first held to the narrowest wire of its layer or to a single cut. Only rows over that
# bound are looked up in the layout, which the DEF is read for.
proc bound_of {from to} {
  global tech limits
  set lower [$tech findLayer $from]
  if {$lower eq "NULL" || [$lower getType] ne "ROUTING"} {
    return [list error "$from is not a routing layer"]
  }
  if {$from eq $to} {
    if {![dict exists $limits $from]} {
      return [list error "$from has no DC limit"]
    }
    set width [$lower getMinWidth]
    if {$width <= 0} {
      set width [$lower getWidth]
    }
    return [list wire $from [dict get $limits $from] [microns $width]]
  }
  set cut [$lower getUpperLayer]
  if {$cut eq "NULL" || [$cut getType] ne "CUT" || [$cut getUpperLayer] eq "NULL" \
      || [[$cut getUpperLayer] getName] ne $to} {
    return [list error "$from and $to are not neighbouring layers"]
  }
  set name [$cut getName]
  if {![dict exists $limits $name]} {
    return [list error "$name has no DC limit"]
  }
  return [list via $name [dict get $limits $name] 1]
}

# current files
# Each row is one resistor of the grid, a wire segment between two nodes of one layer or a via
# between two layers. Currents are in amperes, the LEF's limits in mA per um of width and per cut.
set header {Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current}
set bounds [dict create]
set worst [dict create]
set suspects {}
set rows 0
foreach file $::env(CURRENT_FILES) {
  set stream [open $file]
  if {[gets $stream line] < 0 || [string trim $line] ne $header} {
    close $stream
    fail "$file does not start with the grid analysis header"
  }
  set line_number 1
  while {[gets $stream line] >= 0} {
    incr line_number
    set fields [split [string trim $line] ,]
    if {[llength $fields] != 7} {
      close $stream
      fail "line $line_number of $file is unreadable: '$line'"
    }
    lassign $fields from x0 y0 to x1 y1 current
    foreach value [list $x0 $y0 $x1 $y1 $current] {
      if {![string is double -strict $value]} {
        close $stream
        fail "line $line_number of $file is unreadable: '$line'"
      }
    }
    set key $from/$to
    if {![dict exists $bounds $key]} {
      dict set bounds $key [bound_of $from $to]
    }
    lassign [dict get $bounds $key] kind layer limit size
    if {$kind eq "error"} {
      close $stream
      fail "line $line_number of $file: $layer"
    }
    incr rows
    set density [expr {abs($current) * 1000.0 / $size}]
    if {$density > $limit} {
      lappend suspects [list $kind $layer $limit $from $x0 $y0 $to $x1 $y1 [expr {abs($current)}] $file:$line_number]
    } elseif {![dict exists $worst $layer] || $density / $limit > [lindex [dict get $worst $layer] 0]} {
      dict set worst $layer [list [expr {$density / $limit}] $density $limit $kind "bound"]
    }
  }
  close $stream
}
if {$rows == 0} {
  fail "the current files hold no rows"
}

# layout look-up of the rows over the bound
proc inside {box x y margin} {
  lassign $box x_min y_min x_max y_max
  return [expr {$x >= $x_min - $margin && $x <= $x_max + $margin && $y >= $y_min - $margin && $y <= $y_max + $margin}]
}

set violations {}
if {[llength $suspects]} {
  read_lef $::env(SC_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  if {[catch {read_def $::env(DEF_FILE)} message]} {
    fail "the DEF does not read: $message"
  }
  set block [ord::get_db_block]
  set wires [dict create]
  set vias [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        set corners [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        if {![$box isVia]} {
          dict lappend wires [[$box getTechLayer] getName] $corners
          continue
        }
        set cut_count [dict create]
        set via [$box getBlockVia]
        if {$via ne "NULL" && [$via hasParams]} {
          set params [$via getViaParams]
          dict set cut_count [[$params getCutLayer] getName] \
            [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
        } else {
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          foreach shape [$via getBoxes] {
            if {[[$shape getTechLayer] getType] eq "CUT"} {
              dict incr cut_count [[$shape getTechLayer] getName]
            }
          }
        }
        foreach {cut cuts} $cut_count {
          dict lappend vias $cut [list $corners $cuts]
        }
      }
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          dict lappend wires [[$box getTechLayer] getName] \
            [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
      }
    }
  }

  # supply pins of macros, whose own stripes are nodes of the grid
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lassign [$inst getLocation] x_origin y_origin
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      fail "macro [$inst getName] is placed in $orient, which this check does not turn"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set x0 [$box xMin]
          set x1 [$box xMax]
          set y0 [$box yMin]
          set y1 [$box yMax]
          if {$orient in {MY R180}} {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
          }
          if {$orient in {MX R180}} {
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
          }
          dict lappend wires [[$box getTechLayer] getName] [list [microns [expr {$x_origin + $x0}]] \
            [microns [expr {$y_origin + $y0}]] [microns [expr {$x_origin + $x1}]] [microns [expr {$y_origin + $y1}]]]
        }
      }
    }
  }

  # Along a segment the widest wire that holds both ends carries it; at a via, the via with the
  # fewest cuts that holds either end.
  foreach suspect $suspects {
    lassign $suspect kind layer limit from x0 y0 to x1 y1 current where
    set size 0.0
    if {$kind eq "wire"} {
      foreach box [expr {[dict exists $wires $layer] ? [dict get $wires $layer] : {}}] {
        if {![inside $box $x0 $y0 0.001] || ![inside $box $x1 $y1 0.001]} continue
        lassign $box x_min y_min x_max y_max
        if {abs($y1 - $y0) < 0.001 && abs($x1 - $x0) >= 0.001} {
          set width [expr {$y_max - $y_min}]
        } elseif {abs($x1 - $x0) < 0.001 && abs($y1 - $y0) >= 0.001} {
          set width [expr {$x_max - $x_min}]
        } else {
          set width [expr {min($x_max - $x_min, $y_max - $y_min)}]
        }
        set size [expr {max($size, $width)}]
      }
    } else {
      foreach entry [expr {[dict exists $vias $layer] ? [dict get $vias $layer] : {}}] {
        lassign $entry box cuts
        if {![inside $box $x0 $y0 0.5] && ![inside $box $x1 $y1 0.5]} continue
        if {$size == 0 || $cuts < $size} {
          set size $cuts
        }
      }
    }
    if {$size == 0} {
      fail "no $layer [expr {$kind eq "wire" ? "wire" : "via"}] of a supply net holds the resistor at $where"
    }
    set density [expr {$current * 1000.0 / $size}]
    if {![dict exists $worst $layer] || $density / $limit > [lindex [dict get $worst $layer] 0]} {
      dict set worst $layer [list [expr {$density / $limit}] $density $limit $kind "layout"]
    }
    if {$density > $limit} {
      lappend violations [list [expr {$density / $limit}] $layer $density $limit $kind $size $x0 $y0 $where]
    }
  }
}

# report
foreach layer [lsort -command {apply {{a b} {
      expr {[lindex [dict get $::worst $b] 0] > [lindex [dict get $::worst $a] 0] ? 1 : -1}
    }}} [dict keys $worst]] {
  lassign [dict get $worst $layer] share density limit kind source
  set unit [expr {$kind eq "wire" ? "mA/um" : "mA/cut"}]
  if {$source eq "bound"} {
    set basis [expr {$kind eq "wire" ? "on the narrowest wire" : "on one cut"}]
  } else {
    set basis "on the drawn [expr {$kind eq "wire" ? "width" : "cuts"}]"
  }
  puts [format "grid currents: %-10s worst %.4g %s %s, limit %.4g (%.1f%%)" $layer $density $unit $basis $limit \
    [expr {100 * $share}]]
}
set violations [lsort -real -decreasing -index 0 $violations]
foreach violation [lrange $violations 0 [expr {$report_limit - 1}]] {
  lassign $violation share layer density limit kind size x y where
  set unit [expr {$kind eq "wire" ? [format "mA/um on %.3f um" $size] : "mA/cut on $size cuts"}]
  puts [format "grid currents: %s at (%.2f, %.2f): %.4g %s, limit %.4g (%s)" $layer $x $y $density $unit $limit $where]
}
set top [lindex [lsort -real -decreasing -index 1 [lmap {layer entry} $worst {list $layer [lindex $entry 0]}]] 0]
if {[llength $violations]} {
  puts [format "grid currents: FAIL, %d of %d resistors over their DC limit, worst %.0f%% of the limit on %s" \
    [llength $violations] $rows [expr {100 * [lindex $violations 0 0]}] [lindex $violations 0 1]]
  exit 1
}
puts [format "grid currents: PASS, %d resistors within their DC limits, worst %.1f%% of the limit on %s" \
  $rows [expr {100 * [lindex $top 1]}] [lindex $top 0]]
