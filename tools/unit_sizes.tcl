# Every module stays a group of cells, but logic is still optimized across
# the borders, so the gates are those of the flat netlist but for some
# buffers. The flat copy names each gate after the path of its group.
set_keep_hierarchy -all -across
source [file join [file dirname [info script]] synth.tcl]

write_netlist -flat -paths $out_dir/$top.paths.v
