# timing of the paths across the partition boundary, once with the partition's
# timing view and once flat, at one corner
proc fail {text} {
  puts "boundary timing: FAIL, $text"
  exit 1
}

foreach name {VIEW CORNER SDC_FILE TOP_NETLIST LIBS TECH_LEFS TOP_SPEF PATH_COUNT TABLE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set view $::env(VIEW)
set corner $::env(CORNER)
if {$view ni {partition flat}} {
  fail "VIEW is '$view', not partition or flat"
}
if {$corner ni {slow fast}} {
  fail "CORNER is '$corner', not slow or fast"
}
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set needed [expr {$view eq "partition" ? {PART_LIB PART_LEF} : {PART_NETLIST PART_SPEF PATHS}}]
foreach name $needed {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set inputs [list $::env(SDC_FILE) $::env(TOP_NETLIST) $::env(TOP_SPEF) {*}$::env(LIBS) {*}$::env(TECH_LEFS)]
foreach name $needed {
  lappend inputs $::env($name)
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# design
foreach lef $::env(TECH_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {$view eq "partition"} {
  read_lef $::env(PART_LEF)
  read_liberty $::env(PART_LIB)
} else {
  read_verilog $::env(PART_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design -hier trk_top} message]} {
  fail "the netlists do not link: $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  fail "$::env(SDC_FILE) does not read: $message"
}
# The partition view names the instances. Flat, they are taken from its table.
if {$view eq "partition"} {
  set partitions [lsort [lmap cell [get_cells -filter "ref_name == trk_part" *] {get_full_name $cell}]]
} else {
  set stream [open $::env(PATHS)]
  set partitions [string range [gets $stream] 2 end]
  close $stream
}
if {[llength $partitions] != 4} {
  fail "[llength $partitions] trk_part instances, not 4"
}

# parasitics
# Flat, each boundary net joins the partition's wire to the top's at the port.
if {[catch {read_spef $::env(TOP_SPEF)} message]} {
  fail "the top's parasitics do not read: $message"
}
if {$view eq "flat"} {
  foreach partition $partitions {
    if {[catch {read_spef -path $partition $::env(PART_SPEF)} message]} {
      fail "the parasitics of $partition do not read: $message"
    }
  }
}

proc worst_path {args} {
  if {[catch {find_timing_paths -path_delay $::delay -group_path_count 1 {*}$args} paths]} {
    return ""
  }
  return [lindex $paths 0]
}

# a register pin or a port of the top
proc find_point {name} {
  set found [get_pins -quiet $name]
  if {![llength $found]} {
    set found [get_ports -quiet $name]
  }
  if {![llength $found]} {
    fail "$name names no pin or port"
  }
  return $found
}

if {$view eq "partition"} {
  # the worst paths through distinct boundary pins, the clock aside, as the view times them
  set boundary {}
  foreach partition $partitions {
    foreach pin [get_pins $partition/*] {
      if {[get_property $pin direction] ni {input output}} continue
      if {[get_property $pin lib_pin_name] eq "clk"} continue
      lappend boundary $pin
    }
  }
  set rows {}
  foreach pin $boundary {
    set name [get_full_name $pin]
    if {[get_property $pin direction] eq "output"} {
      set path [worst_path -through $pin]
      if {$path eq ""} continue
      set other [get_full_name [get_property $path endpoint]]
    } else {
      set path [worst_path -to $pin]
      if {$path eq ""} continue
      set other [get_full_name [get_property $path startpoint]]
    }
    # Port budgets count from the mean clock arrival of the level's registers, which moves
    # once the partitions are flat, so only paths between registers are compared.
    if {[llength [get_ports -quiet $other]]} continue
    lappend rows [list [get_property $path slack] $name [get_property $pin direction] $other]
  }
  if {![llength $rows]} {
    fail "no path crosses the boundary"
  }
  set stream [open $::env(TABLE) w]
  puts $stream "# $partitions"
  foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$::env(PATH_COUNT) - 1}]] {
    puts $stream [join $row "\t"]
  }
  close $stream
  puts "boundary timing: PASS, [llength $rows] boundary pins timed with the partition view at $corner"
  exit 0
}

# the same paths flat, between the same register and boundary pin
set stream [open $::env(PATHS)]
gets $stream
set keys [split [string trim [read $stream]] "\n"]
close $stream
set table [open $::env(TABLE) w]
foreach key $keys {
  lassign [split $key "\t"] view_slack pin direction other
  if {$direction eq "output"} {
    set path [worst_path -through [find_point $pin] -to [find_point $other]]
  } else {
    set path [worst_path -from [find_point $other] -through [find_point $pin]]
  }
  if {$path eq ""} {
    close $table
    fail "no flat path through $pin and $other"
  }
  puts $table [join [list $view_slack [get_property $path slack] $pin $direction $other] "\t"]
}
close $table
puts "boundary timing: PASS, [llength $keys] boundary paths timed flat at $corner"
