// Row buffer memory: one write port and one read port on separate clocks.
// Read data appears after the falling edge of clk_read and is taken on the
// next rising edge.
module cadc_sram_256x32 (
  input  logic        clk_write,
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        clk_read,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data
);

  // port 0 writes only, so its read data is left open
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0  (clk_write),
    .csb0  (~write_en),
    .web0  (~write_en),
    .wmask0(4'b1111),
    .addr0 (write_addr),
    .din0  (write_data),
    .dout0 (),
    .clk1  (clk_read),
    .csb1  (~read_en),
    .addr1 (read_addr),
    .dout1 (read_data)
  );

endmodule
