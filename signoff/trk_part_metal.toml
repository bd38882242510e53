include = "signoff/trk_part.limits.toml"
design = "designs/trk_part_metal.json"

[vars]
build = "build"

[files]
synth = "$build/metal/synth/trk_part/trk_part.v"
def = "$build/trk_part_metal/final/trk_part.def"
gds = "$build/trk_part_metal/final/trk_part.gds"

# The flow, the timing views and flat timing use the kit's released standard-cell
# Liberty, whose delays are up to 0.3 ns longer on a partition path than those of
# the flow platform's older copy. Sign-off times with the same files.
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[mode]]
name = "func"
sdc = ["constraints/trk_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_part.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# partition ports are registered on both sides, so each side keeps 40% of the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's resets arrive synchronized from the top, whose synchronizers take the bypass; the port keeps one test interface on every level"

# release 1.4 is a metal-only fix on release 1.3's routed layout
[frozen]
start = "$build/trk_part_spare/final/trk_part.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1"]
reason = "the fix connects spare cells of release 1.3 in the metal and via layers alone; every cell, fill included, keeps its master and place, and the layers named keep their shapes"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The fix wires six spares and touches 12 nets (the specification, section
# Release 1.4 metal revision); nets allow three times that for neighbours.
[[goal]]
figure = "nets_rerouted"
max = 36
