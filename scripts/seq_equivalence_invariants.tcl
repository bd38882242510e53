source [file join [file dirname [info script]] seq_equivalence_prepare.tcl]

prepare_release [split $::env(SEQ_REVISED_FILES)] 1
yosys chformal -lower

# the invariants are the only outputs
yosys delete -output o:*
yosys tee -o $out_dir/invariants.txt select -list t:\$assert
yosys setundef -anyseq
yosys opt -fast -keepdc
yosys techmap
yosys opt -fast -keepdc
yosys dffunmap
yosys aigmap
yosys setundef -anyseq
yosys opt_clean
yosys stat
yosys write_aiger -zinit -ywmap $out_dir/invariants.ywmap $out_dir/invariants.aig
