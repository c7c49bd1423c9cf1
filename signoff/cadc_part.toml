include = "signoff/cadc_part.limits.toml"
design = "designs/cadc_part.json"

# The PLL keeps the four phases in quadrature, and in test the phases are the
# scan clock and its inverse.
related_clocks = [["clk_ph0", "clk_ph1", "clk_ph2", "clk_ph3"], ["clk_scan", "clk_scan_n"]]

[files]
synth = "build/cadc_part/synth.v"
def = "build/cadc_part/final.def"
gds = "build/cadc_part/final.gds"

# The partition is tested inside the top's testbench, which holds the SRAMs
# and the PLL model.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "pll_4ph"
lef = "views/pll/pll_4ph.lef"
lib = { ss_100C_1v60 = "views/pll/pll_4ph_ss_100C_1v60.lib", tt_025C_1v80 = "views/pll/pll_4ph_tt_025C_1v80.lib", ff_n40C_1v95 = "views/pll/pll_4ph_ff_n40C_1v95.lib" }
model = ["views/pll/pll_4ph.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cadc_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cadc_part.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cadc_part.sdc"]

# Port budgets
[[timing.port]]
name = ["win_cmd", "rd_en", "rd_addr"]
input_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = ["rd_data"]
output_pct = [0.0, 50.0]
load_ff = 15

[[timing.port]]
name = ["scan_in"]
modes = ["shift", "capture"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift", "capture"]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["scan_out"]
load_ff = 15

[[timing.port]]
name = ["col_cmp", "rst_n", "test_mode", "scan_en", "scan_in"]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = ["clk_ph*"]
driver = "sky130_fd_sc_hd__clkbuf_8"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["col_cmp"]
reason = "each comparator output is sampled on the four phases, and each sample is retimed to clk_ph0 by one register"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the block reset is released through the partition's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizer, and the tester changes rst_n only between scan clock edges"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
