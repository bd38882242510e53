# top's Liberty view against the timer on the final database, one corner a run
proc fail {text} {
  puts "liberty check: FAIL, $text"
  exit 1
}

foreach name {SIDE CORNER SDC_FILE FIGURES_FILE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set side $::env(SIDE)
set corner $::env(CORNER)
if {$side ni {design view}} {
  fail "SIDE is '$side', not design or view"
}

# Each port is judged by what it would take at its pin, counted from the
# clock's edge at the clock port, so that the figures do not depend on the
# port budgets of the constraints: for an input the latest arrival that meets
# setup and the earliest that meets hold, for an output the latest and the
# earliest arrival. The view comes from the same database, parasitics and
# constraints, so the two can differ only by how its tables reduce each path.
# The largest difference seen was 8.4 ps, on scan outputs whose paths pass
# weak buffers on long wires. The tolerance of 20 ps leaves room for that and
# stays under half the hold uncertainty.
set tolerance 0.020

# rst_n and presetn are bounded by set_max_delay -ignore_clock_latency, which
# no Liberty check can carry. The view gives them a setup check against their
# clock pin, with the clock's latency counted, so they are left out here.
set skipped {rst_n presetn}

proc port_figures {} {
  set figures {}
  set clocks [get_ports -quiet {clk pclk}]
  foreach port [delete_from_list [all_inputs] $clocks] {
    set name [get_full_name $port]
    foreach {check delay} {setup max hold min} {
      set worst ""
      foreach path [find_timing_paths -from $port -path_delay $delay -group_path_count 1] {
        set start [get_property [lindex [get_property $path points] 0] arrival]
        set slack [get_property $path slack]
        if {$check eq "setup"} {
          set limit [expr {$start + $slack}]
          if {$worst eq "" || $limit < $worst} {
            set worst $limit
          }
        } else {
          set limit [expr {$start - $slack}]
          if {$worst eq "" || $limit > $worst} {
            set worst $limit
          }
        }
      }
      if {$worst ne ""} {
        dict set figures "$name $check" $worst
      }
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach {check delay} {output_max max output_min min} {
      set worst ""
      foreach path [find_timing_paths -to $port -path_delay $delay -group_path_count 1] {
        set arrival [get_property $path arrival]
        if {$worst eq "" || ($delay eq "max" && $arrival > $worst) || ($delay eq "min" && $arrival < $worst)} {
          set worst $arrival
        }
      }
      if {$worst ne ""} {
        dict set figures "$name $check" $worst
      }
    }
  }
  return $figures
}

# design: the final database with its extracted parasitics
if {$side eq "design"} {
  foreach name {LIBS ODB_FILE SPEF_FILE} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      fail "$name is not set"
    }
  }
  foreach file [list {*}$::env(LIBS) $::env(ODB_FILE) $::env(SPEF_FILE) $::env(SDC_FILE)] {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
  }
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_db $::env(ODB_FILE)
  set ::clock_tree_built 1
  set ::timing_view 1
  if {[catch {read_sdc $::env(SDC_FILE)} message]} {
    fail "$::env(SDC_FILE) does not read: $message"
  }
  source [file join $::env(PLATFORM_DIR) setRC.tcl]
  if {[catch {read_spef $::env(SPEF_FILE)} message]} {
    fail "$::env(SPEF_FILE) does not read: $message"
  }

  set figures [port_figures]
  set file [open $::env(FIGURES_FILE) w]
  dict for {key value} $figures {
    puts $file [format "%s %.6f" $key $value]
  }
  close $file
  puts "liberty check: $corner design figures of [dict size $figures] port checks written"
  exit 0
}

# view: the Liberty and LEF views around a wrapper with the same ports
foreach name {LIB_FILE LEF_FILE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(LIB_FILE) $::env(LEF_FILE) $::env(SDC_FILE) $::env(FIGURES_FILE)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
set design {}
set file [open $::env(FIGURES_FILE)]
while {[gets $file line] >= 0} {
  if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
    close $file
    fail "unreadable line in $::env(FIGURES_FILE): $line"
  }
  dict set design "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
}
close $file
if {[dict size $design] == 0} {
  fail "no design figures in $::env(FIGURES_FILE)"
}

if {[catch {read_liberty $::env(LIB_FILE)} message]} {
  fail "$::env(LIB_FILE) does not read: $message"
}
read_lef $::env(TECH_LEF)
read_lef $::env(LEF_FILE)
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster trk_top]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  fail "$::env(LEF_FILE) holds no trk_top"
}

# wrapper ports, bus by bus
set buses {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set direction [string tolower [$term getIoType]]
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus index]} {
    dict lappend buses $bus [list $direction $index]
  } else {
    dict lappend buses $name [list $direction ""]
  }
}
set wrapper [file rootname $::env(FIGURES_FILE)].wrapper.v
set file [open $wrapper w]
puts $file "module trk_top_view ([join [dict keys $buses] {, }]);"
dict for {bus bits} $buses {
  set indices [lmap bit $bits {lindex $bit 1}]
  set range ""
  if {[lindex $indices 0] ne ""} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  puts $file "  [lindex $bits 0 0] $range$bus;"
}
puts $file "  trk_top u_view ([join [lmap bus [dict keys $buses] {format ".%s(%s)" $bus $bus}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
if {[catch {link_design trk_top_view} message]} {
  fail "the wrapper does not link: $message"
}

set ::clock_tree_built 1
set ::timing_view 1
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  fail "$::env(SDC_FILE) does not read: $message"
}
set view [port_figures]

# comparison
set compared 0
set checked 0
set failures {}
set largest {}
foreach key [lsort -unique [concat [dict keys $design] [dict keys $view]]] {
  lassign $key port check
  if {$port in $skipped} continue
  incr checked
  if {![dict exists $view $key]} {
    lappend failures [format "%s %s: %.3f ns in the design, no figure in the view" $port $check [dict get $design $key]]
    continue
  }
  if {![dict exists $design $key]} {
    lappend failures [format "%s %s: %.3f ns in the view, no figure in the design" $port $check [dict get $view $key]]
    continue
  }
  set difference [expr {[dict get $view $key] - [dict get $design $key]}]
  if {![dict exists $largest $check] || abs($difference) > abs([lindex [dict get $largest $check] 1])} {
    dict set largest $check [list $port $difference]
  }
  if {abs($difference) > $tolerance} {
    lappend failures [format "%s %s: %.3f ns in the design, %.3f ns in the view" $port $check \
      [dict get $design $key] [dict get $view $key]]
  } else {
    incr compared
  }
}
foreach check {setup hold output_max output_min} {
  if {![dict exists $largest $check]} {
    fail "$corner: no $check figure was compared"
  }
  lassign [dict get $largest $check] port difference
  puts [format "liberty check: %s %-10s largest difference %5.1f ps at %s" $corner $check [expr {1000 * $difference}] $port]
}
foreach line [lrange $failures 0 9] {
  puts "  $line"
}
if {[llength $failures]} {
  fail "$corner: [llength $failures] of $checked port figures are missing or off by more than [expr {round(1000 * $tolerance)}] ps"
}
puts "liberty check: PASS, $corner view within [expr {round(1000 * $tolerance)}] ps of the timer in $compared port figures"
