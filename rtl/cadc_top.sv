// Column ADC back end: four partitions, row sequencer, row buffer and stream
module cadc_top (
  input  logic [511:0]      col_cmp,
  output logic [9:0]        ramp_code,
  output logic [1:0]        cmp_az,
  output logic              cmp_en,
  output logic [31:0]       st_data,
  output logic              st_valid,
  output logic              st_first,
  output logic              st_last,
  input  logic              st_ready,
  output logic              st_clk,
  input  logic              reg_req,
  input  logic              reg_we,
  input  logic [7:0]        reg_addr,
  input  logic [15:0]       reg_wdata,
  output logic              reg_ack,
  output logic [15:0]       reg_rdata,
  input  logic              line_start,
  input  logic              rst_n,
  input  logic              ref_clk,
  input  logic              scan_clk,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [3:0]        scan_in,
  output logic [3:0]        scan_out
);

  // The partition is hardened once at its default width, so the top never
  // overrides it and only follows it here.
  localparam int COLS = 128;

  localparam int ADDR_WIDTH = $clog2(COLS / 2);
  localparam int STREAM_FIFO = 8;

  // clocks and resets
  logic clk_ph0;
  logic clk_ph1;
  logic clk_ph2;
  logic clk_ph3;
  logic clk_buf;
  logic clk_ref;
  logic rst_ref_n;
  logic rst_ph0_n;
  logic rst_buf_n;
  logic pll_lock;
  logic pll_en;
  logic [2:0] pll_trim;
  logic soft_rst;

  cadc_clkrst u_clkrst (
    .ref_clk  (ref_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .rst_n    (rst_n),
    .soft_rst (soft_rst),
    .pll_en   (pll_en),
    .pll_trim (pll_trim),
    .clk_ph0  (clk_ph0),
    .clk_ph1  (clk_ph1),
    .clk_ph2  (clk_ph2),
    .clk_ph3  (clk_ph3),
    .clk_buf  (clk_buf),
    .clk_ref  (clk_ref),
    .rst_ref_n(rst_ref_n),
    .rst_ph0_n(rst_ph0_n),
    .rst_buf_n(rst_buf_n),
    .pll_lock (pll_lock)
  );

  assign st_clk = clk_buf;

  // register port
  logic        set_req;
  logic        set_enable;
  logic [1:0]  set_msel;
  logic [15:0] set_black;
  logic        set_ack;
  logic        set_want;
  logic [15:0] line_drops_gray;
  logic [15:0] row_drops_gray;
  logic [15:0] rows_done_gray;

  cadc_regs u_regs (
    .clk            (clk_ref),
    .rst_n          (rst_ref_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .pll_lock       (pll_lock),
    .pll_en         (pll_en),
    .pll_trim       (pll_trim),
    .soft_rst       (soft_rst),
    .set_req        (set_req),
    .set_enable     (set_enable),
    .set_msel       (set_msel),
    .set_black      (set_black),
    .set_ack        (set_ack),
    .set_want       (set_want),
    .line_drops_gray(line_drops_gray),
    .row_drops_gray (row_drops_gray),
    .rows_done_gray (rows_done_gray)
  );

  // row sequencer
  logic [2:0]  seq_win_cmd;
  logic        row_done;
  logic [1:0]  done_msel;
  logic [15:0] done_black;

  cadc_seq u_seq (
    .clk            (clk_ph0),
    .rst_n          (rst_ph0_n),
    .line_start     (line_start),
    .set_req        (set_req),
    .set_enable     (set_enable),
    .set_msel       (set_msel),
    .set_black      (set_black),
    .set_ack        (set_ack),
    .set_want       (set_want),
    .ramp_code      (ramp_code),
    .cmp_az         (cmp_az),
    .cmp_en         (cmp_en),
    .win_cmd        (seq_win_cmd),
    .row_done       (row_done),
    .done_msel      (done_msel),
    .done_black     (done_black),
    .line_drops_gray(line_drops_gray),
    .rows_done_gray (rows_done_gray)
  );

  // row buffer
  logic                  buf_rd_en;
  logic [ADDR_WIDTH-1:0] buf_rd_addr;
  logic [31:0]           part_rd_data [4];
  logic                  beat_valid;
  logic [31:0]           beat_data;
  logic                  beat_first;
  logic                  beat_last;
  logic [1:0]            beat_msel;
  logic [15:0]           beat_black;
  logic                  beat_credit;

  cadc_rowbuf #(
    .COLS   (COLS),
    .CREDITS(STREAM_FIFO + 1)
  ) u_rowbuf (
    .clk           (clk_buf),
    .rst_n         (rst_buf_n),
    .clk_ph0       (clk_ph0),
    .row_done      (row_done),
    .done_msel     (done_msel),
    .done_black    (done_black),
    .rd_en         (buf_rd_en),
    .rd_addr       (buf_rd_addr),
    .rd_data0      (part_rd_data[0]),
    .rd_data1      (part_rd_data[1]),
    .rd_data2      (part_rd_data[2]),
    .rd_data3      (part_rd_data[3]),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_msel     (beat_msel),
    .beat_black    (beat_black),
    .beat_credit   (beat_credit),
    .row_drops_gray(row_drops_gray)
  );

  // output formatter
  cadc_fmt #(
    .FIFO_DEPTH(STREAM_FIFO)
  ) u_fmt (
    .clk        (clk_buf),
    .rst_n      (rst_buf_n),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_first (beat_first),
    .beat_last  (beat_last),
    .beat_msel  (beat_msel),
    .beat_black (beat_black),
    .beat_credit(beat_credit),
    .st_data    (st_data),
    .st_valid   (st_valid),
    .st_first   (st_first),
    .st_last    (st_last),
    .st_ready   (st_ready)
  );

  // broadcast registers beside each partition
  logic [2:0]            part_win_cmd [4];
  logic                  part_rd_en [4];
  logic [ADDR_WIDTH-1:0] part_rd_addr [4];

  cadc_bcast #(
    .ADDR_WIDTH(ADDR_WIDTH)
  ) u_bcast0 (
    .clk_ph0   (clk_ph0),
    .rst_ph0_n (rst_ph0_n),
    .clk_buf   (clk_buf),
    .rst_buf_n (rst_buf_n),
    .win_cmd_in(seq_win_cmd),
    .rd_en_in  (buf_rd_en),
    .rd_addr_in(buf_rd_addr),
    .win_cmd   (part_win_cmd[0]),
    .rd_en     (part_rd_en[0]),
    .rd_addr   (part_rd_addr[0])
  );

  cadc_bcast #(
    .ADDR_WIDTH(ADDR_WIDTH)
  ) u_bcast1 (
    .clk_ph0   (clk_ph0),
    .rst_ph0_n (rst_ph0_n),
    .clk_buf   (clk_buf),
    .rst_buf_n (rst_buf_n),
    .win_cmd_in(seq_win_cmd),
    .rd_en_in  (buf_rd_en),
    .rd_addr_in(buf_rd_addr),
    .win_cmd   (part_win_cmd[1]),
    .rd_en     (part_rd_en[1]),
    .rd_addr   (part_rd_addr[1])
  );

  cadc_bcast #(
    .ADDR_WIDTH(ADDR_WIDTH)
  ) u_bcast2 (
    .clk_ph0   (clk_ph0),
    .rst_ph0_n (rst_ph0_n),
    .clk_buf   (clk_buf),
    .rst_buf_n (rst_buf_n),
    .win_cmd_in(seq_win_cmd),
    .rd_en_in  (buf_rd_en),
    .rd_addr_in(buf_rd_addr),
    .win_cmd   (part_win_cmd[2]),
    .rd_en     (part_rd_en[2]),
    .rd_addr   (part_rd_addr[2])
  );

  cadc_bcast #(
    .ADDR_WIDTH(ADDR_WIDTH)
  ) u_bcast3 (
    .clk_ph0   (clk_ph0),
    .rst_ph0_n (rst_ph0_n),
    .clk_buf   (clk_buf),
    .rst_buf_n (rst_buf_n),
    .win_cmd_in(seq_win_cmd),
    .rd_en_in  (buf_rd_en),
    .rd_addr_in(buf_rd_addr),
    .win_cmd   (part_win_cmd[3]),
    .rd_en     (part_rd_en[3]),
    .rd_addr   (part_rd_addr[3])
  );

  // Partitions, left to right. The scan chains run from the top's scan_in
  // through u_part0 to u_part3 and out to scan_out.
  logic [3:0] chain [5];

  assign chain[0] = scan_in;
  assign scan_out = chain[4];

  cadc_part u_part0 (
    .col_cmp  (col_cmp[0*COLS +: COLS]),
    .clk_ph0  (clk_ph0),
    .clk_ph1  (clk_ph1),
    .clk_ph2  (clk_ph2),
    .clk_ph3  (clk_ph3),
    .rst_n    (rst_ph0_n),
    .win_cmd  (part_win_cmd[0]),
    .rd_en    (part_rd_en[0]),
    .rd_addr  (part_rd_addr[0]),
    .rd_data  (part_rd_data[0]),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (chain[0]),
    .scan_out (chain[1])
  );

  cadc_part u_part1 (
    .col_cmp  (col_cmp[1*COLS +: COLS]),
    .clk_ph0  (clk_ph0),
    .clk_ph1  (clk_ph1),
    .clk_ph2  (clk_ph2),
    .clk_ph3  (clk_ph3),
    .rst_n    (rst_ph0_n),
    .win_cmd  (part_win_cmd[1]),
    .rd_en    (part_rd_en[1]),
    .rd_addr  (part_rd_addr[1]),
    .rd_data  (part_rd_data[1]),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (chain[1]),
    .scan_out (chain[2])
  );

  cadc_part u_part2 (
    .col_cmp  (col_cmp[2*COLS +: COLS]),
    .clk_ph0  (clk_ph0),
    .clk_ph1  (clk_ph1),
    .clk_ph2  (clk_ph2),
    .clk_ph3  (clk_ph3),
    .rst_n    (rst_ph0_n),
    .win_cmd  (part_win_cmd[2]),
    .rd_en    (part_rd_en[2]),
    .rd_addr  (part_rd_addr[2]),
    .rd_data  (part_rd_data[2]),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (chain[2]),
    .scan_out (chain[3])
  );

  cadc_part u_part3 (
    .col_cmp  (col_cmp[3*COLS +: COLS]),
    .clk_ph0  (clk_ph0),
    .clk_ph1  (clk_ph1),
    .clk_ph2  (clk_ph2),
    .clk_ph3  (clk_ph3),
    .rst_n    (rst_ph0_n),
    .win_cmd  (part_win_cmd[3]),
    .rd_en    (part_rd_en[3]),
    .rd_addr  (part_rd_addr[3]),
    .rd_data  (part_rd_data[3]),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (chain[3]),
    .scan_out (chain[4])
  );

endmodule
