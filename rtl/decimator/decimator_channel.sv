// Fourth-order CIC decimator by 16 for the TIE and reference words of one channel.
module decimator_channel (
  input  logic               clk_proc,
  input  logic               rst_proc,

  // STAGE 0 RECORD
  input  logic               in_valid,
  input  logic signed [15:0] in_tie,
  input  logic signed [15:0] in_ref,
  input  logic               group_end,      // this record is the last of its group
  input  logic               group_emit,
  input  logic [15:0]        group_time,
  input  logic               kill,           // drop every group in flight
  input  logic [1:0]         tie_shift,

  // GROUP RESULT
  output logic               done,
  output logic               done_emit,
  output logic signed [15:0] done_tie,
  output logic signed [15:0] done_ref,
  output logic               done_saturated,
  output logic [15:0]        done_time
);

  localparam int STAGES = 4;

  // INTEGRATORS
  // Each stage adds the value that the stage before it holds after the same
  // record, one cycle later, so the cascade is exact and needs one adder per
  // stage and cycle. Sums wrap modulo 2^32, which the combs undo.
  logic [STAGES-1:0]       stage_valid, token_end, token_emit;
  logic [STAGES-1:0][15:0] token_time;
  logic [STAGES-1:0][31:0] tie_sum, ref_sum;

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      stage_valid <= '0;
      token_end <= '0;
      token_emit <= '0;
      tie_sum <= '0;
      ref_sum <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], in_valid};
      token_end <= {token_end[STAGES-2:0], group_end};
      token_emit <= {token_emit[STAGES-2:0], group_emit} & ~{STAGES{kill}};

      if (in_valid) begin
        tie_sum[0] <= tie_sum[0] + 32'(in_tie);
        ref_sum[0] <= ref_sum[0] + 32'(in_ref);
      end
      for (int k = 1; k < STAGES; k++) begin
        if (stage_valid[k-1]) begin
          tie_sum[k] <= tie_sum[k] + tie_sum[k-1];
          ref_sum[k] <= ref_sum[k] + ref_sum[k-1];
        end
      end
    end
    token_time <= {token_time[STAGES-2:0], group_time};
  end

  // COMBS
  // One comb per cycle on a shared subtractor, with the four delays in a small
  // memory, then one cycle to add the rounding bit. Groups are at least 16
  // cycles apart, so a group is done long before the next one arrives.
  localparam logic [2:0] ROUND_STEP = 3'd4;
  localparam logic [2:0] DONE_STEP = 3'd5;

  logic [31:0] tie_delay [STAGES];
  logic [31:0] ref_delay [STAGES];
  logic [32:0] tie_comb;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] ref_comb;                 // bits below the rounding bit are dropped
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  step;
  logic        busy, emit, combing;
  logic [15:0] time_held;

  assign combing = busy && step < ROUND_STEP;

  initial begin
    for (int k = 0; k < STAGES; k++) begin
      tie_delay[k] = '0;
      ref_delay[k] = '0;
    end
  end

  always_ff @(posedge clk_proc) begin
    if (combing) begin
      tie_delay[step[1:0]] <= tie_comb[31:0];
      ref_delay[step[1:0]] <= ref_comb;
    end
  end

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      busy <= 1'b0;
      step <= '0;
      emit <= 1'b0;
    end else begin
      emit <= emit && !kill;
      if (token_end[STAGES-1]) begin
        busy <= 1'b1;
        step <= '0;
        emit <= token_emit[STAGES-1] && !kill;
      end else if (busy) begin
        step <= step + 1'b1;
        if (step == DONE_STEP) busy <= 1'b0;
      end
    end

    if (token_end[STAGES-1]) begin
      tie_comb <= {1'b0, tie_sum[STAGES-1]};
      ref_comb <= ref_sum[STAGES-1];
      time_held <= token_time[STAGES-1];
    end else if (combing) begin
      tie_comb <= {1'b0, tie_comb[31:0] - tie_delay[step[1:0]]};
      ref_comb <= ref_comb - ref_delay[step[1:0]];
    end else if (busy && step == ROUND_STEP) begin
      tie_comb <= $signed({tie_comb[31], tie_comb[31:0]}) + (33'sd1 <<< (5'd15 - 5'(tie_shift)));
      ref_comb <= ref_comb + 32'h8000;
    end
  end

  // SCALING
  // The filter gain is 2^16. The reference always fits after the full shift,
  // the TIE word saturates when tie_shift keeps extra bits.
  logic signed [32:0] tie_scaled;

  assign tie_scaled = $signed(tie_comb) >>> (5'd16 - 5'(tie_shift));
  assign done = busy && step == DONE_STEP;
  assign done_emit = emit;
  assign done_time = time_held;
  assign done_ref = ref_comb[31:16];

  always_comb begin
    done_saturated = 1'b0;
    done_tie = tie_scaled[15:0];
    if (!tie_scaled[32] && tie_scaled[31:15] != '0) begin
      done_saturated = 1'b1;
      done_tie = 16'sh7FFF;
    end else if (tie_scaled[32] && tie_scaled[31:15] != '1) begin
      done_saturated = 1'b1;
      done_tie = -16'sh8000;
    end
  end

endmodule
