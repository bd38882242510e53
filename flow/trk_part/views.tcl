source [file join $::env(FLOW_DIR) common stage.tcl]
source [file join $::env(FLOW_DIR) common corners.tcl]

set view_dir $::env(VIEW_DIR)

# abstract
# Every layer that the partition uses is closed over its whole area, so the
# top routes round it and reaches only the pins.
if {$::env(VIEW_KIND) eq "abstract"} {
  read_db $::env(STAGE_INPUT)
  write_abstract_lef -bloat_occupied_layers $view_dir/trk_part.lef.part
  file rename -force $view_dir/trk_part.lef.part $view_dir/trk_part.lef
} else {
  # One corner a session, with that corner's parasitics. With several corners
  # loaded, every view would carry the slow corner's clock-to-output, which
  # hides hold misses at the top.
  set corner $::env(VIEW_CORNER)
  read_corner_libraries [list $corner]
  read_db $::env(STAGE_INPUT)

  # The views carry no port drivers, since the top's own cells drive the
  # partition's inputs.
  set ::clock_tree_built 1
  set ::timing_view 1
  read_constraints $::env(SDC_FILE)
  source [file join $::env(PLATFORM_DIR) setRC.tcl]
  read_spef $::env(VIEW_SPEF)

  write_timing_model -library_name trk_part_$corner $view_dir/trk_part_$corner.lib.part
  file rename -force $view_dir/trk_part_$corner.lib.part $view_dir/trk_part_$corner.lib
}
