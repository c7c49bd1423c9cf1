// Row buffer on clk_buf. Each finished row claims the next of eight slots in
// turn, or is dropped when that slot still holds an unsent row, and we copy
// the four partitions' shadow registers into their SRAM pairs in parallel.
// The reader sends full slots in the same order, partition 0 first, and
// issues a read only against a free place in the formatter's output buffer,
// so back-pressure on the stream never loses a beat.
module cadc_rowbuf #(
  parameter int COLS = 128,
  parameter int CREDITS = 9
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          clk_ph0,
  input  logic                          row_done,
  input  logic [1:0]                    done_msel,
  input  logic [15:0]                   done_black,
  output logic                          rd_en,
  output logic [$clog2(COLS/2)-1:0]     rd_addr,
  input  logic [31:0]                   rd_data0,
  input  logic [31:0]                   rd_data1,
  input  logic [31:0]                   rd_data2,
  input  logic [31:0]                   rd_data3,
  output logic                          beat_valid,
  output logic [31:0]                   beat_data,
  output logic                          beat_first,
  output logic                          beat_last,
  output logic [1:0]                    beat_msel,
  output logic [15:0]                   beat_black,
  input  logic                          beat_credit,
  output logic [15:0]                   row_drops_gray
);

  localparam int WORDS = COLS / 2;
  localparam int ADDR_WIDTH = $clog2(WORDS);
  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);
  localparam logic [ADDR_WIDTH-1:0] LAST_WORD = ADDR_WIDTH'(WORDS - 1);

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_WRITING = 2'd1;
  localparam logic [1:0] SLOT_FULL = 2'd2;
  localparam logic [1:0] SLOT_READING = 2'd3;

  // slot table
  logic [1:0]  slot_state [8];
  logic [1:0]  slot_msel [8];
  logic [15:0] slot_black [8];
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;

  // writer
  logic                  done_pending;
  logic                  write_busy;
  logic                  claim;
  logic                  row_drop;
  logic                  write_active;
  logic [2:0]            write_slot;
  logic [ADDR_WIDTH-1:0] write_word;
  logic [2:0]            fetch_en;

  // A row-done event waits while the previous copy is still in flight.
  assign write_busy = write_active | rd_en | (|fetch_en);
  assign claim = done_pending & ~write_busy & (slot_state[write_ptr] == SLOT_FREE);
  assign row_drop = done_pending & ~write_busy & ~claim;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_pending <= 1'b0;
    end else begin
      done_pending <= row_done | (done_pending & write_busy);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_slot <= 3'd0;
      write_word <= '0;
      write_ptr <= 3'd0;
    end else if (claim) begin
      write_active <= 1'b1;
      write_slot <= write_ptr;
      write_word <= '0;
      write_ptr <= write_ptr + 3'd1;
    end else if (write_active) begin
      write_word <= write_word + 1'b1;
      if (write_word == LAST_WORD) begin
        write_active <= 1'b0;
      end
    end
  end

  // Partition reads. rd_en and rd_addr pass the broadcast register, the
  // partition samples them on two clk_ph0 edges and its output register takes
  // the word three edges later, so the word is ready for the SRAM write three
  // clk_buf cycles after our read register.
  logic                  fetch_last;
  logic [2:0]            fetch_slot;
  logic [2:0]            fetch_end;
  logic [ADDR_WIDTH-1:0] fetch_word [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_addr <= '0;
      fetch_last <= 1'b0;
      fetch_slot <= 3'd0;
    end else begin
      rd_en <= write_active;
      rd_addr <= write_word;
      fetch_last <= write_active & (write_word == LAST_WORD);
      fetch_slot <= write_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_en <= 3'd0;
      fetch_end <= 3'd0;
      fetch_word[0] <= '0;
      fetch_word[1] <= '0;
    end else begin
      fetch_en <= {fetch_en[1:0], rd_en};
      fetch_end <= {fetch_end[1:0], fetch_last};
      fetch_word[0] <= rd_addr;
      fetch_word[1] <= fetch_word[0];
    end
  end

  // The partition's output register changes at the rising clk_buf edge. We
  // retime it on clk_ph0 so the SRAM write port sees data that changes only
  // between clk_buf edges, whatever the skew between the two clock trees.
  logic [31:0] rd_data [4];
  logic [31:0] rd_retimed [4];

  assign rd_data[0] = rd_data0;
  assign rd_data[1] = rd_data1;
  assign rd_data[2] = rd_data2;
  assign rd_data[3] = rd_data3;

  for (genvar p = 0; p < 4; p++) begin : g_retime
    always_ff @(posedge clk_ph0) begin
      rd_retimed[p] <= rd_data[p];
    end
  end

  // SRAM write registers, one set beside each pair. No row is claimed while
  // a copy is in flight, so fetch_slot holds for all of it.
  logic [1:0] pair_write_en [4];
  logic [7:0] pair_write_addr [4];

  for (genvar p = 0; p < 4; p++) begin : g_write
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_write_en[p] <= 2'd0;
        pair_write_addr[p] <= 8'd0;
      end else begin
        pair_write_en[p] <= {fetch_en[1] & fetch_slot[2], fetch_en[1] & ~fetch_slot[2]};
        pair_write_addr[p] <= {fetch_slot[1:0], 6'(fetch_word[1])};
      end
    end
  end

  // The write stage holds the last word during fetch_end[2], and the SRAM
  // takes it at the next edge, where the slot becomes readable.
  logic slot_written;

  assign slot_written = fetch_end[2];

  // reader
  logic                    read_active;
  logic                    read_start;
  logic                    read_issue;
  logic [2:0]              read_slot;
  logic [1:0]              read_part;
  logic [ADDR_WIDTH-1:0]   read_word;
  logic [1:0]              read_msel;
  logic [15:0]             read_black;
  logic [CREDIT_WIDTH-1:0] credits;
  logic                    read_first;
  logic                    read_final;

  assign read_start = ~read_active & (slot_state[read_ptr] == SLOT_FULL);
  assign read_issue = read_active & (credits != '0);
  assign read_first = (read_part == 2'd0) & (read_word == '0);
  assign read_final = (read_part == 2'd3) & (read_word == LAST_WORD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_slot <= 3'd0;
      read_part <= 2'd0;
      read_word <= '0;
      read_msel <= 2'd0;
      read_black <= 16'd0;
      read_ptr <= 3'd0;
    end else if (read_start) begin
      read_active <= 1'b1;
      read_slot <= read_ptr;
      read_part <= 2'd0;
      read_word <= '0;
      read_msel <= slot_msel[read_ptr];
      read_black <= slot_black[read_ptr];
      read_ptr <= read_ptr + 3'd1;
    end else if (read_issue) begin
      if (read_word == LAST_WORD) begin
        read_word <= '0;
        read_part <= read_part + 2'd1;
      end else begin
        read_word <= read_word + 1'b1;
      end
      if (read_final) begin
        read_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDIT_WIDTH'(CREDITS);
    end else if (read_issue && !beat_credit) begin
      credits <= credits - 1'b1;
    end else if (!read_issue && beat_credit) begin
      credits <= credits + 1'b1;
    end
  end

  // SRAM read registers, one set beside each pair
  logic [1:0] pair_read_en [4];
  logic [7:0] pair_read_addr [4];

  for (genvar p = 0; p < 4; p++) begin : g_read
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_read_en[p] <= 2'd0;
        pair_read_addr[p] <= 8'd0;
      end else begin
        pair_read_en[p] <= {2{read_issue & (read_part == 2'(p))}} & {read_slot[2], ~read_slot[2]};
        pair_read_addr[p] <= {read_slot[1:0], 6'(read_word)};
      end
    end
  end

  // Read tags follow each word to the beat register. Tag 0 is beside the
  // SRAM read registers, tag 1 covers the SRAM access and tag 2 the pair data
  // registers.
  logic        tag_valid [3];
  logic [1:0]  tag_part [3];
  logic        tag_hi [3];
  logic        tag_first [3];
  logic        tag_last [3];
  logic [2:0]  tag_slot [3];
  logic [1:0]  tag_msel [3];
  logic [15:0] tag_black [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        tag_valid[i] <= 1'b0;
        tag_part[i] <= 2'd0;
        tag_hi[i] <= 1'b0;
        tag_first[i] <= 1'b0;
        tag_last[i] <= 1'b0;
        tag_slot[i] <= 3'd0;
        tag_msel[i] <= 2'd0;
        tag_black[i] <= 16'd0;
      end
    end else begin
      tag_valid[0] <= read_issue;
      tag_part[0] <= read_part;
      tag_hi[0] <= read_slot[2];
      tag_first[0] <= read_first;
      tag_last[0] <= read_final;
      tag_slot[0] <= read_slot;
      tag_msel[0] <= read_msel;
      tag_black[0] <= read_black;
      for (int i = 1; i < 3; i++) begin
        tag_valid[i] <= tag_valid[i - 1];
        tag_part[i] <= tag_part[i - 1];
        tag_hi[i] <= tag_hi[i - 1];
        tag_first[i] <= tag_first[i - 1];
        tag_last[i] <= tag_last[i - 1];
        tag_slot[i] <= tag_slot[i - 1];
        tag_msel[i] <= tag_msel[i - 1];
        tag_black[i] <= tag_black[i - 1];
      end
    end
  end

  // The last read of a slot is in the read registers during tag 0, and the
  // SRAM takes it at the next edge, where the slot is freed.
  logic       slot_read;
  logic [2:0] slot_read_index;

  assign slot_read = tag_valid[0] & tag_last[0];
  assign slot_read_index = tag_slot[0];

  // memories
  logic [31:0] sram_read_data [8];

  cadc_sram_256x32 u_sram0 (
    .clk_write (clk),
    .write_en  (pair_write_en[0][0]),
    .write_addr(pair_write_addr[0]),
    .write_data(rd_retimed[0]),
    .clk_read  (clk),
    .read_en   (pair_read_en[0][0]),
    .read_addr (pair_read_addr[0]),
    .read_data (sram_read_data[0])
  );

  cadc_sram_256x32 u_sram1 (
    .clk_write (clk),
    .write_en  (pair_write_en[0][1]),
    .write_addr(pair_write_addr[0]),
    .write_data(rd_retimed[0]),
    .clk_read  (clk),
    .read_en   (pair_read_en[0][1]),
    .read_addr (pair_read_addr[0]),
    .read_data (sram_read_data[1])
  );

  cadc_sram_256x32 u_sram2 (
    .clk_write (clk),
    .write_en  (pair_write_en[1][0]),
    .write_addr(pair_write_addr[1]),
    .write_data(rd_retimed[1]),
    .clk_read  (clk),
    .read_en   (pair_read_en[1][0]),
    .read_addr (pair_read_addr[1]),
    .read_data (sram_read_data[2])
  );

  cadc_sram_256x32 u_sram3 (
    .clk_write (clk),
    .write_en  (pair_write_en[1][1]),
    .write_addr(pair_write_addr[1]),
    .write_data(rd_retimed[1]),
    .clk_read  (clk),
    .read_en   (pair_read_en[1][1]),
    .read_addr (pair_read_addr[1]),
    .read_data (sram_read_data[3])
  );

  cadc_sram_256x32 u_sram4 (
    .clk_write (clk),
    .write_en  (pair_write_en[2][0]),
    .write_addr(pair_write_addr[2]),
    .write_data(rd_retimed[2]),
    .clk_read  (clk),
    .read_en   (pair_read_en[2][0]),
    .read_addr (pair_read_addr[2]),
    .read_data (sram_read_data[4])
  );

  cadc_sram_256x32 u_sram5 (
    .clk_write (clk),
    .write_en  (pair_write_en[2][1]),
    .write_addr(pair_write_addr[2]),
    .write_data(rd_retimed[2]),
    .clk_read  (clk),
    .read_en   (pair_read_en[2][1]),
    .read_addr (pair_read_addr[2]),
    .read_data (sram_read_data[5])
  );

  cadc_sram_256x32 u_sram6 (
    .clk_write (clk),
    .write_en  (pair_write_en[3][0]),
    .write_addr(pair_write_addr[3]),
    .write_data(rd_retimed[3]),
    .clk_read  (clk),
    .read_en   (pair_read_en[3][0]),
    .read_addr (pair_read_addr[3]),
    .read_data (sram_read_data[6])
  );

  cadc_sram_256x32 u_sram7 (
    .clk_write (clk),
    .write_en  (pair_write_en[3][1]),
    .write_addr(pair_write_addr[3]),
    .write_data(rd_retimed[3]),
    .clk_read  (clk),
    .read_en   (pair_read_en[3][1]),
    .read_addr (pair_read_addr[3]),
    .read_data (sram_read_data[7])
  );

  // read data registers, one beside each pair
  logic [31:0] pair_data [4];

  for (genvar p = 0; p < 4; p++) begin : g_pair_data
    always_ff @(posedge clk) begin
      if (tag_valid[1] && (tag_part[1] == 2'(p))) begin
        pair_data[p] <= tag_hi[1] ? sram_read_data[2 * p + 1] : sram_read_data[2 * p];
      end
    end
  end

  // beat register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_data <= 32'd0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      beat_msel <= 2'd0;
      beat_black <= 16'd0;
    end else begin
      beat_valid <= tag_valid[2];
      beat_data <= pair_data[tag_part[2]];
      beat_first <= tag_first[2];
      beat_last <= tag_last[2];
      beat_msel <= tag_msel[2];
      beat_black <= tag_black[2];
    end
  end

  // slot states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        slot_state[s] <= SLOT_FREE;
        slot_msel[s] <= 2'd0;
        slot_black[s] <= 16'd0;
      end
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (claim && (write_ptr == 3'(s))) begin
          slot_state[s] <= SLOT_WRITING;
          slot_msel[s] <= done_msel;
          slot_black[s] <= done_black;
        end else if (slot_written && (fetch_slot == 3'(s))) begin
          slot_state[s] <= SLOT_FULL;
        end else if (read_start && (read_ptr == 3'(s))) begin
          slot_state[s] <= SLOT_READING;
        end else if (slot_read && (slot_read_index == 3'(s))) begin
          slot_state[s] <= SLOT_FREE;
        end
      end
    end
  end

  // dropped rows
  logic [15:0] row_drops;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_drops <= 16'd0;
    end else if (row_drop) begin
      row_drops <= row_drops + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_drops_gray <= 16'd0;
    end else begin
      row_drops_gray <= row_drops ^ (row_drops >> 1);
    end
  end

endmodule
