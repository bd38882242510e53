source [file join $::env(FLOW_DIR) common stage.tcl]
source [file join $::env(FLOW_DIR) trk_part settings.tcl]

open_stage

# supply nets
# The memories bring their own pin names, and the array supply joins VDD.
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# core grid
# Rails on Metal1 join the TopMetal1 straps, which are also the partition's
# supply pins for the top's grid to land on.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# memory grid
# The banks' supply pins run upright on Metal4, so Metal5 straps cross them
# and carry the supply up to TopMetal1.
define_pdn_grid -name memory -macro -cells $memory_master -voltage_domains CORE \
  -halo [list $memory_halo $memory_halo $memory_halo $memory_halo]
add_pdn_stripe -grid memory -layer $memory_strap_layer -width $memory_strap_width \
  -pitch $memory_strap_pitch -offset $memory_strap_offset
add_pdn_connect -grid memory -layers [list Metal4 $memory_strap_layer]
add_pdn_connect -grid memory -layers [list $memory_strap_layer $strap_layer]

pdngen

save_stage
