# routed layout
# Sign-off extracts with OpenROAD's own engine from the routed DEF. This stage
# does the same, so that the timing views and the delivered SPEF carry the
# parasitics that sign-off times.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# nominal extraction
set base $::env(STAGE_OUTPUT)
define_process_corner -ext_model_index 0 nominal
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
