# delivered constraints against the flow's timing of the final database
source [file join $::env(FLOW_DIR) common stage.tcl]
source [file join $::env(FLOW_DIR) common corners.tcl]

proc fail {text} {
  puts "sdc check: FAIL, $text"
  exit 1
}

foreach name {SDC_ROLE DESIGN SDC_FILE SLOW_SPEF FAST_SPEF SLACK_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set role $::env(SDC_ROLE)
if {$role eq "reference"} {
  set design_file $::env(STAGE_INPUT)
} elseif {$role eq "delivered"} {
  set design_file $::env(NETLIST)
} else {
  fail "SDC_ROLE is '$role', not reference or delivered"
}
set sdc_file $::env(SDC_FILE)
set slack_file $::env(SLACK_FILE)
set inputs [list $design_file $sdc_file $::env(SLOW_SPEF) $::env(FAST_SPEF)]
if {$role eq "delivered"} {
  lappend inputs $slack_file
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
set tolerance 0.001

# worst slack over every path group, or none where no path is timed
proc worst_slack {corner delay args} {
  set worst none
  foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 \
    -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq "none"} {
    return none
  }
  return [format %.6f $worst]
}

proc slack_text {slack} {
  if {$slack eq "none"} {
    return "not timed"
  }
  if {$slack eq "missing"} {
    return "not reported"
  }
  return "$slack ns"
}

proc read_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env([string toupper $corner]_SPEF)
  }
}

# read failures name the file and line, as the timer gives them
proc read_failure {file message} {
  if {[regexp {Error: \S+, (\d+) (.*)$} $message -> line text]} {
    fail "[file tail $file] line $line: $text"
  }
  fail "[file tail $file]: $message"
}

read_corner_libraries {slow fast}

# The flow's timing reads the routed database and the source constraints, the
# parasitics before them as in the writing session and again after them for
# the port loads.
if {$role eq "reference"} {
  read_db $design_file
  read_parasitics
  set ::clock_tree_built 1
  if {[catch {read_constraints $sdc_file} message]} {
    read_failure $sdc_file $message
  }
  read_parasitics
}

# The delivered file must hold plain constraints alone, so that it reads in a
# timer with nothing else loaded.
set plain_commands {current_design create_clock create_generated_clock set_clock_uncertainty
  set_clock_latency set_clock_transition set_propagated_clock set_clock_groups set_input_delay
  set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis
  set_timing_derate set_load set_driving_cell set_input_transition set_max_transition
  set_max_capacitance set_max_fanout set_disable_timing set_units}
set plain_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells list all_inputs
  all_outputs all_clocks all_registers}
if {$role eq "delivered"} {
  set stream [open $sdc_file]
  set lines [split [read $stream] \n]
  close $stream
  set delay_lines {}
  set command ""
  set line_number 0
  foreach line $lines {
    incr line_number
    if {$command eq ""} {
      set first_line $line_number
    }
    append command $line \n
    if {[string index $line end] eq "\\" || ![info complete $command]} continue
    set text [string trim $command]
    set command ""
    if {$text eq "" || [string index $text 0] eq "#"} continue
    set name [lindex [split $text] 0]
    if {$name ni $plain_commands} {
      fail "[file tail $sdc_file] line $first_line: $name is not a plain constraint"
    }
    foreach {match query} [regexp -all -inline {\[([A-Za-z_][A-Za-z0-9_:]*)[\s\]]} $text] {
      if {$query ni $plain_queries} {
        fail "[file tail $sdc_file] line $first_line: $query is not a plain object query"
      }
    }
    if {$name in {set_input_delay set_output_delay} && [regexp {\[get_ports \{([^\}]*)\}\]$} $text -> port]} {
      foreach side {max min} {
        if {[regexp -- "\\s-$side\\s" $text] || ![regexp {\s-(max|min)\s} $text]} {
          dict lappend delay_lines $port,$side $first_line
        }
      }
    }
  }

  read_verilog $design_file
  if {[catch {link_design $::env(DESIGN)} message]} {
    fail "the netlist does not link: $message"
  }

  # Every object query must match, and the reading must leave no warning.
  set status [catch {with_output_to_variable messages [list read_constraints $sdc_file]} message]
  if {$status} {
    read_failure $sdc_file $message
  }
  set warnings [regexp -all -inline -line {^.*WARNING.*$} $messages]
  if {[llength $warnings]} {
    fail "[file tail $sdc_file] reads with [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
  if {[catch {with_output_to_variable messages read_parasitics} message]} {
    fail "the parasitics do not read: $message"
  }
  set warnings [regexp -all -inline -line {^.*WARNING.*$} $messages]
  if {[llength $warnings]} {
    fail "the parasitics read with [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

# slack of every port and between registers
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set slacks {}
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    foreach port [all_inputs] {
      set name [get_full_name $port]
      if {$name in $clock_ports} continue
      dict set slacks "$corner $check input $name" [worst_slack $corner $delay -from $port]
    }
    foreach port [all_outputs] {
      dict set slacks "$corner $check output [get_full_name $port]" [worst_slack $corner $delay -to $port]
    }
    dict set slacks "$corner $check registers -" [worst_slack $corner $delay \
      -from [all_registers -clock_pins] -to [all_registers -data_pins]]
  }
}

if {$role eq "reference"} {
  set stream [open $slack_file.part w]
  dict for {key slack} $slacks {
    puts $stream "$key $slack"
  }
  close $stream
  file rename -force $slack_file.part $slack_file
  puts "sdc check: reference of [dict size $slacks] slacks in $slack_file"
  exit 0
}

# comparison with the flow's timing
set reference {}
set stream [open $slack_file]
while {[gets $stream line] >= 0} {
  if {[llength $line] != 5} {
    close $stream
    fail "$slack_file has an unparsed line: $line"
  }
  dict set reference [join [lrange $line 0 3]] [lindex $line 4]
}
close $stream
if {![dict size $reference]} {
  fail "$slack_file holds no slack"
}

set mismatches {}
set largest 0.0
dict for {key expected} $reference {
  lassign $key corner check kind port
  set found missing
  if {[dict exists $slacks $key]} {
    set found [dict get $slacks $key]
  }
  if {$expected eq "none" || $found eq "none" || $found eq "missing"} {
    set matched [expr {$expected eq $found}]
  } else {
    set difference [expr {abs($found - $expected)}]
    set largest [expr {max($largest, $difference)}]
    set matched [expr {$difference <= $tolerance}]
  }
  if {$matched} continue
  set text "$corner $check at $kind $port is [slack_text $found], against [slack_text $expected] in the flow"
  set side [expr {$check eq "setup" ? "max" : "min"}]
  if {[dict exists $delay_lines $port,$side]} {
    append text " ([file tail $sdc_file] line [join [dict get $delay_lines $port,$side] {, }])"
  }
  lappend mismatches $text
}
foreach key [dict keys $slacks] {
  if {![dict exists $reference $key]} {
    lappend mismatches "$key is timed here but not in the flow"
  }
}

set summary "$::env(DESIGN) [file tail $sdc_file]: [dict size $reference] worst slacks of ports and registers at slow and fast"
if {[llength $mismatches]} {
  foreach text [lrange $mismatches 0 9] {
    puts "sdc check: $text"
  }
  fail "$summary, [llength $mismatches] differ from the flow's by more than $tolerance ns"
}
puts [format "sdc check: PASS, %s, each within %.3f ns of the flow's (largest difference %.6f ns)" \
  $summary $tolerance $largest]
