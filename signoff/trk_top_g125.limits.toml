# Carrier tracking array top level (trk_top), 125 MHz speed grade: limits from the specification.
# Its four trk_part instances are the 125 MHz partition, with limits of their own.
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                  # twice the planned 12,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5              # the top's share of the 3% static drop per rail

[routing]
top_layer = "TopMetal1"        # top signals on Metal2 to TopMetal1
top_supply_layer = "TopMetal2" # top grid on TopMetal1 and TopMetal2

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0                # 125 MHz at slow_1p08V_125C
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0               # APB clock, asynchronous to clk, unchanged
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz on clk and pclk
uncertainty_ns = [0.05, 0.25]

# port budgets in functional mode: the 115 MHz part's shares of the clk period
# (3.1 and 4.2 of 8.695 ns), since the neighbours close at 125 MHz too
[[timing.port]]
name = "corr_*"
modes = ["func"]
input_ns = [0.0, 2.85]         # the correlator bank abuts the block
output_ns = [0.0, 2.85]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 2.85]
output_ns = [0.0, 2.85]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 3.85]         # the fabric port is farther away
output_ns = [0.0, 3.85]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "meas_strobe"
modes = ["func"]
input_ns = [0.0, 3.85]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]          # against pclk, unchanged
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

# port budgets in scan shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]          # a fifth of the 40 ns shift period
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

# throughput and latency from the sustained workload, in cycles as for the 115 MHz part
[[goal]]
figure = "bench_burst_cycles"            # all 512 correlations in, last command out
max = 4300

[[goal]]
figure = "bench_latency_cycles"          # partition entry to command out, no contention
max = 96

[[goal]]
figure = "bench_update_interval_cycles"  # cycles between updates of one partition
max = 32

# the speed grade keeps the 115 MHz part's die (release 1.1's outline, 9.457 mm2)
[[goal]]
figure = "die_area_um2"
max = 9457200
