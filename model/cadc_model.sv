// Reference model of the column results and the output stream
package cadc_model_pkg;

  localparam int COLUMNS = 512;
  localparam int BEATS = COLUMNS / 2;
  localparam int MAX_SAMPLES = 4;
  localparam int RESET_CODES = 128;
  localparam int SIGNAL_CODES = 1024;

  // A flip sample of NEVER, or any index past the window, means no high sample
  localparam int NEVER = -1;

  // Interface timing. Each pair is the range that the interface allows.
  localparam int SET_TAKE_IDLE_REF = 2;     // holding register loaded after a write, transfer idle
  localparam int SET_TAKE_QUEUED_REF = 11;  // the same behind a transfer already on its way
  localparam int SET_BUSY_FALL_REF = 3;     // SET_BUSY low after the holding register is loaded
  localparam int RESEND_START_REF = 4;      // resend after a core reset starts within this
  localparam int LOCK_SYNC_MIN_REF = 2;     // a read returns the lock of this many edges before
  localparam int LOCK_SYNC_MAX_REF = 3;
  localparam int RELOCK_REF = 8;            // PLL model: lock returns after eight good periods
  localparam int RELEASE_MIN_EDGES = 2;     // core reset release on this edge of its clock
  localparam int RELEASE_MAX_EDGES = 3;
  localparam int TAKE_DROP_CYCLES = 6;      // a third edge this early before cycle 0 is dropped
  localparam int TAKE_WAIT_CYCLES = 5;      // and one later than this waits
  localparam int FIRST_VALID_MIN = 157;     // row end to st_valid, empty buffer, ph0 cycles
  localparam int FIRST_VALID_MAX = 158;
  localparam int CLAIM_MIN_BUF = 1;         // XFER end to the claim edge, clk_buf cycles
  localparam int CLAIM_MAX_BUF = 2;
  localparam int READ_AHEAD_BEATS = 9;      // beats of a freed slot still in the formatter
  localparam int FREE_AFTER_CREDIT_BUF = 3; // slot free after the credit of that many beats back
  localparam int FREE_BEFORE_LAST_BUF = 6;  // and before its last beat is taken
  localparam int SCAN_RESET_STILL_NS = 16;  // scan_clk still after an rst_n change in test mode

  typedef logic signed [15:0] result_t;
  typedef int flips_t [MAX_SAMPLES];
  typedef result_t results_t [COLUMNS];

  typedef struct packed {
    logic [31:0] data;
    logic        first;
    logic        last;
  } beat_t;

  typedef beat_t beats_t [BEATS];

  // Window time of one ramp
  function automatic int window_time(int flip, int codes);
    if (flip < 0 || flip >= 4 * codes)
      return 4 * codes;
    return flip;
  endfunction

  function automatic int samples_of_msel(int msel);
    case (msel)
      0: return 1;
      1: return 2;
      default: return 4;
    endcase
  endfunction

  function automatic int shift_of(int samples);
    case (samples)
      1: return 0;
      2: return 1;
      default: return 2;
    endcase
  endfunction

  // Column accumulator after M reset and M signal ramps
  function automatic result_t column_result(int samples, flips_t reset_flips, flips_t signal_flips);
    int sum;
    sum = 0;
    for (int k = 0; k < samples; k++) begin
      sum += window_time(signal_flips[k], SIGNAL_CODES);
      sum -= window_time(reset_flips[k], RESET_CODES);
    end
    return result_t'(sum);
  endfunction

  // Formatter: divide by M, subtract the black level, saturate
  function automatic result_t format_result(result_t accumulated, int samples, result_t black);
    int quotient;
    int difference;
    quotient = int'(accumulated) >>> shift_of(samples);
    difference = quotient - int'(black);
    if (difference > 32767)
      difference = 32767;
    if (difference < -32768)
      difference = -32768;
    return result_t'(difference);
  endfunction

  // Expected beats of one row from its accumulated column results
  function automatic void row_beats(input results_t accumulated, input int samples, input result_t black,
                                    output beats_t beats);
    for (int b = 0; b < BEATS; b++) begin
      beats[b].data = {format_result(accumulated[2 * b + 1], samples, black),
                       format_result(accumulated[2 * b], samples, black)};
      beats[b].first = (b == 0);
      beats[b].last = (b == BEATS - 1);
    end
  endfunction

endpackage
