# operation-code decode
# Release 1.2's rewrite of the operation code lengthened the decode paths
# into the read data register. On them single-drive gates (a nand3_1 and an
# inv_1) drive long wires to the read multiplexer, with slews over 1 ns. A
# stronger buffer after each such gate carries the wire.
set setup_target 0.80
set weak_driver {^sg13g2_[a-z0-9]+_1$}
set long_wire_um 60.0
set wire_buffer_cell sg13g2_buf_4

report_checks -path_delay max -corner slow -group_path_count 3 -digits 3 \
  -format full_clock_expanded -fields {slew capacitance fanout} > $report_dir/margin_setup_before.txt
proc net_span {net} {
  set x_min ""
  foreach term [$net getITerms] {
    set box [[$term getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x_min eq ""} {
      lassign [list $x $x $y $y] x_min x_max y_min y_max
    }
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  return [microns [expr {$x_max - $x_min + $y_max - $y_min}]]
}
set buffered {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -slack_max $setup_target] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] == 1 || [get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {![regexp $weak_driver [get_property $cell ref_name]]} continue
    set name [get_full_name [get_nets -of_objects $pin]]
    set net [$block findNet $name]
    if {[dict exists $buffered $name] || [$net getSigType] eq "CLOCK"} continue
    set span [net_span $net]
    if {$span < $long_wire_um} continue
    dict set buffered $name [list [get_full_name $cell] [get_property $cell ref_name] $span]
  }
}
foreach name [dict keys $buffered] {
  insert_buffer -buffer_cell $wire_buffer_cell -net $name -buffer_name wire_buffer -net_name wire_buffer_net
}
set listing [open $report_dir/margin_nets.txt w]
dict for {name driver} $buffered {
  puts $listing [format "%s %s %s %.0f" $name {*}$driver]
}
close $listing
puts "decode paths: [dict size $buffered] long wires get a buffer"
