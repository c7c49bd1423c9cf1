`timescale 1ns / 1ps

// Four-state reset check: no control output of cadc_top is unknown after reset
module cadc_four_state;

  localparam realtime REF_PERIOD = 33.333;
  localparam realtime SCAN_PERIOD = 40.0;

  `include "cadc_top_dut.svh"

  int  errors = 0;
  bit  scan_running = 1'b0;
  bit  watching = 1'b0;
  string phase;

  initial begin
    ref_clk = 1'b0;
    forever begin
      #(REF_PERIOD / 2);
      ref_clk = ~ref_clk;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #(SCAN_PERIOD / 2);
      scan_clk = scan_running ? ~scan_clk : 1'b0;
    end
  end

  // Control outputs, checked on every change and every 5 ns
  function automatic void check_known();
    if ($isunknown({st_valid, st_first, st_last, reg_ack, cmp_az, cmp_en, ramp_code})) begin
      errors++;
      $error("%s: unknown control output at %0.3f ns: st_valid %b st_first %b st_last %b reg_ack %b cmp_az %b cmp_en %b ramp_code %b",
             phase, $realtime, st_valid, st_first, st_last, reg_ack, cmp_az, cmp_en, ramp_code);
    end
  endfunction

  always @(st_valid or st_first or st_last or reg_ack or cmp_az or cmp_en or ramp_code)
    if (watching)
      check_known();

  initial begin
    forever begin
      #5.0;
      if (watching)
        check_known();
    end
  end

  task automatic reg_write(logic [7:0] address, logic [15:0] value);
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = value;
    #3.0;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    #3.0;
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
    #3.0;
  endtask

  task automatic reg_read(logic [7:0] address, output logic [15:0] value);
    reg_we = 1'b0;
    reg_addr = address;
    reg_wdata = 16'h0000;
    #3.0;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    value = reg_rdata;
    #3.0;
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
    #3.0;
  endtask

  // Reset held for two periods, then released with the outputs watched
  task automatic release_reset(realtime period, int watch_periods);
    #(2 * period);
    rst_n = 1'b1;
    watching = 1'b1;
    #(watch_periods * period);
  endtask

  initial begin
    logic [15:0] status;

    // Every input known, every register unknown
    idle_inputs(1'b1);
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;

    // Functional mode: block reset at its minimum length, then the PLL and a row
    phase = "functional";
    release_reset(REF_PERIOD, 4);
    reg_write(8'h03, 16'h0009);
    status = '0;
    for (int i = 0; i < 20 && status[0] !== 1'b1; i++)
      reg_read(8'h05, status);
    if (status[0] !== 1'b1) begin
      errors++;
      $error("functional: the PLL did not lock");
    end
    reg_write(8'h02, 16'h0010);
    reg_write(8'h01, 16'h0001);
    #(20 * REF_PERIOD);
    line_start = 1'b1;
    #(40.0);
    line_start = 1'b0;
    #(100 * REF_PERIOD);
    if (cmp_en !== 1'b1) begin
      errors++;
      $error("functional: no row started");
    end
    reg_write(8'h04, 16'h0001);
    #(10 * REF_PERIOD);
    reg_write(8'h04, 16'h0000);
    #(20 * REF_PERIOD);

    // Test mode: the scan clock drives every domain, reset from rst_n alone
    watching = 1'b0;
    rst_n = 1'b0;
    phase = "test mode";
    test_mode = 1'b1;
    scan_running = 1'b1;
    release_reset(SCAN_PERIOD, 20);
    reg_write(8'h04, 16'h0001);
    reg_write(8'h03, 16'h0001);
    #(20 * SCAN_PERIOD);

    // Shifting moves the unknown contents of flops without reset along the
    // chains and onto outputs, so the outputs are judged again only after the
    // reset that follows the shift.
    watching = 1'b0;
    scan_en = 1'b1;
    scan_in = 4'b1010;
    #(4 * SCAN_PERIOD);
    scan_en = 1'b0;
    rst_n = 1'b0;
    release_reset(SCAN_PERIOD, 20);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d unknown control outputs", errors);
    $finish;
  end

endmodule
