set summary "spare report"
set spare_pattern {^spare_c([0-9]+)_([a-z0-9_]+)$}
set register_patterns {sg13g2_*df* *sdf*}
set clock_gate_pattern {^sg13g2_s?lgcp}
set level [expr {[info exists ::env(LEVEL)] && $::env(LEVEL) ne "" ? $::env(LEVEL) : "layout"}]

proc fail {text} {
  puts "$::summary: FAIL, $::level $text"
  exit 1
}

proc report {text} {
  puts "$::summary: $::level $text"
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Manhattan distance from a point to the nearest cluster, and that cluster
proc nearest {x y} {
  global cluster_x cluster_y
  set best_distance -1
  set best_cluster ""
  foreach cluster [array names cluster_x] {
    set distance [expr {abs($x - $cluster_x($cluster)) + abs($y - $cluster_y($cluster))}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best_cluster $cluster
    }
  }
  return [list $best_distance $best_cluster]
}

proc run_report {} {
  global summary level spare_pattern register_patterns clock_gate_pattern cluster_x cluster_y

  # inputs
  foreach name {DEF_FILE TECH_LEF SC_LEF SPARE_SPACING_UM} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      fail "cannot run, $name is not set"
    }
  }
  set macro_lefs [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]
  set spacing $::env(SPARE_SPACING_UM)
  if {![string is double -strict $spacing] || $spacing <= 0} {
    fail "cannot run, SPARE_SPACING_UM is '$spacing', not a positive distance in um"
  }
  set min_clusters 1
  if {[info exists ::env(SPARE_MIN_CLUSTERS)] && [string trim $::env(SPARE_MIN_CLUSTERS)] ne ""} {
    set min_clusters [string trim $::env(SPARE_MIN_CLUSTERS)]
    if {![string is integer -strict $min_clusters] || $min_clusters < 1} {
      fail "cannot run, SPARE_MIN_CLUSTERS is '$min_clusters', not a positive count"
    }
  }
  foreach file [list $::env(DEF_FILE) $::env(TECH_LEF) $::env(SC_LEF) {*}$macro_lefs] {
    if {![file readable $file]} {
      fail "cannot run, cannot read $file"
    }
  }

  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $macro_lefs {
    read_lef $lef
  }
  if {[catch {read_def $::env(DEF_FILE)} message]} {
    fail "cannot run, the DEF does not read: $message"
  }
  set block [ord::get_db_block]
  if {$level eq "layout"} {
    set level [$block getName]
  }

  # spares and registers
  set spares_by_master [dict create]
  set cluster_cells [dict create]
  set unplaced {}
  set registers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[regexp $spare_pattern $name -> cluster]} {
      dict incr spares_by_master $master_name
      if {![$inst isPlaced]} {
        lappend unplaced $name
        continue
      }
      set box [$inst getBBox]
      dict lappend cluster_cells [scan $cluster %d] \
        [list $name [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      continue
    }
    if {[$master isBlock] || [regexp $clock_gate_pattern $master_name]} {
      continue
    }
    foreach pattern $register_patterns {
      if {[string match $pattern $master_name]} {
        lappend registers $inst
        break
      }
    }
  }

  set spare_count 0
  set masters {}
  foreach master_name [lsort [dict keys $spares_by_master]] {
    set count [dict get $spares_by_master $master_name]
    incr spare_count $count
    lappend masters "$master_name $count"
  }
  report "$spare_count spare cells in [dict size $cluster_cells] clusters"
  if {$spare_count} {
    report "spare cells by master: [join $masters {, }]"
  }

  # cluster positions
  # A cluster's spare register sits among the registers of its clock leaf,
  # so the gates alone place the cluster.
  foreach cluster [dict keys $cluster_cells] {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set cells [dict get $cluster_cells $cluster]
    foreach cell $cells {
      lassign $cell name x y
      if {[string match *_dff $name] && [llength $cells] > 1} continue
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    set cluster_x($cluster) [expr {$sum_x / $count}]
    set cluster_y($cluster) [expr {$sum_y / $count}]
  }

  # registers to their nearest cluster
  # SPARE_FOCUS names a group of registers whose distances are listed.
  set focus [expr {[info exists ::env(SPARE_FOCUS)] ? $::env(SPARE_FOCUS) : ""}]
  set focus_distances {}
  set served [dict create]
  set largest 0.0
  set farthest ""
  set over 0
  set limit [expr {$spacing * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  if {[array size cluster_x]} {
    foreach inst $registers {
      set box [$inst getBBox]
      lassign [nearest [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]] \
        distance cluster
      dict incr served $cluster
      if {$focus ne "" && [string match $focus [$inst getName]]} {
        lappend focus_distances [list [$inst getName] $distance $cluster]
      }
      if {$distance > $limit} {
        incr over
      }
      if {$farthest eq "" || $distance > $largest} {
        set largest $distance
        set farthest [$inst getName]
      }
    }
  }

  if {$focus ne ""} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set values [lsort -real [lmap entry $focus_distances {lindex $entry 1}]]
    if {[llength $values] == 0} {
      fail "$level no register matches $focus"
    }
    report [format "%d registers of %s: nearest cluster %.1f to %.1f um, median %.1f um" \
      [llength $values] $focus [expr {[lindex $values 0] / $dbu}] [expr {[lindex $values end] / $dbu}] \
      [expr {[lindex $values [expr {[llength $values] / 2}]] / $dbu}]]
    foreach entry [lsort -real -index 1 $focus_distances] {
      lassign $entry name distance cluster
      report [format "focus %s %.1f um to cluster %d" $name [expr {$distance / $dbu}] $cluster]
    }
  }

  foreach cluster [lsort -integer [dict keys $cluster_cells]] {
    set spread 0.0
    set names {}
    foreach cell [dict get $cluster_cells $cluster] {
      lassign $cell name x y
      lappend names $name
      set spread [expr {max($spread, abs($x - $cluster_x($cluster)) + abs($y - $cluster_y($cluster)))}]
    }
    set count [expr {[dict exists $served $cluster] ? [dict get $served $cluster] : 0}]
    report [format "cluster %d at %.1f %.1f, cells within %.1f um, nearest to %d registers: %s" \
      $cluster [um $cluster_x($cluster)] [um $cluster_y($cluster)] [um $spread] $count [join [lsort $names] " "]]
  }

  if {[llength $registers] && [array size cluster_x]} {
    report [format "%d registers, largest distance to a cluster %.1f um at %s, %d over %s um" \
      [llength $registers] [um $largest] $farthest $over $spacing]
  } else {
    report "[llength $registers] registers, no distance measured"
  }

  # verdict
  set reasons {}
  if {[llength $unplaced]} {
    lappend reasons "[llength $unplaced] spare cells unplaced ([join [lrange [lsort $unplaced] 0 4] { }])"
  }
  if {![array size cluster_x]} {
    lappend reasons "no placed spare cell matches spare_c<n>_<kind>"
  } elseif {[array size cluster_x] < $min_clusters} {
    lappend reasons "[array size cluster_x] clusters, below the minimum of $min_clusters"
  }
  if {![llength $registers]} {
    lappend reasons "no register matches [join $register_patterns { or }], so no distance is measured"
  } elseif {$over} {
    lappend reasons [format "%d registers lie over %s um from a cluster, the largest %.1f um at %s" \
      $over $spacing [um $largest] $farthest]
  }
  if {[llength $reasons]} {
    fail [join $reasons ", "]
  }
  puts [format "%s: PASS, %s %d clusters, largest distance %.1f um against %s um" \
    $summary $level [array size cluster_x] [um $largest] $spacing]
}

# Any error ends as a failure, since exit 0 would otherwise follow a broken run.
if {[catch run_report message]} {
  fail "cannot run: [lindex [split $message \n] 0]"
}
