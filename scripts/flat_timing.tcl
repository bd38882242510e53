# flat timing of the top with every partition copy, one mode at both corners
proc fail {text} {
  puts "flat timing: FAIL, $text"
  exit 1
}

foreach name {MODE SDC_FILE TOP_NETLIST PART_NETLIST SLOW_LIBS FAST_LIBS PARASITICS REPORT_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(MODE)
set parasitics $::env(PARASITICS)
if {$parasitics ni {extracted none}} {
  fail "PARASITICS is '$parasitics', not extracted or none"
}
set spef_names {}
if {$parasitics eq "extracted"} {
  set spef_names {TOP_SPEF_SLOW TOP_SPEF_FAST PART_SPEF_SLOW PART_SPEF_FAST}
}
foreach name $spef_names {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set inputs [list $::env(SDC_FILE) $::env(TOP_NETLIST) $::env(PART_NETLIST) {*}$::env(SLOW_LIBS) {*}$::env(FAST_LIBS)]
foreach name $spef_names {
  lappend inputs $::env($name)
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
file mkdir $::env(REPORT_DIR)

# corners
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

# both levels, linked from Liberty alone so that each partition copy stays an instance
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design trk_top} message]} {
  fail "the netlists do not link: $message"
}
set partitions [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == trk_part" *] {get_full_name $cell}]]
if {![llength $partitions]} {
  fail "the top holds no trk_part instance"
}

# A routed layout has its clock tree, so the constraints propagate the clocks. Without parasitics the
# netlist is a placed one, and its clocks stay ideal.
set ::clock_tree_built [expr {$parasitics eq "extracted"}]
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  fail "$::env(SDC_FILE) does not read: $message"
}

# parasitics of the top and of each partition copy
if {$parasitics eq "extracted"} {
  foreach corner {slow fast} {
    set suffix [string toupper $corner]
    if {[catch {read_spef -corner $corner $::env(TOP_SPEF_$suffix)} message]} {
      fail "the top's $corner parasitics do not read: $message"
    }
    foreach partition $partitions {
      if {[catch {read_spef -corner $corner -path $partition $::env(PART_SPEF_$suffix)} message]} {
        fail "the $corner parasitics of $partition do not read: $message"
      }
    }
  }
  set annotation $::env(REPORT_DIR)/$mode.annotation.rpt
  report_parasitic_annotation -report_unannotated > $annotation

  # A driver without parasitics matters only where its net has loads. Any such driver means that
  # a parasitics file belongs to another netlist, and the slack would be too good.
  set stream [open $annotation]
  set missing {}
  while {[gets $stream line] >= 0} {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      close $stream
      fail "cannot find the unannotated driver $name of $annotation"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
      lappend missing $name
    }
  }
  close $stream
  if {[llength $missing]} {
    fail "[llength $missing] loaded nets have no parasitics, such as [lrange $missing 0 2]; the netlists and parasitics do not match"
  }
}

# port paths
# Port budgets count from the mean clock arrival at the level's registers. Seen flat, that mean
# moves onto the partitions' flops, so the top's port paths are judged by sign-off at the top
# level and only printed here. Every path between registers, across levels or not, is judged.
set port_figures {}
foreach corner {slow fast} {
  foreach {check min_max} {setup max hold min} {
    lappend port_figures [format "%s %s %.3f ns" $corner $check [sta::worst_slack -$min_max -corner $corner]]
  }
}
set clock_ports [get_ports -quiet {clk pclk}]
set_false_path -from [delete_from_list [all_inputs] $clock_ports]
set_false_path -to [all_outputs]

# slack between registers
set failures 0
set figures {}
foreach corner {slow fast} {
  foreach {check min_max} {setup max hold min} {
    set slack [sta::worst_slack -$min_max -corner $corner]
    if {$slack > 1e29} {
      fail "no $check path is timed at the $corner corner in mode $mode"
    }
    set report $::env(REPORT_DIR)/$mode.$corner.$check.rpt
    report_checks -path_delay $min_max -corner $corner -group_path_count 10 -sort_by_slack -digits 3 > $report
    lappend figures [format "%s %s %.3f ns" $corner $check $slack]
    if {$slack < 0} {
      incr failures
      puts [format "flat timing: %s %s %s slack %.3f ns, paths in %s" $mode $corner $check $slack $report]
    }
  }
}

puts "flat timing: mode $mode with the top's ports: [join $port_figures {, }]"
set summary "mode $mode, [llength $partitions] partitions, [expr {$parasitics eq "extracted" ? "extracted parasitics" : "no parasitics"}], between registers: [join $figures {, }]"
if {$failures} {
  puts "flat timing: FAIL, $summary"
  exit 1
}
puts "flat timing: PASS, $summary"
