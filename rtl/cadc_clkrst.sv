// Clocks and resets. We take the four phases from the PLL through the test
// clock muxes, divide phase 0 by two for the buffer clock and release the
// reference and core resets through synchronizers in their own domains. The
// core reset also follows SOFT_RST and the PLL lock, except in test mode,
// where every reset is rst_n itself and the PLL is held off.
module cadc_clkrst (
  input  logic       ref_clk,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       rst_n,
  input  logic       soft_rst,
  input  logic       pll_en,
  input  logic [2:0] pll_trim,
  output logic       clk_ph0,
  output logic       clk_ph1,
  output logic       clk_ph2,
  output logic       clk_ph3,
  output logic       clk_buf,
  output logic       clk_ref,
  output logic       rst_ref_n,
  output logic       rst_ph0_n,
  output logic       rst_buf_n,
  output logic       pll_lock
);

  // PLL
  logic pll_lock_raw;
  logic pll_ph0;
  logic pll_ph1;
  logic pll_ph2;
  logic pll_ph3;

  pll_4ph u_pll (
    .fref (ref_clk),
    .en   (pll_en & ~test_mode),
    .trim (pll_trim),
    .lock (pll_lock_raw),
    .ph0  (pll_ph0),
    .ph1  (pll_ph1),
    .ph2  (pll_ph2),
    .ph3  (pll_ph3)
  );

  // phase clock muxes
  cadc_clkmux u_mux_ph0 (
    .func_clk (pll_ph0),
    .test_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (clk_ph0)
  );

  cadc_clkmux #(
    .INVERT_TEST(1'b1)
  ) u_mux_ph1 (
    .func_clk (pll_ph1),
    .test_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (clk_ph1)
  );

  cadc_clkmux #(
    .INVERT_TEST(1'b1)
  ) u_mux_ph2 (
    .func_clk (pll_ph2),
    .test_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (clk_ph2)
  );

  cadc_clkmux #(
    .INVERT_TEST(1'b1)
  ) u_mux_ph3 (
    .func_clk (pll_ph3),
    .test_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (clk_ph3)
  );

  // buffer clock divider, cleared by the block reset only
  logic div_q;

  always_ff @(posedge clk_ph0 or negedge rst_n) begin
    if (!rst_n) begin
      div_q <= 1'b0;
    end else begin
      div_q <= ~div_q;
    end
  end

  cadc_clkmux u_mux_buf (
    .func_clk (div_q),
    .test_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (clk_buf)
  );

  // reference clock mux
  cadc_clkmux u_mux_ref (
    .func_clk (ref_clk),
    .test_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (clk_ref)
  );

  // reference domain reset
  logic ref_sync_n;

  cadc_sync u_sync_rst_ref (
    .clk  (clk_ref),
    .rst_n(rst_n),
    .d    (1'b1),
    .q    (ref_sync_n)
  );

  assign rst_ref_n = test_mode ? rst_n : ref_sync_n;

  // Core reset. SOFT_RST and the lock are gated off in test mode, because
  // both come from scanned or bypassed logic there.
  logic core_arst_n;
  logic ph0_sync_n;
  logic buf_sync_n;

  assign core_arst_n = rst_n & (test_mode | (~soft_rst & pll_lock_raw));

  cadc_sync u_sync_rst_ph0 (
    .clk  (clk_ph0),
    .rst_n(core_arst_n),
    .d    (1'b1),
    .q    (ph0_sync_n)
  );

  cadc_sync u_sync_rst_buf (
    .clk  (clk_buf),
    .rst_n(core_arst_n),
    .d    (1'b1),
    .q    (buf_sync_n)
  );

  assign rst_ph0_n = test_mode ? rst_n : ph0_sync_n;
  assign rst_buf_n = test_mode ? rst_n : buf_sync_n;

  // lock status for the register port
  cadc_sync u_sync_lock (
    .clk  (clk_ref),
    .rst_n(rst_ref_n),
    .d    (pll_lock_raw),
    .q    (pll_lock)
  );

endmodule
