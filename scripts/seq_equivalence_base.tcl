source [file join [file dirname [info script]] seq_equivalence_prepare.tcl]

# A register without a defined initial value starts from input init.NAME,
# which the two releases share by name.
set init_map [file join $out_dir shared_init_map.v]
set handle [open $init_map w]
puts $handle {(* techmap_celltype = "$anyinit" *)
module shared_init_map (D, Q);
  parameter WIDTH = 1;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;
  wire [WIDTH-1:0] \_TECHMAP_REPLACE_.init ;
  wire [WIDTH-1:0] state;
  wire first;
  \$initstate first_cycle (.Y(first));
  \$ff #(.WIDTH(WIDTH)) state_reg (.D(D), .Q(state));
  assign Q = first ? \_TECHMAP_REPLACE_.init : state;
endmodule}
close $handle

proc prepare_base {name files} {
  global init_map out_dir
  prepare_release $files 0
  yosys formalff -clk2ff -ff2anyinit
  yosys techmap -map $init_map t:\$anyinit
  yosys tee -q -o $out_dir/$name.init select -list w:*._TECHMAP_REPLACE_.init
  set handle [open $out_dir/$name.init]
  set init_wires [split [string trim [read $handle]] "\n"]
  close $handle
  yosys cd trk_part_seq_env
  foreach wire $init_wires {
    set wire [string range $wire [string length trk_part_seq_env/] end]
    if {![regexp {^\$driver\$(.*)\._TECHMAP_REPLACE_\.init$} $wire -> register]} {
      error "no register name in $wire"
    }
    yosys rename $wire init.$register
  }
  yosys cd
  yosys expose -input w:init.*
  yosys opt_clean
  yosys rename trk_part_seq_env $name
  yosys design -stash $name
}

# input names and widths of a stashed copy
proc input_list {name} {
  global out_dir
  yosys design -load $name
  yosys tee -q -o $out_dir/$name.inputs dump w:* i:* %i
  set inputs [dict create]
  set handle [open $out_dir/$name.inputs]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*wire (?:width (\d+) )?.*input \d+ \\(\S+)$} $line -> width port]} {
      if {$width eq ""} {
        set width 1
      }
      dict set inputs $port $width
    }
  }
  close $handle
  return $inputs
}

prepare_base reference [split $::env(SEQ_REFERENCE_FILES)]
prepare_base revised [split $::env(SEQ_REVISED_FILES)]
set reference_inputs [input_list reference]
set revised_inputs [input_list revised]

yosys design -reset
yosys design -copy-from reference -as reference reference
yosys design -copy-from revised -as revised revised

# a register of one release alone starts from an input of its own
foreach {this other this_inputs other_inputs} [list revised reference $revised_inputs $reference_inputs \
                                                    reference revised $reference_inputs $revised_inputs] {
  dict for {port width} $this_inputs {
    if {[dict exists $other_inputs $port]} {
      continue
    }
    if {![string match init.* $port]} {
      error "input $port of the $this copy has no partner"
    }
    yosys add -input $port $width $other
  }
}

yosys miter -equiv -flatten reference revised miter
yosys hierarchy -top miter
yosys setundef -anyseq
yosys setundef -zero -init
yosys opt -fast -keepdc
yosys techmap
yosys opt -fast -keepdc
yosys formalff -anyinit2ff -fine
yosys dffunmap
yosys aigmap
yosys opt_clean
yosys select -assert-none t:\$anyinit t:\$_ANYINIT_
yosys stat
yosys write_aiger -zinit $out_dir/base_miter.aig
