// Reference model of the column results and the output stream
package cadc_model_pkg;

  localparam int COLUMNS = 512;
  localparam int BEATS = COLUMNS / 2;
  localparam int MAX_SAMPLES = 4;
  localparam int RESET_CODES = 128;
  localparam int SIGNAL_CODES = 1024;

  // A flip sample of NEVER, or any index past the window, means no high sample
  localparam int NEVER = -1;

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
