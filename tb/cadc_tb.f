+define+FUNCTIONAL
+define+UNIT_DELAY=#0
${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
views/pll/pll_4ph.sv
model/cadc_model.sv
rtl/cadc_sync.sv
rtl/cadc_icg.sv
rtl/cadc_clkmux.sv
rtl/cadc_sram_256x32.sv
rtl/cadc_clkrst.sv
rtl/cadc_regs.sv
rtl/cadc_seq.sv
rtl/cadc_bcast.sv
rtl/cadc_col.sv
rtl/cadc_part.sv
rtl/cadc_rowbuf.sv
rtl/cadc_fmt.sv
rtl/cadc_top.sv
tb/cadc_tb.sv
