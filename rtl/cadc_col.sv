// One column of the counter ADC.
// We sample the comparator on all four clock phases and retime the samples
// to clk_ph0, so every window cycle yields four quarter-cycle samples at once.
// The accumulator adds -4 or +4 for a cycle with no high sample and -f or +f
// in the cycle of the first high sample, then holds behind its clock gate
// until the next ARM. XFER copies the result into the shadow register.
module cadc_col (
  input  logic        clk_ph0,
  input  logic        clk_ph1,
  input  logic        clk_ph2,
  input  logic        clk_ph3,
  input  logic        cmp,
  input  logic [2:0]  cmd,
  input  logic        shadow_clk,
  input  logic        scan_en,
  output logic [15:0] shadow
);

  localparam logic [2:0] CMD_CLEAR    = 3'd1;
  localparam logic [2:0] CMD_ARM_DOWN = 3'd2;
  localparam logic [2:0] CMD_ARM_UP   = 3'd3;
  localparam logic [2:0] CMD_COUNT    = 3'd4;

  // samplers
  logic sample0;
  logic sample1;
  logic sample2;
  logic sample3;

  always_ff @(posedge clk_ph0) begin
    sample0 <= cmp;
  end

  always_ff @(posedge clk_ph1) begin
    sample1 <= cmp;
  end

  always_ff @(posedge clk_ph2) begin
    sample2 <= cmp;
  end

  always_ff @(posedge clk_ph3) begin
    sample3 <= cmp;
  end

  // Each retiming flop takes its sampler output directly. The phase 3 sample
  // has only a quarter period to get here, so no logic may sit in between.
  logic retime0;
  logic retime1;
  logic retime2;
  logic retime3;

  always_ff @(posedge clk_ph0) begin
    retime0 <= sample0;
    retime1 <= sample1;
    retime2 <= sample2;
    retime3 <= sample3;
  end

  // command decode
  logic is_clear;
  logic is_arm;
  logic is_count;

  assign is_clear = cmd == CMD_CLEAR;
  assign is_arm   = cmd == CMD_ARM_DOWN || cmd == CMD_ARM_UP;
  assign is_count = cmd == CMD_COUNT;

  // flip detection and fine code
  logic       hit;
  logic [2:0] magnitude;

  assign hit = retime0 | retime1 | retime2 | retime3;

  always_comb begin
    if (retime0) begin
      magnitude = 3'd0;
    end else if (retime1) begin
      magnitude = 3'd1;
    end else if (retime2) begin
      magnitude = 3'd2;
    end else if (retime3) begin
      magnitude = 3'd3;
    end else begin
      magnitude = 3'd4;
    end
  end

  // direction and signed step
  logic       flipped;
  logic       count_down;
  logic       step_down;
  logic [3:0] step;

  assign step_down = is_arm ? !cmd[0] : count_down;
  assign step      = step_down ? 4'd0 - {1'b0, magnitude} : {1'b0, magnitude};

  // accumulator clock gate
  logic acc_enable;
  logic acc_clk;

  assign acc_enable = is_clear || is_arm || (is_count && !flipped);

  cadc_icg u_acc_icg (
    .clk        (clk_ph0),
    .enable     (acc_enable),
    .test_enable(scan_en),
    .gated_clk  (acc_clk)
  );

  // The gate holds the accumulator in IDLE, XFER and after the flip, so the
  // logic below only covers the enabled commands. CLEAR sets the flip flag to
  // keep a stray COUNT from counting before the first ARM of a row.
  logic [15:0] acc;

  always_ff @(posedge acc_clk) begin
    if (is_clear) begin
      acc <= '0;
    end else begin
      acc <= acc + {{12{step[3]}}, step};
    end
  end

  always_ff @(posedge acc_clk) begin
    flipped <= is_clear || hit;
  end

  always_ff @(posedge acc_clk) begin
    if (is_arm) begin
      count_down <= !cmd[0];
    end
  end

  // shadow register
  always_ff @(posedge shadow_clk) begin
    shadow <= acc;
  end

endmodule
