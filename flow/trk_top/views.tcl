source [file join $::env(FLOW_DIR) common stage.tcl]
source [file join $::env(FLOW_DIR) common corners.tcl]

set view_dir $::env(VIEW_DIR)

# abstract
# Every layer that the top uses is closed over the whole die, so the chip's
# routing reaches only the pins and the supply straps.
if {$::env(VIEW_KIND) eq "abstract"} {
  read_db $::env(STAGE_INPUT)
  write_abstract_lef -bloat_occupied_layers $view_dir/trk_top.lef.part
  file rename -force $view_dir/trk_top.lef.part $view_dir/trk_top.lef
} else {
  # One corner a session, with the partitions' views and the parasitics of
  # that corner.
  set corner $::env(VIEW_CORNER)
  read_corner_libraries [list $corner]
  read_liberty $::env(PART_LIB)
  read_db $::env(STAGE_INPUT)

  set ::clock_tree_built 1
  set ::timing_view 1
  read_constraints $::env(SDC_FILE)
  source [file join $::env(PLATFORM_DIR) setRC.tcl]
  read_spef $::env(VIEW_SPEF)

  # no port drivers
  # A driving cell on a port would be counted into every arc of the view,
  # although the chip's own cells drive the ports.
  set constraints_file $view_dir/trk_top_$corner.sdc.part
  write_sdc $constraints_file
  set file [open $constraints_file]
  set driven [regexp -all -line {^set_driving_cell} [read $file]]
  close $file
  file delete $constraints_file
  if {$driven > 0} {
    error "the constraints set $driven port drivers although ::timing_view is 1"
  }

  write_timing_model -library_name trk_top_$corner $view_dir/trk_top_$corner.lib.part
  file rename -force $view_dir/trk_top_$corner.lib.part $view_dir/trk_top_$corner.lib
}
