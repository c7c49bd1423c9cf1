# Setup of the top that the release and its ECO share: macros, modes,
# clocks, ports, power, crossings and scan

# The PLL keeps the four phases in quadrature. The buffer and stream clocks
# are generated from phase 0, so they belong to it already.
related_clocks = [["clk_ph0", "clk_ph1", "clk_ph2", "clk_ph3"]]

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
  ["met5", 0.800, 615.955], ["met5", 0.800, 656.990], ["met5", 0.800, 698.025], ["met5", 0.800, 739.060],
  ["met5", 0.800, 780.095], ["met5", 0.800, 821.130], ["met5", 0.800, 862.165], ["met5", 0.800, 903.200],
  ["met5", 0.800, 944.235], ["met5", 0.800, 985.270], ["met5", 0.800, 1026.305], ["met5", 0.800, 1067.340],
  ["met5", 0.800, 1108.375], ["met5", 602.370, 41.465], ["met5", 602.370, 82.500], ["met5", 602.370, 123.535],
  ["met5", 602.370, 164.570], ["met5", 602.370, 205.605], ["met5", 602.370, 246.640], ["met5", 602.370, 287.675],
  ["met5", 602.370, 328.710], ["met5", 602.370, 369.745], ["met5", 602.370, 410.780], ["met5", 602.370, 451.815],
  ["met5", 602.370, 492.850], ["met5", 602.370, 533.885], ["met5", 4607.200, 41.465], ["met5", 4607.200, 82.500],
  ["met5", 4607.200, 123.535], ["met5", 4607.200, 164.570], ["met5", 4607.200, 205.605], ["met5", 4607.200, 246.640],
  ["met5", 4607.200, 287.675], ["met5", 4607.200, 328.710], ["met5", 4607.200, 369.745], ["met5", 4607.200, 410.780],
  ["met5", 4607.200, 451.815], ["met5", 4607.200, 492.850], ["met5", 4607.200, 533.885], ["met5", 4607.200, 574.920],
  ["met5", 4607.200, 615.955], ["met5", 4607.200, 656.990], ["met5", 4607.200, 698.025], ["met5", 4607.200, 739.060],
  ["met5", 4607.200, 780.095], ["met5", 4607.200, 821.130], ["met5", 4607.200, 862.165], ["met5", 4607.200, 903.200],
  ["met5", 4607.200, 944.235], ["met5", 4607.200, 985.270], ["met5", 4607.200, 1026.305], ["met5", 4607.200, 1067.340],
  ["met5", 4607.200, 1108.375]
]

sources.VSS = [
  ["met5", 0.800, 595.440], ["met5", 0.800, 636.475], ["met5", 0.800, 677.510], ["met5", 0.800, 718.545],
  ["met5", 0.800, 759.580], ["met5", 0.800, 800.615], ["met5", 0.800, 841.650], ["met5", 0.800, 882.685],
  ["met5", 0.800, 923.720], ["met5", 0.800, 964.755], ["met5", 0.800, 1005.790], ["met5", 0.800, 1046.825],
  ["met5", 0.800, 1087.860], ["met5", 0.800, 1128.895], ["met5", 602.400, 20.950], ["met5", 602.400, 61.985],
  ["met5", 602.400, 103.020], ["met5", 602.400, 144.055], ["met5", 602.400, 185.090], ["met5", 602.400, 226.125],
  ["met5", 602.400, 267.160], ["met5", 602.400, 308.195], ["met5", 602.400, 349.230], ["met5", 602.400, 390.265],
  ["met5", 602.400, 431.300], ["met5", 602.400, 472.335], ["met5", 602.400, 513.370], ["met5", 602.400, 554.405],
  ["met5", 4607.200, 20.950], ["met5", 4607.200, 61.985], ["met5", 4607.200, 103.020], ["met5", 4607.200, 144.055],
  ["met5", 4607.200, 185.090], ["met5", 4607.200, 226.125], ["met5", 4607.200, 267.160], ["met5", 4607.200, 308.195],
  ["met5", 4607.200, 349.230], ["met5", 4607.200, 390.265], ["met5", 4607.200, 431.300], ["met5", 4607.200, 472.335],
  ["met5", 4607.200, 513.370], ["met5", 4607.200, 554.405], ["met5", 4607.200, 595.440], ["met5", 4607.200, 636.475],
  ["met5", 4607.200, 677.510], ["met5", 4607.200, 718.545], ["met5", 4607.200, 759.580], ["met5", 4607.200, 800.615],
  ["met5", 4607.200, 841.650], ["met5", 4607.200, 882.685], ["met5", 4607.200, 923.720], ["met5", 4607.200, 964.755],
  ["met5", 4607.200, 1005.790], ["met5", 4607.200, 1046.825], ["met5", 4607.200, 1087.860], ["met5", 4607.200, 1128.895]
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

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part0.scan_in"]
modes = ["func"]
reason = "the scan inputs reach the first partition's first scan flop, whose scan data input is selected only while scan_en is 1, in shift; in functional mode scan_en is 0 and the input is never captured"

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
