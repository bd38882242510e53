# input hold
# The worst hold paths run from the correlation inputs through one input
# buffer to the queue entries, whose gated clock branch arrives about 0.09 ns
# after the port's reference register. A delay cell after each such input
# buffer adds the missing delay where the path starts, away from the shared
# clock branch, and the input budget of 3.5 ns leaves room for it.
set hold_target 0.15
set hold_delay_cell sg13g2_dlygate4sd1_1

# rst_n keeps its direct path. Its removal slack of +0.131 ns is above the
# partition's worst hold after the fix, and a delay cell there made the
# partition's timing view read 0.35 ns less slack than flat timing at the
# top's reset synchronizer, outside the boundary check's 0.1 ns.
set hold_kept_ports {rst_n}

report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 \
  -format full_clock_expanded > $report_dir/margin_hold_before.txt
set delayed {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 400 -slack_max $hold_target] {
  set start [get_property $path startpoint]
  if {[get_property $start is_port] != 1 || [get_property $start direction] ne "input"} continue
  if {[get_full_name $start] in $hold_kept_ports} continue
  set points [get_property $path points]
  set buffer_pin [get_property [lindex $points 1] pin]
  set net [get_nets -of_objects $buffer_pin]
  set name [get_full_name $net]
  if {[dict exists $delayed $name]} continue
  dict set delayed $name [get_property $path slack]
}
foreach name [dict keys $delayed] {
  insert_buffer -buffer_cell $hold_delay_cell -net $name -buffer_name hold_delay -net_name hold_delay_net
}
set listing [open $report_dir/margin_nets.txt w]
dict for {name slack} $delayed {
  puts $listing [format "%s %.3f" $name $slack]
}
close $listing
puts "input hold: [dict size $delayed] input nets get a delay cell"
