read_db $::env(STAGE_INPUT)

# nominal extraction
set base $::env(STAGE_OUTPUT)
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
write_spef $base.spef.part

# corners
# The kit's rules are nominal only. The slow corner takes 1.12 times their
# capacitance and the fast corner 0.88 times, the spread of the kit's other
# rule sets, with resistance left nominal. Every net's total and every ground
# and coupling capacitance is scaled.
proc scale_capacitance {source target factor} {
  set in [open $source]
  set out [open $target.part w]
  set section ""
  while {[gets $in line] >= 0} {
    set keyword [string match {[*]*} $line]
    if {$keyword} {
      regexp {^\*\S+} $line section
    }
    if {$section eq "*D_NET" || ($section eq "*CAP" && !$keyword)} {
      if {[regexp {^(.*\s)(\S+)$} $line -> head value]} {
        set line $head[format %.6g [expr {$value * $factor}]]
      }
    }
    puts $out $line
  }
  close $in
  close $out
  file rename -force $target.part $target
}

scale_capacitance $base.spef.part ${base}_slow.spef 1.12
scale_capacitance $base.spef.part ${base}_fast.spef 0.88
file rename -force $base.spef.part ${base}_typ.spef
