// Register port on clk_ref. We serve the four-phase host handshake, keep the
// register map and PLL controls, and send {ENABLE, MSEL, BLACK} to the core
// as one held set over a level request and acknowledge. A write during a
// transfer, or a request from the core after its reset, queues one more
// transfer. Event counters arrive in Gray code and are read back in binary.
module cadc_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  input  logic        pll_lock,
  output logic        pll_en,
  output logic [2:0]  pll_trim,
  output logic        soft_rst,
  output logic        set_req,
  output logic        set_enable,
  output logic [1:0]  set_msel,
  output logic [15:0] set_black,
  input  logic        set_ack,
  input  logic        set_want,
  input  logic [15:0] line_drops_gray,
  input  logic [15:0] row_drops_gray,
  input  logic [15:0] rows_done_gray
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_BLACK = 8'h02;
  localparam logic [7:0] ADDR_PLL = 8'h03;
  localparam logic [7:0] ADDR_RESET = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h05;
  localparam logic [7:0] ADDR_LINE_DROPS = 8'h06;
  localparam logic [7:0] ADDR_ROW_DROPS = 8'h07;
  localparam logic [7:0] ADDR_ROWS_DONE = 8'h08;

  localparam logic [15:0] BLOCK_ID = 16'hCAD1;

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] value;
    value[15] = gray[15];
    for (int i = 14; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  // synchronizers
  logic        req_sync;
  logic        ack_sync;
  logic        want_sync;
  logic [15:0] line_drops_sync;
  logic [15:0] row_drops_sync;
  logic [15:0] rows_done_sync;

  cadc_sync u_sync_req (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (reg_req),
    .q    (req_sync)
  );

  cadc_sync u_sync_set_ack (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (set_ack),
    .q    (ack_sync)
  );

  cadc_sync u_sync_set_want (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (set_want),
    .q    (want_sync)
  );

  for (genvar i = 0; i < 16; i++) begin : g_count_sync
    cadc_sync u_sync_line_drops (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (line_drops_gray[i]),
      .q    (line_drops_sync[i])
    );

    cadc_sync u_sync_row_drops (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (row_drops_gray[i]),
      .q    (row_drops_sync[i])
    );

    cadc_sync u_sync_rows_done (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (rows_done_gray[i]),
      .q    (rows_done_sync[i])
    );
  end

  // access decode
  logic access;
  logic write;
  logic write_settings;

  assign access = req_sync & ~reg_ack;
  assign write = access & reg_we;
  assign write_settings = write & ((reg_addr == ADDR_CTRL) | (reg_addr == ADDR_BLACK));

  // registers
  logic        ctrl_enable;
  logic [1:0]  ctrl_msel;
  logic [15:0] black;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_msel <= 2'd0;
      black <= 16'd0;
      pll_en <= 1'b0;
      pll_trim <= 3'd4;
      soft_rst <= 1'b0;
    end else if (write) begin
      case (reg_addr)
        ADDR_CTRL: begin
          ctrl_enable <= reg_wdata[0];
          ctrl_msel <= (reg_wdata[2:1] == 2'd3) ? 2'd2 : reg_wdata[2:1];
        end
        ADDR_BLACK: begin
          black <= reg_wdata;
        end
        ADDR_PLL: begin
          pll_en <= reg_wdata[0];
          pll_trim <= reg_wdata[3:1];
        end
        ADDR_RESET: begin
          soft_rst <= reg_wdata[0];
        end
        default: begin
        end
      endcase
    end
  end

  // settings transfer
  logic set_pending;
  logic set_idle;
  logic set_start;
  logic set_busy;

  // While the lock or SOFT_RST holds the core in reset, no transfer starts
  // and one under way is dropped and marked pending. Otherwise a set loaded
  // before or during the reset would reach the core first after the release,
  // and a row could start with it although newer values were written.
  logic core_held;
  logic want_taken;

  assign core_held = soft_rst | ~pll_lock;
  assign want_taken = want_sync & ~core_held;
  assign set_idle = ~set_req & ~ack_sync;
  assign set_start = set_idle & ~core_held & (set_pending | want_taken);
  assign set_busy = set_pending | (set_req & ~ack_sync);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_pending <= 1'b0;
    end else if (write_settings || (core_held && set_req)) begin
      set_pending <= 1'b1;
    end else if (set_start) begin
      set_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_req <= 1'b0;
    end else if (core_held) begin
      set_req <= 1'b0;
    end else if (set_start) begin
      set_req <= 1'b1;
    end else if (ack_sync) begin
      set_req <= 1'b0;
    end
  end

  // held from the rise of set_req until the core acknowledges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_enable <= 1'b0;
      set_msel <= 2'd0;
      set_black <= 16'd0;
    end else if (set_start) begin
      set_enable <= ctrl_enable;
      set_msel <= ctrl_msel;
      set_black <= black;
    end
  end

  // read data
  logic [15:0] read_value;

  always_comb begin
    case (reg_addr)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_CTRL: read_value = {13'd0, ctrl_msel, ctrl_enable};
      ADDR_BLACK: read_value = black;
      ADDR_PLL: read_value = {12'd0, pll_trim, pll_en};
      ADDR_RESET: read_value = {15'd0, soft_rst};
      ADDR_STATUS: read_value = {14'd0, set_busy, pll_lock};
      ADDR_LINE_DROPS: read_value = gray_to_binary(line_drops_sync);
      ADDR_ROW_DROPS: read_value = gray_to_binary(row_drops_sync);
      ADDR_ROWS_DONE: read_value = gray_to_binary(rows_done_sync);
      default: read_value = 16'd0;
    endcase
  end

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 16'd0;
    end else if (access) begin
      reg_ack <= 1'b1;
      if (!reg_we) begin
        reg_rdata <= read_value;
      end
    end else if (!req_sync) begin
      reg_ack <= 1'b0;
    end
  end

endmodule
