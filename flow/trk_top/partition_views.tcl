source [file join $::env(FLOW_DIR) common stage.tcl]

# Views of the placed partition serve the top until those of the routed
# partition exist. They are written without port drivers, since the top's
# cells drive the partition's inputs.
read_libraries
read_db $::env(STAGE_INPUT)
set ::timing_view 1
read_constraints $::env(SDC_FILE)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
estimate_parasitics -placement

set base $::env(STAGE_OUTPUT)
write_abstract_lef -bloat_occupied_layers $base.lef
write_timing_model -library_name trk_part_slow ${base}_slow.lib
