// Two-stage CIC decimator by 16 and 256 for the TIE and reference words of one channel.
module decimator_channel (
  input  logic               clk_proc,
  input  logic               rst_proc,

  // STAGE 0 RECORD
  input  logic               in_valid,
  input  logic signed [15:0] in_tie,
  input  logic signed [15:0] in_ref,
  input  logic               group_end,      // this record is the last of its group
  input  logic               group_emit,     // send the word, or watch it for OVERFLOW in the cascade
  input  logic [15:0]        group_time,
  input  logic               cascade,        // 1 kHz range, the word feeds the second stage
  input  logic               second_first,   // first group of a second-stage group
  input  logic               second_end,     // last group of a second-stage group
  input  logic               second_emit,
  input  logic               kill,           // drop every group in flight
  input  logic [1:0]         tie_shift,

  // GROUP RESULT
  output logic               done_valid,
  output logic signed [15:0] done_tie,
  output logic signed [15:0] done_ref,
  output logic               done_overflow,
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

  // SECOND-STAGE FLAGS
  // Groups are at least 16 cycles apart, so one copy taken at the group end
  // lasts until the group reaches the sequence four cycles later.
  logic held_cascade, held_first, held_end, held_emit;

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      held_emit <= 1'b0;
    end else if (group_end) begin
      held_emit <= second_emit && !kill;
    end else begin
      held_emit <= held_emit && !kill;
    end
    if (group_end) begin
      held_cascade <= cascade;
      held_first <= second_first;
      held_end <= second_end;
    end
  end

  // SEQUENCE
  // One adder per word runs the first-stage combs and rounding, then in the
  // cascade the second-stage integrators, the word A, and at a second-stage
  // group end its combs and rounding. Every step reads the memory word of its
  // own number.
  localparam logic [3:0] ROUND_STEP = 4'd4;
  localparam logic [3:0] WORD_STEP = 4'd5;
  localparam logic [3:0] A_STEP = 4'd9;
  localparam logic [3:0] A_WRITE_STEP = 4'd10;
  localparam logic [3:0] SECOND_ROUND_STEP = 4'd13;
  localparam logic [3:0] OUTPUT_STEP = 4'd14;

  logic [3:0]  step, last_step;
  logic        busy, emit, second_emit_now;
  logic        run_cascade, run_first, run_end;
  logic [15:0] time_held;

  assign last_step = !run_cascade ? WORD_STEP : run_end ? OUTPUT_STEP : A_WRITE_STEP;

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      busy <= 1'b0;
      step <= '0;
      emit <= 1'b0;
      second_emit_now <= 1'b0;
    end else begin
      emit <= emit && !kill;
      second_emit_now <= second_emit_now && !kill;
      if (token_end[STAGES-1]) begin
        busy <= 1'b1;
        step <= '0;
        emit <= token_emit[STAGES-1] && !kill;
        second_emit_now <= held_emit && !kill;
      end else if (busy) begin
        step <= step + 1'b1;
        if (step == last_step) busy <= 1'b0;
      end
    end

    if (token_end[STAGES-1]) begin
      run_cascade <= held_cascade;
      run_first <= held_first;
      run_end <= held_end;
      time_held <= token_time[STAGES-1];
    end
  end

  // OPERAND
  // The second operand is the memory word, its complement with a carry in, zero
  // or a rounding constant, so both stages share one carry chain per word.
  logic        subtract, rounding, zero;
  logic [31:0] tie_round, ref_round;

  assign subtract = step < ROUND_STEP || (step > A_STEP && step < SECOND_ROUND_STEP);
  assign rounding = step == ROUND_STEP || step == SECOND_ROUND_STEP;
  assign zero = step == A_STEP && run_first;
  assign tie_round = step == ROUND_STEP ? 32'd1 << (5'd15 - 5'(tie_shift)) : 32'h8000;
  assign ref_round = 32'h8000;

  // MEMORIES AND ACCUMULATORS
  // An integrator and A write one cycle after their read, when the accumulator
  // holds the new sum. A comb writes its input in the cycle of its read. A is
  // not written at a second-stage group end, because the next group starts it
  // from zero, and its comb C2 then owns the write port.
  logic [31:0] tie_memory [16];
  logic [31:0] ref_memory [16];
  logic [31:0] tie_accumulator, ref_accumulator;
  logic [31:0] tie_operand, ref_operand, tie_next, ref_next;
  logic [3:0]  write_address;
  logic        write, late_write;

  initial begin
    for (int k = 0; k < 16; k++) begin
      tie_memory[k] = '0;
      ref_memory[k] = '0;
    end
  end

  assign late_write = (step > 4'd6 && step < A_WRITE_STEP) || (step == A_WRITE_STEP && !run_end);
  assign write_address = late_write ? step - 1'b1 : step;
  assign write = busy && (step < ROUND_STEP || (step > 4'd6 && step < SECOND_ROUND_STEP));

  always_ff @(posedge clk_proc) begin
    if (write) begin
      tie_memory[write_address] <= tie_accumulator;
      ref_memory[write_address] <= ref_accumulator;
    end
  end

  always_comb begin
    tie_operand = rounding ? tie_round : zero ? 32'd0 : tie_memory[step] ^ {32{subtract}};
    ref_operand = rounding ? ref_round : zero ? 32'd0 : ref_memory[step] ^ {32{subtract}};
    tie_next = tie_accumulator + tie_operand + 32'(subtract);
    ref_next = ref_accumulator + ref_operand + 32'(subtract);
  end

  // SCALING
  // The first-stage gain is 2^16, the reference always fits after the full
  // shift and the TIE word saturates when tie_shift keeps extra bits. The
  // second stage has no shift and cannot saturate.
  logic               word_step, output_step;
  logic [1:0]         shift_used;
  logic signed [32:0] tie_scaled;
  logic signed [15:0] word_tie;
  logic               word_saturated;

  assign word_step = busy && step == WORD_STEP;
  assign output_step = busy && step == OUTPUT_STEP;
  assign shift_used = output_step ? 2'd0 : tie_shift;
  assign tie_scaled = $signed({tie_accumulator[31], tie_accumulator}) >>> (5'd16 - 5'(shift_used));

  always_comb begin
    word_saturated = 1'b0;
    word_tie = tie_scaled[15:0];
    if (!tie_scaled[32] && tie_scaled[31:15] != '0) begin
      word_saturated = 1'b1;
      word_tie = 16'sh7FFF;
    end else if (tie_scaled[32] && tie_scaled[31:15] != '1) begin
      word_saturated = 1'b1;
      word_tie = -16'sh8000;
    end
  end

  // The second stage takes the first-stage word in offset binary, so the upper
  // half of the accumulator loads zero and needs no third source. The offset
  // adds 2^31 to every second-stage sum, which flipping bit 15 of the output
  // removes, and the sums stay below 2^32.
  always_ff @(posedge clk_proc) begin
    if (token_end[STAGES-1]) begin
      tie_accumulator <= tie_sum[STAGES-1];
      ref_accumulator <= ref_sum[STAGES-1];
    end else if (word_step && run_cascade) begin
      tie_accumulator <= {16'd0, ~word_tie[15], word_tie[14:0]};
      ref_accumulator <= {16'd0, ~ref_accumulator[31], ref_accumulator[30:16]};
    end else if (busy) begin
      tie_accumulator <= tie_next;
      ref_accumulator <= ref_next;
    end
  end

  // RESULT
  assign done_valid = (word_step && !run_cascade && emit) || (output_step && second_emit_now);
  assign done_overflow = word_step && emit && word_saturated;
  assign done_tie = {word_tie[15] ^ output_step, word_tie[14:0]};
  assign done_ref = {ref_accumulator[31] ^ output_step, ref_accumulator[30:16]};
  assign done_time = time_held;

endmodule
