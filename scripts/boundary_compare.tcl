# view against flat slack of the boundary paths, within a tolerance
proc fail {text} {
  puts "boundary timing: FAIL, $text"
  exit 1
}

lassign $argv table tolerance label
if {![file readable $table]} {
  fail "cannot read $table"
}
if {![string is double -strict $tolerance]} {
  fail "the tolerance '$tolerance' is not a number"
}
set stream [open $table]
set lines [split [string trim [read $stream]] "\n"]
close $stream
if {![llength $lines]} {
  fail "$table holds no path"
}

puts [format "%8s %8s %7s  %-28s %s" view flat differ "boundary pin" "register"]
set worst 0.0
set misses 0
foreach line $lines {
  set fields [split $line "\t"]
  if {[llength $fields] != 5} {
    fail "cannot parse '$line' in $table"
  }
  lassign $fields view flat pin direction other
  if {![string is double -strict $view] || ![string is double -strict $flat]} {
    fail "cannot parse '$line' in $table"
  }
  set difference [expr {$flat - $view}]
  puts [format "%8.3f %8.3f %+7.3f  %-28s %s" $view $flat $difference $pin $other]
  if {abs($difference) > abs($worst)} {
    set worst $difference
  }
  if {abs($difference) > $tolerance} {
    incr misses
  }
}
set summary [format "%s: %d paths, largest difference %+.3f ns (flat minus view), tolerance %.3f ns" \
  $label [llength $lines] $worst $tolerance]
if {$misses} {
  fail "$summary, $misses paths outside it"
}
puts "boundary timing: PASS, $summary"
