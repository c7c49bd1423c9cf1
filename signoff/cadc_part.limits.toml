# Column ADC partition: limits from the specification
kind = "block"
kit = "sky130hd"
cells = 44000

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[[timing.clock]]
name = "clk_ph*"
modes = ["func"]
period_ns = 8.3333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_scan*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Outline at 58% partition utilization: 1,132 um wide and 375.36 um tall
[[goal]]
figure = "die_area_um2"
max = 425000
