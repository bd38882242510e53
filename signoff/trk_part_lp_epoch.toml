include = ["signoff/trk_part.limits.toml", "signoff/epoch/$window.toml"]
design = "designs/trk_part_lp_epoch.json"

[vars]
build = "build"
window = "epochs"

[files]
synth = "$build/lp/synth/trk_part/trk_part.v"
def = "$build/trk_part_lp/final/trk_part.def"
gds = "$build/trk_part_lp/final/trk_part.gds"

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# measurement of sign-off's power check alone, on the epoch run in the window
# that signoff/epoch/WINDOW.toml gives
[power]
workload = "test=epoch"
