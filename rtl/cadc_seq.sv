// Row sequencer on clk_ph0. We step a position counter through auto-zero,
// the reset ramps, the gap and the signal ramps two cycles ahead of the pins,
// so the ramp outputs pass one more register while the window commands, which
// must leave one cycle earlier, are decoded from the same position. Line
// starts queue one deep, each row copies the held settings in its first cycle,
// and each XFER is followed by a row-done event for the row buffer.
module cadc_seq #(
  parameter int D = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        line_start,
  input  logic        set_req,
  input  logic        set_enable,
  input  logic [1:0]  set_msel,
  input  logic [15:0] set_black,
  output logic        set_ack,
  output logic        set_want,
  output logic [9:0]  ramp_code,
  output logic [1:0]  cmp_az,
  output logic        cmp_en,
  output logic [2:0]  win_cmd,
  output logic        row_done,
  output logic [1:0]  done_msel,
  output logic [15:0] done_black,
  output logic [15:0] line_drops_gray,
  output logic [15:0] rows_done_gray
);

  localparam logic [2:0] CMD_IDLE = 3'd0;
  localparam logic [2:0] CMD_CLEAR = 3'd1;
  localparam logic [2:0] CMD_ARM_DOWN = 3'd2;
  localparam logic [2:0] CMD_ARM_UP = 3'd3;
  localparam logic [2:0] CMD_COUNT = 3'd4;
  localparam logic [2:0] CMD_XFER = 3'd5;

  // The group register holds a command three cycles after our output
  // register, and our position leads that register by one cycle, so CLEAR
  // for row cycle 32 is decoded at position 33 - D.
  localparam logic [9:0] CLEAR_POSITION = 10'(33 - D);
  localparam int CMD_DELAY = D - 3;

  typedef enum logic [2:0] {
    PART_IDLE,
    PART_AUTO_ZERO,
    PART_RESET_RAMP,
    PART_GAP,
    PART_SIGNAL_RAMP
  } part_t;

  // line start
  logic line_sync;
  logic line_prev;
  logic line_rise;

  // Both stages come out of reset high, so a line_start that is already high
  // when the core reset ends is not taken as a new edge.
  cadc_sync #(
    .RESET_VALUE(1'b1)
  ) u_sync_line (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (line_start),
    .q    (line_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_prev <= 1'b1;
    end else begin
      line_prev <= line_sync;
    end
  end

  assign line_rise = line_sync & ~line_prev;

  // Settings holding register. After each core reset we raise set_want until
  // a set arrives, which makes the register port resend CTRL and BLACK.
  logic        set_req_sync;
  logic        hold_valid;
  logic        hold_enable;
  logic [1:0]  hold_msel;
  logic [15:0] hold_black;

  cadc_sync u_sync_set_req (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (set_req),
    .q    (set_req_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_ack <= 1'b0;
      set_want <= 1'b0;
      hold_valid <= 1'b0;
      hold_enable <= 1'b0;
      hold_msel <= 2'd0;
      hold_black <= 16'd0;
    end else if (set_req_sync && !set_ack) begin
      set_ack <= 1'b1;
      set_want <= 1'b0;
      hold_valid <= 1'b1;
      hold_enable <= set_enable;
      hold_msel <= set_msel;
      hold_black <= set_black;
    end else begin
      set_want <= ~hold_valid;
      if (!set_req_sync) begin
        set_ack <= 1'b0;
      end
    end
  end

  // row program position
  part_t       part;
  logic [9:0]  count;
  logic [1:0]  ramp_index;
  logic [1:0]  last_index;
  logic        last_ramp;
  logic        last_cycle;
  logic [1:0]  row_msel;
  logic [15:0] row_black;

  always_comb begin
    case (row_msel)
      2'd0: last_index = 2'd0;
      2'd1: last_index = 2'd1;
      default: last_index = 2'd3;
    endcase
  end

  assign last_ramp = (ramp_index == last_index);
  assign last_cycle = (part == PART_SIGNAL_RAMP) & (count == 10'd1023) & last_ramp;

  // row requests
  logic pending;
  logic rise_taken;
  logic request;
  logic consume;
  logic row_start;
  logic line_drop;

  // With valid settings and ENABLE = 0 an edge is ignored. Before the
  // settings arrive it waits, and the enable is checked when it is consumed.
  assign rise_taken = line_rise & (~hold_valid | hold_enable);
  assign request = pending | rise_taken;
  assign consume = request & hold_valid & ((part == PART_IDLE) | last_cycle);
  assign row_start = consume & hold_enable;
  assign line_drop = pending & rise_taken & ~consume;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (consume) begin
      pending <= pending & rise_taken;
    end else begin
      pending <= request;
    end
  end

  // row settings, taken in one step at the row start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_msel <= 2'd0;
      row_black <= 16'd0;
    end else if (row_start) begin
      row_msel <= hold_msel;
      row_black <= hold_black;
    end
  end

  // program sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part <= PART_IDLE;
      count <= 10'd0;
      ramp_index <= 2'd0;
    end else begin
      count <= count + 10'd1;
      case (part)
        PART_IDLE: begin
          count <= 10'd0;
          if (row_start) begin
            part <= PART_AUTO_ZERO;
          end
        end
        PART_AUTO_ZERO: begin
          if (count == 10'd63) begin
            part <= PART_RESET_RAMP;
            count <= 10'd0;
            ramp_index <= 2'd0;
          end
        end
        PART_RESET_RAMP: begin
          if (count == 10'd127) begin
            count <= 10'd0;
            if (last_ramp) begin
              part <= PART_GAP;
            end else begin
              ramp_index <= ramp_index + 2'd1;
            end
          end
        end
        PART_GAP: begin
          if (count == 10'd127) begin
            part <= PART_SIGNAL_RAMP;
            count <= 10'd0;
            ramp_index <= 2'd0;
          end
        end
        PART_SIGNAL_RAMP: begin
          if (count == 10'd1023) begin
            count <= 10'd0;
            if (!last_ramp) begin
              ramp_index <= ramp_index + 2'd1;
            end else if (row_start) begin
              part <= PART_AUTO_ZERO;
            end else begin
              part <= PART_IDLE;
            end
          end
        end
        default: begin
          part <= PART_IDLE;
        end
      endcase
    end
  end

  // ramp outputs, one register ahead of the pin registers
  logic [9:0] code_next;
  logic [1:0] az_next;
  logic       en_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_next <= 10'd0;
      az_next <= 2'd0;
      en_next <= 1'b0;
    end else begin
      code_next <= ((part == PART_RESET_RAMP) | (part == PART_SIGNAL_RAMP)) ? count : 10'd0;
      az_next[0] <= (part == PART_AUTO_ZERO) & (count < 10'd56);
      az_next[1] <= (part == PART_AUTO_ZERO) & (count < 10'd60);
      en_next <= (part != PART_IDLE);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ramp_code <= 10'd0;
      cmp_az <= 2'd0;
      cmp_en <= 1'b0;
    end else begin
      ramp_code <= code_next;
      cmp_az <= az_next;
      cmp_en <= en_next;
    end
  end

  // window commands
  logic       row_end;
  logic [2:0] cmd_decode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_end <= 1'b0;
    end else begin
      row_end <= last_cycle;
    end
  end

  always_comb begin
    cmd_decode = CMD_IDLE;
    if (row_end) begin
      cmd_decode = CMD_XFER;
    end else begin
      case (part)
        PART_AUTO_ZERO: begin
          if (count == CLEAR_POSITION) begin
            cmd_decode = CMD_CLEAR;
          end
        end
        PART_RESET_RAMP: begin
          cmd_decode = (count == 10'd0) ? CMD_ARM_DOWN : CMD_COUNT;
        end
        PART_SIGNAL_RAMP: begin
          cmd_decode = (count == 10'd0) ? CMD_ARM_UP : CMD_COUNT;
        end
        default: begin
          cmd_decode = CMD_IDLE;
        end
      endcase
    end
  end

  logic [2:0] cmd_delayed;

  if (CMD_DELAY > 0) begin : g_cmd_delay
    logic [2:0] stage [CMD_DELAY];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < CMD_DELAY; i++) begin
          stage[i] <= CMD_IDLE;
        end
      end else begin
        stage[0] <= cmd_decode;
        for (int i = 1; i < CMD_DELAY; i++) begin
          stage[i] <= stage[i - 1];
        end
      end
    end

    assign cmd_delayed = stage[CMD_DELAY - 1];
  end else begin : g_cmd_direct
    assign cmd_delayed = cmd_decode;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_cmd <= CMD_IDLE;
    end else begin
      win_cmd <= cmd_delayed;
    end
  end

  // Row done. XFER sits in the group register three cycles after our output
  // register, so the pulse starts one cycle after that and lasts two cycles
  // to be seen exactly once by clk_buf.
  logic       xfer_out;
  logic [3:0] xfer_pipe;

  assign xfer_out = (win_cmd == CMD_XFER);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xfer_pipe <= 4'd0;
      row_done <= 1'b0;
    end else begin
      xfer_pipe <= {xfer_pipe[2:0], xfer_out};
      row_done <= xfer_pipe[2] | xfer_pipe[3];
    end
  end

  // settings of the finished row, held until the next row ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_msel <= 2'd0;
      done_black <= 16'd0;
    end else if (last_cycle) begin
      done_msel <= row_msel;
      done_black <= row_black;
    end
  end

  // event counters
  logic [15:0] line_drops;
  logic [15:0] rows_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_drops <= 16'd0;
    end else if (line_drop) begin
      line_drops <= line_drops + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_drops_gray <= 16'd0;
    end else begin
      line_drops_gray <= line_drops ^ (line_drops >> 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_done <= 16'd0;
    end else if (xfer_out) begin
      rows_done <= rows_done + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_done_gray <= 16'd0;
    end else begin
      rows_done_gray <= rows_done ^ (rows_done >> 1);
    end
  end

endmodule
