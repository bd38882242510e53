# path classes of each level
# An endpoint is counted in the first class whose row its worst path matches. -from matches the
# startpoint or the launching clock, -to the endpoint or the capturing clock, and -through any pin
# of the path. Every pattern must match some object, and other stays last.
set class_rows {
  trk_part {
    {reset -from {ports rst_n}}
    {reset -to {pins */RESET_B}}
    {input_ports -from {ports *}}
    {output_ports -to {ports *}}
    {scan_chain -to {pins */SCD}}
    {clock_gates -to {pins {*/GATE */SCE}}}
    {memory_read -from {cells u_memport.u_mem.u_bank*.u_macro}}
    {memory_write -to {cells u_memport.u_mem.u_bank*.u_macro}}
    {fire_enables -from {cells u_filter.fire*} -to {cells u_filter.g_lane*}}
    {multiplier_lanes -to {cells u_filter.g_lane*}}
    {multiplier_lanes -from {cells u_filter.g_lane*}}
    {reciprocal_norm -to {cells {u_filter.u_seed.* u_filter.u_mantissa.* u_filter.u_exponent.*
      u_filter.u_norm_shift.* u_filter.u_amplitude_norm.* u_filter.u_zi.* u_filter.u_zq.* u_filter.u_noise.*}}}
    {adder -to {cells {u_filter.u_phase_pred.* u_filter.u_frequency_pred.* u_filter.u_b* u_filter.u_ni0.*
      u_filter.u_nq0.* u_filter.u_residual_q.* u_filter.u_frequency_word.* u_filter.u_phase_correction.*
      u_filter.u_phase.* u_filter.u_p00.* u_filter.u_p01.* u_filter.u_p02.* u_filter.u_p11.* u_filter.u_p12.*
      u_filter.u_p22.*}}}
    {filter_stages -to {cells u_filter.*}}
    {other}
  }
  trk_top {
    {reset -from {ports {rst_n presetn}}}
    {reset -to {pins {*/RESET_B u_part*/rst_n}}}
    {reset -to {cells {u_clk_reset_sync.* u_pclk_reset_sync.*}}}
    {crossings -from {clocks pclk} -to {clocks clk}}
    {crossings -from {clocks clk} -to {clocks pclk}}
    {apb_ports -from {ports apb_*}}
    {apb_ports -to {ports apb_*}}
    {correlator_ports -from {ports {corr_* cmd_*}}}
    {correlator_ports -to {ports {corr_* cmd_*}}}
    {fabric_ports -from {ports {axi_* meas_strobe}}}
    {fabric_ports -to {ports axi_*}}
    {test_ports -from {ports *}}
    {test_ports -to {ports *}}
    {scan_chain -to {pins */SCD}}
    {into_partitions -to {cells u_part*}}
    {out_of_partitions -from {cells u_part*}}
    {clock_gates -to {pins {*/GATE */SCE}}}
    {buffer_memories -from {cells u_obs_buffers.*.u_macro}}
    {buffer_memories -to {cells u_obs_buffers.*.u_macro}}
    {top_logic -to {cells {u_regs.* u_router.* u_merge.* u_axi_read.* u_chan_access.* u_profiles.*
      u_obs_writer.* u_obs_buffers.* u_apb_bridge.* u_apb_target.*}}}
    {other}
  }
}

proc fail {text} {
  puts "path classes: FAIL, $text"
  exit 1
}

# inputs
foreach name {LEVEL MODE CORNER DEF_FILE SPEF_FILE SDC_FILE LEFS LIBS REPORT_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
if {![dict exists $class_rows $level]} {
  fail "LEVEL is '$level', not one of [dict keys $class_rows]"
}
if {$corner ni {slow typ fast}} {
  fail "CORNER is '$corner', not slow, typ or fast"
}
set near_slack [expr {[info exists ::env(NEAR_SLACK)] ? $::env(NEAR_SLACK) : 0.3}]
set lefs $::env(LEFS)
set libs $::env(LIBS)
if {$level eq "trk_top"} {
  foreach name {PART_LEF PART_LIB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
  lappend lefs $::env(PART_LEF)
  lappend libs $::env(PART_LIB)
}
foreach file [list $::env(DEF_FILE) $::env(SPEF_FILE) $::env(SDC_FILE) {*}$lefs {*}$libs] {
  if {![file isfile $file] || ![file readable $file]} {
    fail "cannot read $file"
  }
}

# A session holds one corner, so a view of another corner would time silently with the wrong delays.
foreach file [list $::env(SPEF_FILE) {*}$libs] {
  if {![string match "*$corner*" [file tail $file]]} {
    fail "[file tail $file] is no $corner view"
  }
}
if {![string match "*.$mode.sdc" [file tail $::env(SDC_FILE)]]} {
  fail "[file tail $::env(SDC_FILE)] is no $mode constraint file"
}
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# layout
foreach lef $lefs {
  if {[catch {read_lef $lef} message]} {
    fail "$lef does not read: $message"
  }
}
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} {
    fail "$lib does not read: $message"
  }
}
if {[catch {read_def $::env(DEF_FILE)} message]} {
  fail "the DEF does not read: $message"
}

# The parasitics come first, so that the port budgets count from the routed tree's mean
# arrival. The constraints set the port loads, so the parasitics are read again after them.
if {[catch {read_spef $::env(SPEF_FILE)} message]} {
  fail "the parasitics do not read: $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  fail "$::env(SDC_FILE) does not read: $message"
}
read_spef $::env(SPEF_FILE)

# annotation
# A driver without parasitics matters only where it has loads, which spare cells do not.
proc load_count {pin} {
  set count 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && [$other is_load]} {
      incr count
    }
  }
  $iterator finish
  return $count
}

set annotation $report_dir/annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation
set stream [open $annotation]
set text [read $stream]
close $stream
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "cannot parse $annotation"
}
if {$partial} {
  fail "$partial drivers are partially annotated (see $annotation)"
}
set listed 0
set missing {}
foreach line [split $text "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  incr listed
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
      fail "cannot find the unannotated driver $name of $annotation"
    }
    set pin [sta::get_port_pin $port]
  }
  if {[load_count $pin]} {
    lappend missing $name
  }
}
if {$listed != $unannotated} {
  fail "$annotation lists $listed of $unannotated unannotated drivers"
}
if {[llength $missing]} {
  fail "[llength $missing] loaded nets have no parasitics, such as [join [lrange $missing 0 2] {, }]"
}
puts "path classes: [file tail $::env(SPEF_FILE)] annotates every loaded net ($unannotated drivers without loads)"

# class rows
proc lookup {kind pattern} {
  switch $kind {
    ports { set objects [get_ports -quiet $pattern] }
    cells { set objects [get_cells -quiet $pattern] }
    pins { set objects [get_pins -quiet $pattern] }
    clocks { set objects [get_clocks -quiet $pattern] }
    default { fail "unknown kind '$kind' in the class table" }
  }
  if {![llength $objects]} {
    fail "the $kind pattern '$pattern' of the class table matches nothing"
  }
  set names {}
  foreach object $objects {
    dict set names [expr {$kind in {clocks ports} ? [get_name $object] : [get_full_name $object]}] 1
  }
  return $names
}

set classes {}
set rows {}
foreach row [dict get $class_rows $level] {
  set class [lindex $row 0]
  if {[llength $row] % 2 == 0} {
    fail "class $class has an option without patterns"
  }
  if {$class ni $classes} {
    lappend classes $class
  }
  set filters {}
  foreach {option spec} [lrange $row 1 end] {
    if {$option ni {-from -through -to}} {
      fail "class $class has the option '$option'"
    }
    set sets {}
    foreach {kind patterns} $spec {
      set names {}
      foreach pattern $patterns {
        set names [dict merge $names [lookup $kind $pattern]]
      }
      dict set sets $kind $names
    }
    dict set filters $option $sets
  }
  lappend rows [list $class $filters]
}
if {[lindex $classes end] ne "other" || [llength [lindex $rows end 1]]} {
  fail "the class table of $level does not end with the class other, which matches every path"
}

set port_names {}
foreach port [get_ports *] {
  dict set port_names [get_name $port] 1
}

# the names a path point goes by in each kind
proc point_names {pin} {
  set name [get_full_name $pin]
  if {[dict exists $::port_names $name]} {
    return [list ports $name]
  }
  return [list pins $name cells [get_full_name [$pin instance]]]
}

proc point_matches {sets names clock} {
  foreach {kind name} $names {
    if {[dict exists $sets $kind $name]} {
      return 1
    }
  }
  return [expr {$clock ne "" && [dict exists $sets clocks $clock]}]
}

proc path_class {path_end} {
  set start [point_names [get_property $path_end startpoint]]
  set end [point_names [get_property $path_end endpoint]]
  set launch [get_property $path_end startpoint_clock]
  set launch [expr {$launch eq "NULL" || $launch eq "" ? "" : [get_name $launch]}]
  set capture [get_property $path_end endpoint_clock]
  set capture [expr {$capture eq "NULL" || $capture eq "" ? "" : [get_name $capture]}]
  set through ""
  foreach row $::rows {
    lassign $row class filters
    if {[dict exists $filters -from] && ![point_matches [dict get $filters -from] $start $launch]} continue
    if {[dict exists $filters -to] && ![point_matches [dict get $filters -to] $end $capture]} continue
    if {[dict exists $filters -through]} {
      if {$through eq ""} {
        set through [lmap point [get_property $path_end points] {point_names [get_property $point pin]}]
      }
      set found 0
      foreach names $through {
        if {[point_matches [dict get $filters -through] $names ""]} {
          set found 1
          break
        }
      }
      if {!$found} continue
    }
    return $class
  }
  return ""
}

# worst path of every timed endpoint
# Paths come one per endpoint and path group, and an endpoint keeps the worst of its groups. The
# next search frees the path ends, so each check is classified and reported before the next.
set options {-format full_clock_expanded -fields {slew cap fanout} -digits 3}
sta::parse_report_path_options report_checks options full 1
set paths [open $report_dir/paths.rpt w]
puts $paths "$level, mode $mode, corner $corner"
set endpoint_list [open $report_dir/endpoints.tsv w]
puts $endpoint_list [join {check class slack_ns startpoint endpoint} "\t"]
set endpoint_total [sta::endpoint_count]
set checks {setup max hold min}
foreach {check delay} $checks {
  set design_failing($check) [sta::endpoint_violation_count $delay]
  set worst_ends {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count $endpoint_total -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $worst_ends $endpoint] || $slack < [lindex [dict get $worst_ends $endpoint] 0]} {
      dict set worst_ends $endpoint [list $slack $path_end]
    }
  }
  set timed($check) [dict size $worst_ends]

  foreach class $classes {
    set members($class) {}
  }
  set unclassified {}
  dict for {endpoint entry} $worst_ends {
    set class [path_class [lindex $entry 1]]
    if {$class eq ""} {
      lappend unclassified $endpoint
      continue
    }
    lappend members($class) $entry
    lassign $entry slack path_end
    puts $endpoint_list [join [list $check $class [format %.3f $slack] \
      [get_full_name [get_property $path_end startpoint]] $endpoint] "\t"]
  }
  if {[llength $unclassified]} {
    fail "[llength $unclassified] $check endpoints match no class, such as [join [lrange $unclassified 0 2] {, }]"
  }

  # class figures
  set class_failing($check) 0
  foreach class $classes {
    set sorted [lsort -real -index 0 $members($class)]
    set failing 0
    set near 0
    foreach entry $sorted {
      set slack [lindex $entry 0]
      if {$slack < 0} {
        incr failing
      } elseif {$slack < $near_slack} {
        incr near
      } else {
        break
      }
    }
    incr class_failing($check) $failing
    if {[llength $sorted]} {
      lassign [lindex $sorted 0] slack path_end
      set figures($check,$class) [list [format %.3f $slack] $failing $near [llength $sorted] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    } else {
      set figures($check,$class) {- 0 0 0 - -}
    }

    # worst three paths
    puts $paths "\n==== $check, class $class, [llength $sorted] endpoints"
    if {![llength $sorted]} continue
    sta::redirect_string_begin
    sta::report_path_ends [lmap entry [lrange $sorted 0 2] {lindex $entry 1}]
    puts $paths [sta::redirect_string_end]
  }
}
close $paths
close $endpoint_list

# class table
set table [open $report_dir/classes.tsv w]
puts $table [join {class setup_worst_ns setup_failing setup_near setup_endpoints setup_start setup_end
  hold_worst_ns hold_failing hold_near hold_endpoints hold_start hold_end} "\t"]
puts [format "%-18s %10s %8s %6s %10s %8s %6s" class setup_ns failing near hold_ns failing near]
foreach class $classes {
  puts $table [join [list $class {*}$figures(setup,$class) {*}$figures(hold,$class)] "\t"]
  puts [format "%-18s %10s %8s %6s %10s %8s %6s" $class {*}[lrange $figures(setup,$class) 0 2] \
    {*}[lrange $figures(hold,$class) 0 2]]
}
foreach {check delay} $checks {
  puts $table "# $check failing endpoints: $class_failing($check) of $timed($check) timed; the design counts $design_failing($check)"
}
puts $table "# near: slack from 0 up to $near_slack ns"
close $table

set summary "$level $mode $corner"
foreach {check delay} $checks {
  append summary ", $check failing endpoints $class_failing($check) (design $design_failing($check),\
    $timed($check) of $endpoint_total endpoints timed)"
}
foreach {check delay} $checks {
  if {$class_failing($check) != $design_failing($check)} {
    fail "the classes hold $class_failing($check) $check-failing endpoints but the design has $design_failing($check); $summary"
  }
}
puts "path classes: PASS, $summary"
