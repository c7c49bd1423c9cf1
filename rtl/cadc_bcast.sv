// Command and readout registers placed beside one partition
module cadc_bcast #(
  parameter int ADDR_WIDTH = 6
) (
  input  logic                  clk_ph0,
  input  logic                  rst_ph0_n,
  input  logic                  clk_buf,
  input  logic                  rst_buf_n,
  input  logic [2:0]            win_cmd_in,
  input  logic                  rd_en_in,
  input  logic [ADDR_WIDTH-1:0] rd_addr_in,
  output logic [2:0]            win_cmd,
  output logic                  rd_en,
  output logic [ADDR_WIDTH-1:0] rd_addr
);

  always_ff @(posedge clk_ph0 or negedge rst_ph0_n) begin
    if (!rst_ph0_n) begin
      win_cmd <= 3'd0;
    end else begin
      win_cmd <= win_cmd_in;
    end
  end

  always_ff @(posedge clk_buf or negedge rst_buf_n) begin
    if (!rst_buf_n) begin
      rd_en <= 1'b0;
      rd_addr <= '0;
    end else begin
      rd_en <= rd_en_in;
      rd_addr <= rd_addr_in;
    end
  end

endmodule
