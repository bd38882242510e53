set memory_master RM_IHPSG13_1P_512x64_c2_bm_bist
set withdrawn_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set expected {trk_part 2 trk_top 4}
set partitions_in_top 4
set expected_total 12

if {[llength $argv] == 0} {
  puts stderr "usage: tclsh mem_inventory.tcl NETLIST..."
  exit 2
}

# instances of SRAMs and partitions in each module of a netlist
proc read_netlist {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set modules {}
  set module ""
  foreach line [split $text \n] {
    if {[regexp {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} $line -> name]} {
      set module $name
      dict set modules $module {}
      continue
    }
    if {[regexp {^\s*endmodule} $line]} {
      set module ""
      continue
    }
    if {$module ne "" && [regexp {^\s*(RM_[A-Za-z0-9_]+|trk_part)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} \
        $line -> master instance]} {
      dict lappend modules $module [list $master $instance]
    }
  }
  return $modules
}

set failures 0
set found {}
foreach path $argv {
  set modules [read_netlist $path]
  set level ""
  foreach name [dict keys $expected] {
    if {[dict exists $modules $name] && [llength [dict get $modules $name]] > 0} {
      set level $name
    }
  }
  if {$level eq ""} {
    puts "FAIL $path: neither trk_part nor trk_top holds a memory or a partition"
    incr failures
    continue
  }
  set memories 0
  set partitions 0
  foreach entry [dict get $modules $level] {
    lassign $entry master instance
    if {$master eq "trk_part"} {
      incr partitions
    } elseif {$master eq $memory_master} {
      incr memories
      puts [format "%-8s %-34s %s" $level $master $instance]
    } elseif {$master eq $withdrawn_master} {
      puts "FAIL $path: $instance is the withdrawn $master"
      incr failures
    } else {
      puts "FAIL $path: $instance is an unplanned memory $master"
      incr failures
    }
  }
  if {$memories != [dict get $expected $level]} {
    puts "FAIL $path: $level holds $memories of $memory_master, the plan has [dict get $expected $level]"
    incr failures
  }
  if {$level eq "trk_top" && $partitions != $partitions_in_top} {
    puts "FAIL $path: trk_top holds $partitions partitions, the plan has $partitions_in_top"
    incr failures
  }
  dict set found $level [list $memories $partitions]
}

# whole array
if {[dict exists $found trk_part] && [dict exists $found trk_top]} {
  lassign [dict get $found trk_top] top_memories partitions
  set total [expr {$top_memories + $partitions * [lindex [dict get $found trk_part] 0]}]
  puts "total: $top_memories in trk_top and $partitions x [lindex [dict get $found trk_part] 0] in the partitions, $total of $memory_master"
  if {$total != $expected_total} {
    puts "FAIL the array holds $total of $memory_master, the plan has $expected_total"
    incr failures
  }
} else {
  puts "total: not judged, since only [dict keys $found] was given"
}

if {$failures > 0} {
  puts "memory inventory FAIL ($failures)"
  exit 1
}
puts "memory inventory PASS"
