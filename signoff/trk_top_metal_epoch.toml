include = ["signoff/trk_top.limits.toml", "signoff/epoch/$window.toml", "$part_power"]
design = "designs/trk_top_metal_epoch.json"

[vars]
build = "build"
part_power = "$build/power/1.4/trk_part_epochs.toml"
window = "epochs"

[files]
synth = "$build/metal/synth/trk_top/trk_top.v"
def = "$build/trk_top_metal/final/trk_top.def"
gds = "$build/trk_top_metal/final/trk_top.gds"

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
sdc = ["constraints/trk_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "trk_part"
lef = "$build/trk_part_metal/final/trk_part.lef"
gds = "$build/trk_part_metal/final/trk_part.gds"
lib = { slow = "$build/trk_part_metal/final/trk_part_slow.lib", typical = "$build/trk_part_metal/final/trk_part_typ.lib", fast = "$build/trk_part_metal/final/trk_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# ports that the locked budgets leave out: clocks, resets, test mode and scan in func
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 1.7]
output_ns = [0.0, 1.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

# clock-domain crossings of the APB bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_target.acknowledge", "u_apb_target.busy"]
reason = "four-phase level handshake between pclk and clk, each level through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.access_write", "u_apb_bridge.access_addr", "u_apb_bridge.access_wdata"]
to = ["u_apb_target.reg_write", "u_apb_target.reg_addr", "u_apb_target.reg_wdata"]
reason = "held in pclk from the request's rise until the acknowledge is seen; taken in clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_target.response_error", "u_apb_target.response_rdata"]
to = ["u_apb_bridge.apb_pslverr", "u_apb_bridge.apb_prdata"]
reason = "held in clk while the acknowledge is high; taken in pclk on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_pclk_reset_sync.stage1", "u_pclk_reset_sync.stage2"]
reason = "APB reset, asserted asynchronously and released through two pclk flops"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_apb_bridge.u_clk_reset_capture.stage1", "u_apb_bridge.u_clk_reset_capture.stage2", "u_clk_reset_sync.stage1", "u_clk_reset_sync.stage2"]
reason = "clk reset, released through two clk flops, and its state captured into pclk through two pclk flops"

# measurement of sign-off's power check alone, on the epoch run in the window
# that signoff/epoch/WINDOW.toml gives
[power]
workload = "test=epoch"
