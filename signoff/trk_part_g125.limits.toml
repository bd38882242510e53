# Tracking partition (trk_part), 125 MHz speed grade: limits from the specification.
# The same partition function and outline as the 115 MHz part, closed at a faster clock.
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                  # twice the planned 17,000 cells of the partition

[limits]
ir_drop_pct = 1.5              # the partition's share of the 3% static drop per rail

[routing]
top_layer = "Metal5"           # partition signals on Metal2 to Metal5
top_supply_layer = "TopMetal1" # partition grid on Metal5 and TopMetal1

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0                # 125 MHz at slow_1p08V_125C
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

# the speed grade keeps the 115 MHz part's outline, so that the top keeps its die
[[goal]]
figure = "die_area_um2"
max = 1743500
