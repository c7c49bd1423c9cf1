// Partition of COLS columns (a multiple of 16, from 80 to 128).
// We register the window command at the pins and once more for each group of
// 16 columns, which also owns the clock gate of its shadow registers. Reads
// pass a word mux in each group, a mux for each half and the output
// register, so rd_data takes a word three edges after its address.
module cadc_part #(
  parameter int COLS = 128
) (
  input  logic [COLS-1:0]              col_cmp,
  input  logic                         clk_ph0,
  input  logic                         clk_ph1,
  input  logic                         clk_ph2,
  input  logic                         clk_ph3,
  input  logic                         rst_n,
  input  logic [2:0]                   win_cmd,
  input  logic                         rd_en,
  input  logic [$clog2(COLS/2)-1:0]    rd_addr,
  output logic [31:0]                  rd_data,
  input  logic                         test_mode,
  input  logic                         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]                   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]                   scan_out
);

  localparam int GROUPS = COLS / 16;

  localparam logic [2:0] CMD_IDLE = 3'd0;
  localparam logic [2:0] CMD_XFER = 3'd5;

  // reset synchronizer, bypassed in test mode
  logic rst_sync_n;
  logic part_rst_n;

  cadc_sync u_rst_sync (
    .clk  (clk_ph0),
    .rst_n(rst_n),
    .d    (1'b1),
    .q    (rst_sync_n)
  );

  assign part_rst_n = test_mode ? rst_n : rst_sync_n;

  // The scan chains are stitched into the netlist, so scan_in stays open here.
  assign scan_out = '0;

  // window command pin register
  logic [2:0] win_cmd_q;

  always_ff @(posedge clk_ph0 or negedge part_rst_n) begin
    if (!part_rst_n) begin
      win_cmd_q <= CMD_IDLE;
    end else begin
      win_cmd_q <= win_cmd;
    end
  end

  // readout pin registers
  logic       rd_en_q;
  logic [5:0] rd_addr_q;

  always_ff @(posedge clk_ph0 or negedge part_rst_n) begin
    if (!part_rst_n) begin
      rd_en_q <= 1'b0;
    end else begin
      rd_en_q <= rd_en;
    end
  end

  always_ff @(posedge clk_ph0) begin
    rd_addr_q <= rd_addr;
  end

  // column groups
  logic [2:0]        group_cmd [GROUPS];
  logic [GROUPS-1:0] group_shadow_clk;
  logic [15:0]       shadow [COLS];
  logic [31:0]       group_word [2][4];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [2:0]  cmd;
    logic [31:0] word [8];
    logic [31:0] read_word;

    always_ff @(posedge clk_ph0 or negedge part_rst_n) begin
      if (!part_rst_n) begin
        cmd <= CMD_IDLE;
      end else begin
        cmd <= win_cmd_q;
      end
    end

    assign group_cmd[g] = cmd;

    cadc_icg u_shadow_icg (
      .clk        (clk_ph0),
      .enable     (cmd == CMD_XFER),
      .test_enable(scan_en),
      .gated_clk  (group_shadow_clk[g])
    );

    // first readout stage, one of the group's eight words
    for (genvar w = 0; w < 8; w++) begin : g_word
      assign word[w] = {shadow[16 * g + 2 * w + 1], shadow[16 * g + 2 * w]};
    end

    always_ff @(posedge clk_ph0) begin
      read_word <= word[rd_addr_q[2:0]];
    end

    assign group_word[g / 4][g % 4] = read_word;
  end

  for (genvar g = GROUPS; g < 8; g++) begin : g_group_absent
    assign group_word[g / 4][g % 4] = '0;
  end

  for (genvar i = 0; i < COLS; i++) begin : g_col
    cadc_col u_col (
      .clk_ph0   (clk_ph0),
      .clk_ph1   (clk_ph1),
      .clk_ph2   (clk_ph2),
      .clk_ph3   (clk_ph3),
      .cmp       (col_cmp[i]),
      .cmd       (group_cmd[i / 16]),
      .shadow_clk(group_shadow_clk[i / 16]),
      .scan_en   (scan_en),
      .shadow    (shadow[i])
    );
  end

  // Second readout stage. Each half of the partition has its own register
  // set that picks one of its four groups, so no path runs across the whole
  // partition in one cycle.
  logic        rd_en_1;
  logic        rd_en_2;
  logic [2:0]  group_sel_1;
  logic        half_sel_2;
  logic [31:0] half_word [2];

  always_ff @(posedge clk_ph0 or negedge part_rst_n) begin
    if (!part_rst_n) begin
      rd_en_1 <= 1'b0;
      rd_en_2 <= 1'b0;
    end else begin
      rd_en_1 <= rd_en_q;
      rd_en_2 <= rd_en_1;
    end
  end

  always_ff @(posedge clk_ph0) begin
    group_sel_1 <= rd_addr_q[5:3];
    half_sel_2  <= group_sel_1[2];
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    always_ff @(posedge clk_ph0) begin
      half_word[h] <= group_word[h][group_sel_1[1:0]];
    end
  end

  // output register, loads only when read data arrives
  always_ff @(posedge clk_ph0 or negedge part_rst_n) begin
    if (!part_rst_n) begin
      rd_data <= '0;
    end else if (rd_en_2) begin
      rd_data <= half_word[half_sel_2];
    end
  end

endmodule
