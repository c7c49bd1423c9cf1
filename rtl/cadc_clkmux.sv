// Test clock mux. With INVERT_TEST the test clock is inverted ahead of the
// mux, so the phases 1 to 3 capture on the falling scan clock edge.
module cadc_clkmux #(
  parameter bit INVERT_TEST = 1'b0
) (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic test_leg;

  if (INVERT_TEST) begin : g_invert
    sky130_fd_sc_hd__clkinv_2 u_inv (
      .A(test_clk),
      .Y(test_leg)
    );
  end else begin : g_direct
    assign test_leg = test_clk;
  end

  sky130_fd_sc_hd__mux2_2 u_mux (
    .A0(func_clk),
    .A1(test_leg),
    .S (test_mode),
    .X (clk_out)
  );

endmodule
