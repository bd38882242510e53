proc fail {text} {
  puts "idle proof: FAIL, $text"
  exit 1
}

foreach name {DESIGN_FILE ENV_FILE GATE_MODEL MEMORY_MODEL RESET_CYCLES TIME_LIMIT OUT_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# the assertions that keep the idle gate safe, by message
set expected_messages {
  "idle gate open with no work"
  "filter still active after it settled"
  "operation or product in flight while the filter is idle"
  "port request while the filter is idle"
}
set property_files {trk_part.sv trk_filter.sv}

# design files, from another folder where RTL_DIR is given
package require json
set handle [open $::env(DESIGN_FILE)]
set design [json::json2dict [read $handle]]
close $handle
set rtl_files {}
foreach path [dict get $design files] {
  if {[info exists ::env(RTL_DIR)] && $::env(RTL_DIR) ne ""} {
    set path [file join $::env(RTL_DIR) [file tail $path]]
  }
  if {![file readable $path]} {
    fail "no file $path"
  }
  lappend rtl_files $path
}

# elaboration
yosys read_verilog -lib -DFUNCTIONAL $::env(MEMORY_MODEL)
yosys read_slang --threads 1 --top trk_part_idle_env -G RESET_CYCLES=$::env(RESET_CYCLES) \
  {*}$rtl_files $::env(GATE_MODEL) $::env(ENV_FILE)
yosys hierarchy -check -top trk_part_idle_env
yosys proc
yosys flatten
yosys opt_clean

# Each assertion is found by its source span, since the frontend keeps no
# message text, and the message is read from the source at that span.
proc message_at {source} {
  if {![regexp {^(.*):(\d+)\.\d+-(\d+)\.\d+$} [lindex [split $source |] 0] -> path first last]} {
    return ""
  }
  set handle [open $path]
  set lines [lrange [split [read $handle] "\n"] [expr {$first - 1}] [expr {$last - 1}]]
  close $handle
  if {![regexp {\$error\("([^"]*)"\)} [join $lines " "] -> message]} {
    return ""
  }
  return $message
}

yosys tee -q -o $out_dir/checks.txt select -list t:\$check
set handle [open $out_dir/checks.txt]
set checks [split [string trim [read $handle]] "\n"]
close $handle
set kept {}
set messages {}
foreach check $checks {
  set cell [lindex [split $check /] end]
  yosys tee -q -o $out_dir/check_cell.txt dump $check
  set handle [open $out_dir/check_cell.txt]
  set dump [read $handle]
  close $handle
  if {![regexp {attribute \\src "([^"]*)"} $dump -> source]} {
    fail "assertion $cell has no source"
  }
  set path [lindex [split [lindex [split $source |] 0] :] 0]
  if {[file tail $path] ni $property_files} {
    yosys chformal -remove $check
    continue
  }
  set message [message_at $source]
  if {$message eq ""} {
    fail "no message for the assertion at $source"
  }
  if {![regexp {connect \\TRG \\clk\s} $dump]} {
    fail "assertion '$message' is not sampled on clk"
  }
  lappend kept $check
  lappend messages $message
  puts "property: $message ($source)"
}
if {[lsort $messages] ne [lsort $expected_messages]} {
  fail "found [llength $messages] idle assertions ([join $messages {, }]), expected [llength $expected_messages]"
}

# An immediate assertion under posedge clk reads the values of the cycle that
# the edge ends, so it is checked on that cycle's own values, in every cycle.
# chformal -early drops the trigger. It would also move an assertion whose A
# and EN both come from initialized flops a cycle earlier, which none here do.
foreach check $kept message $messages {
  yosys select -assert-none $check %ci1:+\$check\[A,EN\] w:* %i %ci1 t:\$dff t:\$adff %u t:\$ff %u %i
  yosys cd trk_part_idle_env
  yosys rename [lindex [split $check /] end] property_[lsearch -exact $expected_messages $message]
  yosys cd ..
}
yosys chformal -early t:\$check
yosys select -assert-count [llength $expected_messages] t:\$check r:TRG_ENABLE=0 %i

# clock gates
# Nested gates need one pass per level. Each gated flop then samples on clk
# with the gate's enable as its clock enable.
yosys opt_expr -mux_undef a:src=*sg13g2_slgcp_1.v*
for {set pass 0} {$pass < 4} {incr pass} {
  yosys formalff -declockgate
  yosys opt_clean -purge
}
yosys select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr %u
yosys select -assert-none t:*dff* %ci1:+\[CLK\] w:clk %d w:* %i

# memory banks
# The banks' read data become free inputs, so the proof holds for any content.
yosys select -assert-count 2 t:RM_IHPSG13_1P_512x64_c2_bm_bist
yosys expose -evert t:RM_IHPSG13_1P_512x64_c2_bm_bist
yosys delete -output o:*

# cycle model
yosys async2sync
yosys formalff -clk2ff -ff2anyinit
yosys chformal -lower
yosys setundef -undriven -anyseq
yosys setundef -anyseq
yosys opt -fast -keepdc
yosys memory_map
yosys opt -fast -keepdc
yosys techmap
yosys opt -fast -keepdc
yosys formalff -anyinit2ff -fine
yosys dffunmap
yosys aigmap
yosys opt_clean
yosys select -assert-count [llength $expected_messages] t:\$assert
yosys select -assert-none t:\$assume t:\$check t:\$cover t:\$live t:\$fair t:\$anyinit %u %u %u %u %u
yosys stat
yosys write_aiger -zinit -map $out_dir/model.aim -ywmap $out_dir/model.ywmap $out_dir/model.aig

# the order of the bad-state outputs
set handle [open $out_dir/model.ywmap]
set map [read $handle]
close $handle
if {![regexp {"asserts":\s*\[(.*?)\]\s*,\s*"assumes"} $map -> asserts]} {
  fail "no assertion list in model.ywmap"
}
set outputs [regexp -all -inline {property_\d+} $asserts]
if {[llength $outputs] != [llength $expected_messages]} {
  fail "the model has [llength $outputs] bad-state outputs, expected [llength $expected_messages]"
}

# proof
# pdr solves each output on its own and goes on after a counterexample, so
# every property ends proved, disproved or undecided.
set time_limit $::env(TIME_LIMIT)
file delete {*}[glob -nocomplain $out_dir/cex_*.aiw]
set start [clock seconds]
if {[catch {
  exec yosys-abc -c "read_aiger $out_dir/model.aig; print_stats; pdr -a -T $time_limit -X $out_dir/cex_; print_status" \
    > $out_dir/pdr.log 2>@1
} message]} {
  fail "pdr did not run: $message"
}
set seconds [expr {[clock seconds] - $start}]
set handle [open $out_dir/pdr.log]
set report [read $handle]
close $handle
if {![regexp {Properties:\s+All = (\d+)\. Proved = (\d+)\. Disproved = (\d+)\. Undecided = (\d+)\.} $report \
    -> total proved disproved undecided]} {
  fail "no result in pdr.log after $seconds s"
}
if {$total != [llength $outputs]} {
  fail "pdr saw $total properties, expected [llength $outputs]"
}

# The failing cycle is taken from the trace, one line of inputs per cycle
# from cycle 0, because pdr's own frame count can be one short.
set failures {}
foreach output [regexp -all -inline {Output \d+ was asserted} $report] {
  set output [lindex $output 1]
  set name [lindex $outputs $output]
  set message [lindex $expected_messages [string range $name [string length property_] end]]
  set trace $out_dir/cex_$output.aiw
  if {![file readable $trace]} {
    fail "no trace $trace for '$message'"
  }
  set handle [open $trace]
  set frames [lrange [split [string trim [read $handle]] "\n"] 3 end-1]
  close $handle
  lappend failures "'$message' in cycle [expr {[llength $frames] - 1}]"
}
if {$disproved > 0} {
  if {[llength $failures] != $disproved} {
    fail "$disproved properties disproved, but pdr.log names no counterexample for each"
  }
  fail "counterexample, [join $failures {, }] ($proved of $total proved, $seconds s)"
}
if {$undecided > 0 || $proved != [llength $expected_messages]} {
  fail "$undecided of $total properties undecided within $time_limit s"
}
puts "idle proof: PASS, $proved properties proved in $seconds s ([join $expected_messages {, }])"
