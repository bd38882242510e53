set macro_model $::env(SEQ_MACRO_MODEL)
set gate_model $::env(SEQ_GATE_MODEL)
set env_file $::env(SEQ_ENV)
set invariant_files [split $::env(SEQ_INVARIANTS)]
set reset_cycles $::env(SEQ_RESET_CYCLES)
set out_dir $::env(SEQ_OUT)

# one release's partition in the cycle model, left in the current design
proc prepare_release {files with_invariants} {
  global macro_model gate_model env_file invariant_files reset_cycles
  set sources [list {*}$files $gate_model $env_file]
  if {$with_invariants} {
    lappend sources {*}$invariant_files
  }
  yosys read_verilog -lib -DFUNCTIONAL $macro_model
  yosys read_slang --top trk_part_seq_env -G RESET_CYCLES=$reset_cycles {*}$sources
  yosys hierarchy -top trk_part_seq_env
  yosys proc
  yosys opt_expr -mux_undef a:src=*sg13g2_slgcp_1.v*
  yosys flatten

  # The design's own assertions are clocked and partly restated by the
  # invariants, so only the invariants stay.
  set others [list t:\$check]
  foreach file $invariant_files {
    lappend others a:src=*[file tail $file]:* %d
  }
  yosys chformal -remove {*}$others
  yosys opt_clean

  # gated clocks to clock enables
  for {set pass 0} {$pass < 4} {incr pass} {
    yosys formalff -declockgate
    yosys opt_clean -purge
  }
  yosys select -assert-none t:\$dlatch t:\$_DLATCH_*
  yosys select -assert-none t:*dff* %ci1:+\[CLK\] w:clk %d w:* %i

  # SRAM banks cut at their pins
  yosys memory_map
  yosys expose -evert t:RM_IHPSG13_1P_512x64_c2_bm_bist
  yosys select -assert-none t:RM_IHPSG13_1P_512x64_c2_bm_bist

  yosys async2sync
  yosys setundef -undriven -anyseq
  yosys dffunmap
  yosys opt_clean
  yosys select -assert-none t:*dff* t:\$dff %d

  # async2sync leaves the register of a reset flop on an unnamed net, so each
  # gets the name of its flop, which both releases share
  name_register_nets
}

# each register net renamed NAME.reg after its flop ($driver$NAME)
proc name_register_nets {} {
  global out_dir
  yosys tee -q -o $out_dir/registers.txt dump t:\$dff
  set handle [open $out_dir/registers.txt]
  set cell ""
  yosys cd trk_part_seq_env
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*cell \$dff (\S+)$} $line -> cell]} {
      continue
    }
    if {$cell ne "" && [regexp {^\s*connect \\Q (\$\S+)$} $line -> net]} {
      if {![regexp {^\$driver\$(.+)$} $cell -> register]} {
        error "no register name in $cell"
      }
      yosys rename $net $register.reg
    }
    if {[regexp {^\s*end$} $line]} {
      set cell ""
    }
  }
  yosys cd
  close $handle
}
