// Behavioural model of the four-phase PLL macro
//
// The model times every reference period from rising edge to rising edge and,
// from the second edge on, starts a burst of four ph0 pulses at each edge, a
// quarter of the measured period apart. Each other phase runs the same burst
// shifted by a quarter of the ph0 period per phase. Lock rises after eight
// agreeing periods and falls at once on a step of more than 5%, after which
// the phases hold the last locked period until lock returns.
`timescale 1ns / 1ps

module pll_4ph (
  input  logic       fref,
  input  logic       en,
  input  logic [2:0] trim,
  output logic       lock,
  output logic       ph0,
  output logic       ph1,
  output logic       ph2,
  output logic       ph3
);

  localparam int LockCount = 8;
  localparam real AgreeTolerance = 0.01;
  localparam real LossTolerance = 0.05;

  logic [3:0] phase = '0;
  logic       locked = 1'b0;

  // Reference period measurement
  realtime last_edge;
  realtime run_reference;
  realtime locked_period;
  realtime hold_period;
  bit      seen_edge = 1'b0;
  bit      holding = 1'b0;
  int      agree_count = 0;

  // Burst bookkeeping
  int epoch = 0;
  int burst_id = 0;
  int owner [4] = '{0, 0, 0, 0};

  function automatic bit agrees(realtime value, realtime reference, real tolerance);
    realtime difference;
    difference = (value > reference) ? value - reference : reference - value;
    return difference <= tolerance * reference;
  endfunction

  // The delays below depend on the measured period, which Verilator flags as
  // a possible zero delay. They are never zero while the reference runs.
  /* verilator lint_off ZERODLY */
  // A burst hands a phase over to the newest burst once that one has made
  // its first rise, so a late fall of an older burst never cuts a new pulse.
  task automatic run_burst(int phase_index, int id, int start_epoch, realtime quarter);
    if (phase_index > 0) begin
      #(phase_index * quarter / 4.0);
      if (epoch != start_epoch) return;
    end
    owner[phase_index] = id;
    for (int pulse = 0; pulse < 4; pulse++) begin
      phase[phase_index] = 1'b1;
      #(quarter / 2.0);
      if (epoch != start_epoch || owner[phase_index] != id) return;
      phase[phase_index] = 1'b0;
      if (pulse < 3) begin
        #(quarter / 2.0);
        if (epoch != start_epoch || owner[phase_index] != id) return;
      end
    end
  endtask
  /* verilator lint_on ZERODLY */

  always @(posedge fref or negedge en) begin
    realtime now;
    realtime period;
    realtime run_period;
    realtime quarter;
    now = $realtime;

    if (!en) begin
      epoch += 1;
      phase = '0;
      locked = 1'b0;
      seen_edge = 1'b0;
      holding = 1'b0;
      agree_count = 0;
    end else if (!seen_edge) begin
      seen_edge = 1'b1;
      last_edge = now;
    end else begin
      period = now - last_edge;
      last_edge = now;

      // Agreement run and lock
      if (agree_count > 0 && agrees(period, run_reference, AgreeTolerance)) begin
        agree_count += 1;
      end else begin
        agree_count = 1;
        run_reference = period;
      end

      if (locked && !agrees(period, locked_period, LossTolerance)) begin
        locked = 1'b0;
        holding = 1'b1;
      end else if (!locked && agree_count >= LockCount) begin
        locked = 1'b1;
        holding = 1'b0;
        locked_period = period;
      end

      if (locked) hold_period = period;
      run_period = holding ? hold_period : period;

      burst_id += 1;
      quarter = run_period / 4.0;
      fork
        run_burst(0, burst_id, epoch, quarter);
        run_burst(1, burst_id, epoch, quarter);
        run_burst(2, burst_id, epoch, quarter);
        run_burst(3, burst_id, epoch, quarter);
      join_none
    end
  end

  assign lock = locked;
  assign ph0 = phase[0];
  assign ph1 = phase[1];
  assign ph2 = phase[2];
  assign ph3 = phase[3];

endmodule
