# Release 1.6, release 1.4's function at 115 MHz with the partition's idle clock
# gate, laid out afresh on release 1.1's outline with spare cells placed by the flow.
include = "signoff/trk_part.limits.toml"
design = "designs/trk_part_lp.json"

[vars]
build = "build"

[files]
synth = "$build/lp/synth/trk_part/trk_part.v"
def = "$build/trk_part_lp/final/trk_part.def"
gds = "$build/trk_part_lp/final/trk_part.gds"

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
