source [file join [file dirname [info script]] seq_equivalence_prepare.tcl]

# ports of a stashed copy as a dict of name -> {direction width}
proc port_list {name} {
  yosys design -load $name
  return [port_list_current]
}

proc port_list_current {} {
  global out_dir
  yosys tee -q -o $out_dir/ports.txt dump w:* i:* o:* %u %i
  set ports [dict create]
  set handle [open $out_dir/ports.txt]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*wire (?:width (\d+) )?.*(input|output) \d+ \\(\S+)$} $line -> width direction port]} {
      if {$width eq ""} {
        set width 1
      }
      dict set ports $port [list $direction $width]
    }
  }
  close $handle
  return $ports
}

# a selection pattern for exactly one wire whose name may hold brackets
proc wire_pattern {module wire} {
  set pattern $module/w:[string map {[ ? ] ?} $wire]
  yosys select -assert-count 1 $pattern
  return $pattern
}

# one release as a step function, every register cut into its current value
# (input NAME.q) and its next value (output NAME.d)
proc prepare_step {name files with_invariants} {
  prepare_release $files $with_invariants
  if {$with_invariants} {
    yosys chformal -lower
    yosys chformal -assert2assume
  }
  yosys setundef -anyseq

  # expose skips a register that drives a port, so every output port gets a
  # net of its own in front of it
  yosys cd trk_part_seq_env
  dict for {port info} [port_list_current] {
    lassign $info direction width
    if {$direction eq "output"} {
      yosys rename $port $port.net
      yosys delete -output w:$port.net
      yosys add -output $port $width
      yosys connect -set $port $port.net
    }
  }
  yosys cd

  yosys expose -evert-dff t:\$dff
  yosys opt_clean
  yosys select -assert-none t:*dff* t:\$ff
  yosys rename trk_part_seq_env $name
  yosys design -stash $name
}

prepare_step reference [split $::env(SEQ_REFERENCE_FILES)] 0
prepare_step revised [split $::env(SEQ_REVISED_FILES)] 1

set reference_ports [port_list reference]
set revised_ports [port_list revised]

yosys design -reset
yosys design -copy-from reference -as reference reference
yosys design -copy-from revised -as revised revised

# registers of one release alone
# Their current value is a free input of both copies and their next value is
# not compared. The driver checks the list against the expected one.
set unpaired [open $out_dir/unpaired.txt w]
foreach {this other this_ports other_ports} [list revised reference $revised_ports $reference_ports \
                                                  reference revised $reference_ports $revised_ports] {
  dict for {port info} $this_ports {
    lassign $info direction width
    if {[dict exists $other_ports $port]} {
      if {[lindex [dict get $other_ports $port] 0] ne $direction} {
        error "port $port has opposite directions in the two copies"
      }
      continue
    }
    if {$direction eq "input" && [string match *.q $port]} {
      puts $unpaired "$this [string range $port 0 end-2] $width"
      yosys add -input $port $width $other
    } elseif {$direction eq "output" && [regexp {\.[dc]$} $port]} {
      yosys delete -output [wire_pattern $this $port]
    } else {
      error "port $port of the $this copy has no partner"
    }
  }
}
close $unpaired

# step miter
# Shared inputs and current values let identical logic merge, so what stays
# is the logic that the releases do not share.
yosys miter -equiv -flatten -make_assert reference revised miter
yosys hierarchy -top miter
yosys opt -fast -keepdc
yosys opt_merge -share_all
yosys opt -fast -keepdc
yosys stat
yosys write_rtlil $out_dir/step_miter.il
yosys tee -o $out_dir/step_proof.log sat -prove-asserts -set-assumes -show-inputs -show-outputs \
  -timeout $::env(SEQ_STEP_TIMEOUT) -dump_vcd $out_dir/step_counterexample.vcd

# The invariants must leave room for a closed gate out of reset, or the
# proof above would hold for no state that matters.
yosys tee -o $out_dir/step_closed_gate.log sat -set-assumes -set gate.u_part.part_active 0 -set gate.part_rst_n 1 \
  -timeout $::env(SEQ_STEP_TIMEOUT)
