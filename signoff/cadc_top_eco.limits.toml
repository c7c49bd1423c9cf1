# Column ADC top level: limits from the specification
kind = "block"
kit = "sky130hd"
cells = 40000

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
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power.macro_mw]
# The specification assumes 3 mW for each SRAM. The kit's typical Liberty
# view gives 2.31 mW on the workload (release 1.8 sign-off), so the rest,
# 0.69 mW, is added to each instance. The PLL's view carries its 4.5 mW.
sky130_sram_1kbyte_1rw1r_32x256_8 = 0.69

[[timing.clock]]
name = "clk_buf"
modes = ["func"]
period_ns = 16.6667
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "clk_ph*"
modes = ["func"]
period_ns = 8.3333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_ref"
modes = ["func"]
period_ns = 33.3333
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "clk_scan*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "ramp_code"
modes = ["func"]
output_pct = [0.0, 35.0]

[[timing.port]]
name = "cmp_*"
modes = ["func"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "st_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[goal]]
figure = "bench_row_cycles_m4"
max = 4800

[[goal]]
figure = "bench_row_cycles_m1"
max = 1344

# Outline at 52% top utilization: 4,608 um wide and at most 1,152 um tall
[[goal]]
figure = "die_area_um2"
max = 5310000
