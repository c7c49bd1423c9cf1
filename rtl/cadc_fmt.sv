// Output formatter on clk_buf. We divide both results of a beat by M with an
// arithmetic shift, subtract the row's black level, saturate to 16 bits and
// queue the beat in an output buffer whose head register drives the stream.
// The row buffer issues a read only against a free buffer entry, so beats
// never need to be stopped inside the pipeline.
module cadc_fmt #(
  parameter int FIFO_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic [31:0] beat_data,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic [1:0]  beat_msel,
  input  logic [15:0] beat_black,
  output logic        beat_credit,
  output logic [31:0] st_data,
  output logic        st_valid,
  output logic        st_first,
  output logic        st_last,
  input  logic        st_ready
);

  localparam int PTR_WIDTH = $clog2(FIFO_DEPTH);

  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7FFF;
    end else if (value < -17'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // divide by M
  logic               shift_valid;
  logic signed [15:0] shift_even;
  logic signed [15:0] shift_odd;
  logic               shift_first;
  logic               shift_last;
  logic signed [15:0] shift_black;
  logic [1:0]         shift_amount;

  assign shift_amount = (beat_msel == 2'd3) ? 2'd2 : beat_msel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
      shift_even <= 16'sd0;
      shift_odd <= 16'sd0;
      shift_first <= 1'b0;
      shift_last <= 1'b0;
      shift_black <= 16'sd0;
    end else begin
      shift_valid <= beat_valid;
      shift_even <= $signed(beat_data[15:0]) >>> shift_amount;
      shift_odd <= $signed(beat_data[31:16]) >>> shift_amount;
      shift_first <= beat_first;
      shift_last <= beat_last;
      shift_black <= $signed(beat_black);
    end
  end

  // black level and saturation
  logic               result_valid;
  logic [31:0]        result_data;
  logic               result_first;
  logic               result_last;
  logic signed [16:0] diff_even;
  logic signed [16:0] diff_odd;

  assign diff_even = 17'(shift_even) - 17'(shift_black);
  assign diff_odd = 17'(shift_odd) - 17'(shift_black);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_data <= 32'd0;
      result_first <= 1'b0;
      result_last <= 1'b0;
    end else begin
      result_valid <= shift_valid;
      result_data <= {saturate(diff_odd), saturate(diff_even)};
      result_first <= shift_first;
      result_last <= shift_last;
    end
  end

  // Output buffer. The head register drives the stream and holds until it is
  // taken. A beat goes straight to the head when the head is free and the
  // queue is empty, otherwise into the queue.
  logic [33:0]          queue [FIFO_DEPTH];
  logic [PTR_WIDTH-1:0] queue_write;
  logic [PTR_WIDTH-1:0] queue_read;
  logic [PTR_WIDTH:0]   queue_count;
  logic                 taken;
  logic                 head_free;
  logic                 queue_empty;
  logic                 head_from_queue;
  logic                 head_from_input;
  logic                 queue_push;

  assign taken = st_valid & st_ready;
  assign head_free = ~st_valid | taken;
  assign queue_empty = (queue_count == '0);
  assign head_from_queue = head_free & ~queue_empty;
  assign head_from_input = head_free & queue_empty & result_valid;
  assign queue_push = result_valid & ~head_from_input;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write] <= {result_last, result_first, result_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (head_from_queue) begin
        queue_read <= queue_read + 1'b1;
      end
      if (queue_push && !head_from_queue) begin
        queue_count <= queue_count + 1'b1;
      end else if (!queue_push && head_from_queue) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_valid <= 1'b0;
      st_data <= 32'd0;
      st_first <= 1'b0;
      st_last <= 1'b0;
    end else if (head_from_queue) begin
      st_valid <= 1'b1;
      {st_last, st_first, st_data} <= queue[queue_read];
    end else if (head_from_input) begin
      st_valid <= 1'b1;
      st_data <= result_data;
      st_first <= result_first;
      st_last <= result_last;
    end else if (taken) begin
      st_valid <= 1'b0;
    end
  end

  // one credit back to the row buffer for each beat taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_credit <= 1'b0;
    end else begin
      beat_credit <= taken;
    end
  end

endmodule
