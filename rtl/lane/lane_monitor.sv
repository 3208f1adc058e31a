// Measures how far the output ideal clock of a lane drifts from the input ideal clock over each frame pair.
module lane_monitor #(
  parameter int FFT_LOG2N = 12
) (
  input  logic               clk_proc,
  input  logic               rst_proc,

  // LOOP RECORDS, INDEX 0 = CHANNEL A, 1 = CHANNEL B
  input  logic [1:0]         rec_valid,
  input  logic [1:0][39:0]   rec_ideal,     // Q16.24

  // FRAMER
  input  logic [1:0]         range,         // 0 full, 1 the 10 kHz range, 2 and 3 the 1 kHz range
  input  logic               arm,
  input  logic               disarm,
  input  logic [15:0]        arm_start,
  input  logic [31:0]        limit,         // LSB 2^-24 sample
  output logic               result_valid,
  output logic               result_flag,
  output logic [31:0]        result_difference
);

  localparam int SIZE = 1 << FFT_LOG2N;
  localparam int COUNT_WIDTH = FFT_LOG2N + 8;

  // The window runs from the first to the last sample of the frame. A decimated sample stands for 16 or 256
  // loop records, so that window is 16 (N - 1) + 1 or 256 (N - 1) + 1 records long.
  localparam logic [COUNT_WIDTH-1:0] FULL_LAST = COUNT_WIDTH'(SIZE - 1);
  localparam logic [COUNT_WIDTH-1:0] DECIMATED_LAST = COUNT_WIDTH'(16 * (SIZE - 1));
  localparam logic [COUNT_WIDTH-1:0] LOW_LAST = COUNT_WIDTH'(256 * (SIZE - 1));

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    WAITING = 2'd1,
    SUMMING = 2'd2,
    DONE = 2'd3
  } window_t;

  window_t [1:0]             state;
  logic [1:0][COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0]    count_last;
  logic [1:0][39:0]          first, last;
  logic [15:0]               start;
  logic [1:0][15:0]          rec_time;
  logic                      span_step, difference_step, compare_step;
  logic [39:0]               span_a, span_b;
  logic signed [39:0]        difference;
  logic [39:0]               magnitude;

  // WINDOWS
  assign rec_time[0] = rec_ideal[0][39:24];
  assign rec_time[1] = rec_ideal[1][39:24];

  always_ff @(posedge clk_proc) begin
    if (rst_proc || disarm) begin
      state <= '{IDLE, IDLE};
    end else if (arm) begin
      state <= '{WAITING, WAITING};
      start <= arm_start;
      case (range)
        2'd0: count_last <= FULL_LAST;
        2'd1: count_last <= DECIMATED_LAST;
        default: count_last <= LOW_LAST;
      endcase
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (rec_valid[c]) begin
          case (state[c])
            WAITING: begin
              if (rec_time[c] - start < 16'h8000) begin
                first[c] <= rec_ideal[c];
                last[c] <= rec_ideal[c];
                count[c] <= 1;
                state[c] <= (SIZE == 1) ? DONE : SUMMING;
              end
            end
            SUMMING: begin
              last[c] <= rec_ideal[c];
              count[c] <= count[c] + 1'b1;
              if (count[c] == count_last) state[c] <= DONE;
            end
            default: ;
          endcase
        end
      end
    end
  end

  // RESULT
  always_ff @(posedge clk_proc) begin
    if (rst_proc || disarm || arm) begin
      span_step <= 1'b0;
      difference_step <= 1'b0;
      compare_step <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      span_step <= state[0] == DONE && state[1] == DONE && !span_step && !difference_step && !compare_step
                   && !result_valid;
      difference_step <= span_step;
      compare_step <= difference_step;
      if (compare_step) result_valid <= 1'b1;
    end
  end

  // The spans wrap with the 2^16-sample ideal time, and a window of the 1 kHz range spans several wraps. Their
  // difference is therefore taken modulo 2^40 and read as signed, which is exact below 2^15 samples of drift.
  // The result registers are reset because the host reads the difference before the first pair.
  always_ff @(posedge clk_proc) begin
    span_a <= last[0] - first[0];
    span_b <= last[1] - first[1];
    if (rst_proc) begin
      difference <= '0;
      magnitude <= '0;
    end else begin
      if (span_step) difference <= $signed(span_b - span_a);
      if (difference_step) magnitude <= difference[39] ? $unsigned(-difference) : $unsigned(difference);
    end
  end

  // A flag needs the magnitude strictly above the limit.
  always_comb begin
    result_flag = magnitude[39:32] != '0 || magnitude[31:0] > limit;
    if (&difference[39:31] || ~|difference[39:31]) result_difference = difference[31:0];
    else result_difference = difference[39] ? 32'h8000_0000 : 32'h7FFF_FFFF;
  end

endmodule
