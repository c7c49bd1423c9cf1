`timescale 1ns / 1ps

// Scan shift through every chain of the routed netlists
module scan_shift_tb;

  localparam realtime SCAN_PERIOD = 40.0;
  localparam int CHAINS = 4;
  localparam int PAUSE_CYCLES = 10;

  `include "cadc_top_dut.svh"

  // Chain latencies from the netlist trace
  int latency [CHAINS];
  bit invert [CHAINS];
  int longest;

  // Shift data: ones until every chain is full, a pause, random data, then
  // zeros until the random data has come out.
  logic [CHAINS-1:0] stream [];
  int fill_end;
  int random_end;

  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int pll_enables;

  // The PLL must stay disabled through the whole shift, whatever the
  // scanned PLL-enable flop holds.
  always @(dut.\u_clkrst.u_pll .en)
    if (dut.\u_clkrst.u_pll .en !== 1'b0 && test_mode === 1'b1) begin
      pll_enables++;
      $error("PLL enable is %b at %0t ns during shift", dut.\u_clkrst.u_pll .en, $time);
    end

  task automatic compare(int cycle);
    for (int k = 0; k < CHAINS; k++) begin
      int source;
      logic expected;
      source = cycle - latency[k];
      if (source < 0)
        continue;
      expected = stream[source][k] ^ invert[k];
      checked[k]++;
      if ($isunknown(scan_out[k])) begin
        unknowns[k]++;
        if (unknowns[k] <= 3)
          $error("chain %0d: scan_out is %b before edge %0d, expected %b", k, scan_out[k], cycle, expected);
      end else if (scan_out[k] !== expected) begin
        mismatches[k]++;
        if (mismatches[k] <= 3)
          $error("chain %0d: scan_out is %b before edge %0d, expected %b (bit %0d)", k, scan_out[k], cycle,
                 expected, source);
      end
    end
  endtask

  initial begin
    int seed;
    int failed;

    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("latency%0d=%%d", k), latency[k])) begin
        $display("FAIL no +latency%0d given", k);
        $finish;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", k), invert[k]))
        invert[k] = 1'b0;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    longest = latency[0];
    for (int k = 1; k < CHAINS; k++)
      if (latency[k] > longest)
        longest = latency[k];

    fill_end = longest + 8;
    random_end = fill_end + longest + 64;
    stream = new[random_end + longest + 8];
    foreach (stream[cycle]) begin
      if (cycle < fill_end)
        stream[cycle] = '1;
      else if (cycle < random_end)
        stream[cycle] = CHAINS'($urandom);
      else
        stream[cycle] = '0;
    end

    // Test mode with every functional input held
    idle_inputs(1'b1);
    ref_clk = 1'b0;
    scan_clk = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    rst_n = 1'b0;
    pll_enables = 0;
    #(2 * SCAN_PERIOD);
    rst_n = 1'b1;
    #(SCAN_PERIOD);

    // Shift. Data changes a quarter period after the rising edge and
    // scan_out is read a quarter period before the next one.
    foreach (stream[cycle]) begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 4);
      scan_in = stream[cycle];
      #(SCAN_PERIOD / 4);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 4);
      compare(cycle + 1);
      #(SCAN_PERIOD / 4);

      // Every chain now holds ones, the soft-reset and PLL-enable flops
      // among them. The clock stops so that an asynchronous reset that they
      // might start has time to act before the ones are shifted out.
      if (cycle == fill_end - 1)
        #(PAUSE_CYCLES * SCAN_PERIOD);
    end

    failed = 0;
    $display("chain  latency  checked  mismatches  unknown");
    for (int k = 0; k < CHAINS; k++) begin
      $display("%5d  %7d  %7d  %10d  %7d", k, latency[k], checked[k], mismatches[k], unknowns[k]);
      if (mismatches[k] || unknowns[k] || checked[k] < 2 * longest)
        failed++;
    end
    if (failed)
      $display("FAIL %0d chains do not shift", failed);
    else if (pll_enables)
      $display("FAIL PLL enabled %0d times during shift", pll_enables);
    else
      $display("PASS");
    $finish;
  end

endmodule
