include = "signoff/cadc_top.limits.toml"
design = "designs/cadc_top.json"

# The PLL keeps the four phases in quadrature. The buffer and stream clocks
# are generated from phase 0, so they belong to it already.
related_clocks = [["clk_ph0", "clk_ph1", "clk_ph2", "clk_ph3"]]

[files]
synth = "build/cadc_top/synth.v"
def = "build/cadc_top/final.def"
gds = "build/cadc_top/final.gds"

# Macros
# The flow reads run-time copies of the SRAM views: the LEF gains antenna
# areas on its inputs and the Liberty loses the 0.04 ns address pin limit.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"

[[macro]]
name = "pll_4ph"
lef = "views/pll/pll_4ph.lef"
lib = { ss_100C_1v60 = "views/pll/pll_4ph_ss_100C_1v60.lib", tt_025C_1v80 = "views/pll/pll_4ph_tt_025C_1v80.lib", ff_n40C_1v95 = "views/pll/pll_4ph_ff_n40C_1v95.lib" }
model = ["views/pll/pll_4ph.sv"]

[[macro]]
name = "cadc_part"
lef = "build/cadc_part/cadc_part.lef"
gds = "build/cadc_part/final.gds"
lib = { ss_100C_1v60 = "build/cadc_part/cadc_part_ss_100C_1v60.lib", tt_025C_1v80 = "build/cadc_part/cadc_part_tt_025C_1v80.lib", ff_n40C_1v95 = "build/cadc_part/cadc_part_ff_n40C_1v95.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cadc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cadc_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cadc_top.sdc"]

# Clocks
[[timing.clock]]
name = "st_clk"
uncertainty_ns = [0.05, 0.5]

# Port budgets in test
[[timing.port]]
name = ["ramp_code"]
modes = ["shift", "capture"]
output_pct = [0.0, 35.0]

[[timing.port]]
name = ["cmp_az", "cmp_en"]
modes = ["shift", "capture"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["st_data", "st_valid", "st_first", "st_last", "st_ready"]
modes = ["shift", "capture"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_in"]
modes = ["shift", "capture"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift", "capture"]
output_pct = [0.0, 30.0]

# Drivers and loads
[[timing.port]]
name = ["col_cmp", "st_ready", "reg_req", "reg_we", "reg_addr", "reg_wdata", "line_start", "rst_n", "test_mode", "scan_en", "scan_in"]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = ["ref_clk", "scan_clk"]
driver = "sky130_fd_sc_hd__clkbuf_4"

[[timing.port]]
name = ["ramp_code", "cmp_az", "cmp_en", "st_data", "st_valid", "st_first", "st_last", "st_clk", "reg_ack", "reg_rdata", "scan_out"]
load_ff = 20

# SRAM input pins
[[timing.macro_pin]]
name = ["u_rowbuf*u_macro/addr0", "u_rowbuf*u_macro/addr1", "u_rowbuf*u_macro/wmask0"]
reason = "the kit's 0.04 ns slew limit on address and mask pins is met by no cell at ss, so the SDC's 0.5 ns limit stands in"

# Power
# The core grid is fed only at the ends of its met5 straps on the die edges,
# as the top's power grid stage lists them, and the PLL supply at its pins on
# the bottom edge.
[power]
mode = "func"
sources.VDD = [
  ["met5", 0.800, 631.335], ["met5", 0.800, 672.370], ["met5", 0.800, 713.405], ["met5", 0.800, 754.440],
  ["met5", 0.800, 795.475], ["met5", 0.800, 836.510], ["met5", 0.800, 877.545], ["met5", 0.800, 918.580],
  ["met5", 0.800, 959.615], ["met5", 0.800, 1000.650], ["met5", 0.800, 1041.685], ["met5", 0.800, 1082.720],
  ["met5", 0.800, 1123.755], ["met5", 0.800, 1164.790], ["met5", 0.800, 1205.825], ["met5", 602.400, 56.845],
  ["met5", 602.400, 97.880], ["met5", 602.400, 138.915], ["met5", 602.400, 179.950],
  ["met5", 602.400, 220.985], ["met5", 602.400, 262.020], ["met5", 602.400, 303.055],
  ["met5", 602.400, 344.090], ["met5", 602.400, 385.125], ["met5", 602.400, 426.160],
  ["met5", 602.400, 467.195], ["met5", 602.400, 508.230], ["met5", 602.400, 549.265],
  ["met5", 602.400, 590.300], ["met5", 4607.200, 56.845], ["met5", 4607.200, 97.880],
  ["met5", 4607.200, 138.915], ["met5", 4607.200, 179.950], ["met5", 4607.200, 220.985],
  ["met5", 4607.200, 262.020], ["met5", 4607.200, 303.055], ["met5", 4607.200, 344.090],
  ["met5", 4607.200, 385.125], ["met5", 4607.200, 426.160], ["met5", 4607.200, 467.195],
  ["met5", 4607.200, 508.230], ["met5", 4607.200, 549.265], ["met5", 4607.200, 590.300],
  ["met5", 4607.200, 631.335], ["met5", 4607.200, 672.370], ["met5", 4607.200, 713.405],
  ["met5", 4607.200, 754.440], ["met5", 4607.200, 795.475], ["met5", 4607.200, 836.510],
  ["met5", 4607.200, 877.545], ["met5", 4607.200, 918.580], ["met5", 4607.200, 959.615],
  ["met5", 4607.200, 1000.650], ["met5", 4607.200, 1041.685], ["met5", 4607.200, 1082.720],
  ["met5", 4607.200, 1123.755], ["met5", 4607.200, 1164.790], ["met5", 4607.200, 1205.825]
]
sources.VSS = [
  ["met5", 0.800, 651.855], ["met5", 0.800, 692.890], ["met5", 0.800, 733.925], ["met5", 0.800, 774.960],
  ["met5", 0.800, 815.995], ["met5", 0.800, 857.030], ["met5", 0.800, 898.065], ["met5", 0.800, 939.100],
  ["met5", 0.800, 980.135], ["met5", 0.800, 1021.170], ["met5", 0.800, 1062.205], ["met5", 0.800, 1103.240],
  ["met5", 0.800, 1144.275], ["met5", 0.800, 1185.310], ["met5", 0.800, 1226.345], ["met5", 602.400, 36.330],
  ["met5", 602.400, 77.365], ["met5", 602.400, 118.400], ["met5", 602.400, 159.435],
  ["met5", 602.400, 200.470], ["met5", 602.400, 241.505], ["met5", 602.400, 282.540],
  ["met5", 602.400, 323.575], ["met5", 602.400, 364.610], ["met5", 602.400, 405.645],
  ["met5", 602.400, 446.680], ["met5", 602.400, 487.715], ["met5", 602.400, 528.750],
  ["met5", 602.400, 569.785], ["met5", 602.400, 610.820], ["met5", 4607.200, 36.330],
  ["met5", 4607.200, 77.365], ["met5", 4607.200, 118.400], ["met5", 4607.200, 159.435],
  ["met5", 4607.200, 200.470], ["met5", 4607.200, 241.505], ["met5", 4607.200, 282.540],
  ["met5", 4607.200, 323.575], ["met5", 4607.200, 364.610], ["met5", 4607.200, 405.645],
  ["met5", 4607.200, 446.680], ["met5", 4607.200, 487.715], ["met5", 4607.200, 528.750],
  ["met5", 4607.200, 569.785], ["met5", 4607.200, 610.820], ["met5", 4607.200, 651.855],
  ["met5", 4607.200, 692.890], ["met5", 4607.200, 733.925], ["met5", 4607.200, 774.960],
  ["met5", 4607.200, 815.995], ["met5", 4607.200, 857.030], ["met5", 4607.200, 898.065],
  ["met5", 4607.200, 939.100], ["met5", 4607.200, 980.135], ["met5", 4607.200, 1021.170],
  ["met5", 4607.200, 1062.205], ["met5", 4607.200, 1103.240], ["met5", 4607.200, 1144.275],
  ["met5", 4607.200, 1185.310], ["met5", 4607.200, 1226.345]
]
sources.VDDA = [["met4", 2465.900, 2.500]]
sources.VSSA = [["met4", 2473.900, 2.500]]

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["reg_req", "line_start"]
reason = "asynchronous request and line start pins, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["reg_we", "reg_addr", "reg_wdata"]
reason = "the host holds them from the rise of reg_req until it falls, and the port reads them only after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.set_req*", "u_seq.set_ack*", "u_seq.set_want*"]
reason = "levels of the settings handshake between clk_ref and clk_ph0"

[[crossing]]
scheme = "qualified"
from = ["u_regs.set_enable*", "u_regs.set_msel*", "u_regs.set_black*"]
reason = "settings held from the rise of set_req until the core acknowledges, and taken only after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_seq.line_drops_gray*", "u_seq.rows_done_gray*", "u_rowbuf.row_drops_gray*"]
reason = "event counters kept in Gray code in the core and synchronized bit by bit into clk_ref"

[[crossing]]
scheme = "reset"
from = ["u_regs.soft_rst*", "u_clkrst.u_pll.lock"]
modes = ["func"]
reason = "soft reset and loss of lock assert the core reset, which is released through the clk_ph0 and clk_buf reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_clkrst.div_q*"]
modes = ["func"]
reason = "the clock divider is cleared by the block reset alone, and whichever clk_ph0 edge it leaves reset on only sets the phase of clk_buf, before the core reset releases"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the block reset is released through a synchronizer in each clock domain and in each partition"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, and the tester changes rst_n only between scan clock edges"

[[crossing]]
scheme = "other"
from = ["col_cmp"]
reason = "each comparator input goes straight to its partition, whose samplers and retiming registers form its synchronizer"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in after the floorplan and stitched after global placement"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the scan data for half a cycle where a chain moves to a later clock tree in test mode"
