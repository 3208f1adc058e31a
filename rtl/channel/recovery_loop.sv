// Type-2 ideal-clock recovery of one channel, giving TIE and the ideal edge time per edge.
module recovery_loop (
  input  logic               clk_proc,
  input  logic               rst_proc,

  // EDGES
  input  logic               edge_valid,
  input  logic [31:0]        edge_time,      // Q16.16
  input  logic               tone_ok,

  // RECORDS
  output logic               tie_valid,
  output logic signed [23:0] tie,            // Q8.16
  output logic [39:0]        ideal_time,     // Q16.24
  output logic               chan_ok,
  output logic [23:0]        period,         // Q4.20

  // REGISTERS
  input  logic               reg_sel,
  input  logic               reg_we,
  input  logic [5:0]         reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */  // no setting is wider than 24 bits
  input  logic [31:0]        reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]        reg_rdata
);

  typedef enum logic [2:0] {
    IDLE = 3'd0,
    SEED = 3'd1,
    WIDE = 3'd2,
    NARROW = 3'd3,
    SEED_SET = 3'd4,
    SEED_ARM = 3'd5
  } state_t;

  localparam logic signed [35:0] ERROR_HIGH = 36'sh7_FFFF_FFFF;   // clamp, 8 samples less one LSB
  localparam logic signed [35:0] ERROR_LOW = -36'sh8_0000_0000;
  localparam logic signed [23:0] TIE_HIGH = 24'sh7F_FFFF;
  localparam logic signed [23:0] TIE_LOW = -24'sh80_0000;
  localparam logic [5:0] SEED_EDGES = 6'd63;                      // 64 intervals, counted from 0

  // SETTINGS
  logic [4:0]  wide_kp, wide_ki, narrow_kp, narrow_ki;
  logic [15:0] wide_edges;
  logic [23:0] lock_limit, lock_count;
  logic [23:0] period_min, period_max;
  logic        restart, clear_flags;

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      wide_kp <= 5'd6;
      wide_ki <= 5'd14;
      narrow_kp <= 5'd12;
      narrow_ki <= 5'd26;
      wide_edges <= 16'd4096;
      lock_limit <= 24'h01_0000;
      lock_count <= 24'd32768;
      period_min <= 24'h3F_0000;
      period_max <= 24'h81_0000;
      restart <= 1'b0;
      clear_flags <= 1'b0;
    end else begin
      restart <= 1'b0;
      clear_flags <= 1'b0;
      if (reg_sel && reg_we) begin
        case (reg_addr)
          6'h20: begin
            restart <= reg_wdata[0];
            clear_flags <= reg_wdata[1];
          end
          6'h21: begin
            wide_kp <= reg_wdata[4:0];
            wide_ki <= reg_wdata[12:8];
          end
          6'h22: begin
            narrow_kp <= reg_wdata[4:0];
            narrow_ki <= reg_wdata[12:8];
          end
          6'h23: wide_edges <= reg_wdata[15:0];
          6'h24: lock_limit <= reg_wdata[23:0];
          6'h25: lock_count <= reg_wdata[23:0];
          6'h26: period_min <= reg_wdata[23:0];
          6'h27: period_max <= reg_wdata[23:0];
          default: ;
        endcase
      end
    end
  end

  // LOOP STATE
  state_t       state;
  logic         locked, out_of_range;
  logic [31:0]  seed_first, seed_spacing;
  logic [5:0]   seed_count;
  logic [15:0]  gear_count;
  logic [23:0]  lock_left;                // small errors still needed for lock
  logic [15:0]  slips, acquisitions;
  logic [47:0]  phase, period_state, step;
  logic signed [2:0] step_jump;
  logic [3:0]   applied, decided;

  // edge-gated pipeline
  logic               valid0, valid1, valid2, valid3, valid4;
  logic signed [47:0] error0, error1;
  logic signed [35:0] error2, proportional3, integral3, integral4;
  logic signed [39:0] correction4;
  logic [35:0]        period0, period1, period2, period3;
  logic [3:0]         applied0, applied1;
  logic signed [1:0]  fold1;
  logic signed [2:0]  jump2, jump3;
  logic signed [2:0]  jump4;

  logic tone_seen;
  logic running, tone_drop, drop, accept, advance;
  logic range_bad;
  logic [23:0] period_q20;
  logic [35:0] period_q32;

  assign period_q32 = period_state[47:12];
  assign period_q20 = period_state[47:24];
  assign range_bad = (period_q20 < period_min) || (period_q20 > period_max);
  assign running = (state == WIDE) || (state == NARROW);
  assign tone_drop = tone_seen && !tone_ok;
  assign drop = tone_drop || restart;
  assign accept = edge_valid && tone_ok && !drop;
  assign advance = accept && running && !range_bad;

  always_ff @(posedge clk_proc) begin
    if (rst_proc) tone_seen <= 1'b1;
    else tone_seen <= tone_ok;
  end

  // FOLD
  // An error beyond 8 samples folds by its sign alone, so the comparison needs only 36 bits.
  function automatic logic signed [1:0] fold_of(input logic signed [47:0] error, input logic [34:0] half_span);
    logic signed [35:0] low, half;
    low = error[35:0];
    half = $signed({1'b0, half_span});
    if (!(&error[47:35] || ~|error[47:35])) return error[47] ? -2'sd1 : 2'sd1;
    if (low >= half) return 2'sd1;
    if (low < -half) return -2'sd1;
    return 2'sd0;
  endfunction

  // value - fold * span on one carry chain, the subtraction by inversion and carry in. Bit 0 of each sum
  // below only takes the carry in.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [47:0] fold_apply(input logic [47:0] value, input logic signed [1:0] fold,
                                             input logic [35:0] span);
    logic [48:0] sum;
    logic [47:0] addend;
    addend = (fold == 2'sd0) ? 48'd0 : (fold[1] ? {12'd0, span} : ~{12'd0, span});
    sum = {value, 1'b1} + {addend, fold == 2'sd1};
    return sum[48:1];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic signed [1:0] fold0;
  assign fold0 = fold_of(error0, period0[35:1]);

  // STAGE 2 ARITHMETIC
  logic signed [47:0] difference1;
  logic signed [35:0] folded1;
  logic signed [3:0]  inflight;
  logic signed [4:0]  jump_raw;
  logic signed [2:0]  jump1;

  always_comb begin
    // clamp by a sign-extension test, which keeps a second carry chain off this stage
    difference1 = $signed(fold_apply(error1, fold1, period1));
    if (&difference1[47:35] || ~|difference1[47:35]) folded1 = difference1[35:0];
    else folded1 = difference1[47] ? ERROR_LOW : ERROR_HIGH;
    inflight = $signed(decided - applied1);
    jump_raw = {{3{fold1[1]}}, fold1} - {inflight[3], inflight};
    if (jump_raw > 5'sd2) jump1 = 3'sd2;
    else if (jump_raw < -5'sd2) jump1 = -3'sd2;
    else jump1 = jump_raw[2:0];
  end

  // STAGE 3 ARITHMETIC
  // ki_shift counts from the Q4.44 period, 12 bits finer than the error, and is taken as 12 at least.
  logic [4:0] kp_shift, ki_shift, ki_offset;
  logic signed [36:0] error_wide, lock_high, lock_low;
  logic small_error;

  assign kp_shift = (state == WIDE) ? wide_kp : narrow_kp;
  assign ki_shift = (state == WIDE) ? wide_ki : narrow_ki;
  assign ki_offset = (ki_shift < 5'd12) ? 5'd0 : ki_shift - 5'd12;
  assign error_wide = 37'(error2);
  assign small_error = (error_wide < lock_high) && (error_wide > lock_low);

  // The bounds are kept ready, which keeps the negation and the clamp off the lock path.
  always_ff @(posedge clk_proc) begin
    lock_high <= (lock_limit[23:20] != 0) ? 37'sh0F_FFFF_FFFF : $signed({1'b0, lock_limit[19:0], 16'd0});
    lock_low <= (lock_limit[23:20] != 0) ? -37'sh0F_FFFF_FFFF : -$signed({1'b0, lock_limit[19:0], 16'd0});
  end

  // STAGE 4 ARITHMETIC
  /* verilator lint_off UNUSEDSIGNAL */
  logic [40:0] correction_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [39:0] jump_addend;

  always_comb begin
    case (jump3)
      3'sd1, -3'sd1: jump_addend = {4'd0, period3};
      3'sd2, -3'sd2: jump_addend = {3'd0, period3, 1'b0};
      default: jump_addend = '0;
    endcase
    if (jump3[2]) jump_addend = ~jump_addend;
    correction_sum = {40'(proportional3), 1'b1} + {jump_addend, jump3[2]};
  end

  // SEED ARITHMETIC
  logic seed_in_range;
  assign seed_in_range = ({seed_spacing, 4'd0} >= {6'd0, period_min, 6'd0})
                         && ({seed_spacing, 4'd0} <= {6'd0, period_max, 6'b111111});

  // CONTROL
  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      state <= IDLE;
      locked <= 1'b0;
      out_of_range <= 1'b0;
      seed_count <= '0;
      gear_count <= '0;
      lock_left <= '0;
      slips <= '0;
      acquisitions <= '0;
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      applied <= '0;
      decided <= '0;
      step_jump <= '0;
    end else begin
      if (clear_flags) begin
        slips <= '0;
        acquisitions <= '0;
      end

      if (drop || (accept && running && range_bad)) begin
        state <= IDLE;
        locked <= 1'b0;
        valid0 <= 1'b0;
        valid1 <= 1'b0;
        valid2 <= 1'b0;
        valid3 <= 1'b0;
        valid4 <= 1'b0;
        if (!drop) out_of_range <= 1'b1;
      end else if (accept) begin
        case (state)
          IDLE: begin
            seed_first <= edge_time;
            seed_count <= '0;
            state <= SEED;
          end
          SEED: begin
            seed_count <= seed_count + 1'b1;
            if (seed_count == SEED_EDGES) begin
              seed_spacing <= edge_time - seed_first;
              state <= SEED_SET;
            end
          end
          SEED_SET: begin
            if (seed_in_range) begin
              state <= SEED_ARM;
            end else begin
              out_of_range <= 1'b1;
              state <= IDLE;
            end
          end
          SEED_ARM: begin
            applied <= '0;
            decided <= '0;
            step_jump <= '0;
            state <= WIDE;
            gear_count <= '0;
            lock_left <= lock_count;
            locked <= 1'b0;
            acquisitions <= acquisitions + 1'b1;
          end
          default: begin
            // gear
            if (state == WIDE) begin
              gear_count <= gear_count + 1'b1;
              if (gear_count + 1'b1 >= wide_edges) state <= NARROW;
            end

            // pipeline valids and counters
            valid0 <= 1'b1;
            valid1 <= valid0;
            valid2 <= valid1;
            valid3 <= valid2;
            valid4 <= valid3;
            applied <= applied + {step_jump[2], step_jump};
            step_jump <= valid4 ? jump4 : 3'sd0;
            if (valid1) decided <= decided + {jump1[2], jump1};

            // slips and lock
            if (valid2) begin
              if (jump2 != 3'sd0) slips <= slips + 1'b1;
              if (state == NARROW && small_error) begin
                if (lock_left != '0) lock_left <= lock_left - 1'b1;
                if (lock_left[23:1] == '0) begin
                  locked <= 1'b1;
                  out_of_range <= 1'b0;
                end
              end else begin
                lock_left <= lock_count;
              end
            end
          end
        endcase
      end
    end
  end

  // DATAPATH
  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      period_state <= '0;
    end else if (accept && state == SEED_SET && seed_in_range) begin
      period_state <= {seed_spacing[25:0], 22'd0};
    end else if (advance && valid4) begin
      period_state <= period_state + 48'(integral4);
    end

    if (accept && state == SEED_SET) step <= {12'd0, seed_spacing[25:0], 10'd0};
    if (accept && state == SEED_ARM) phase <= {edge_time, 16'd0} + step;

    if (advance) begin
      phase <= phase + step;
      if (valid4) step <= {12'd0, period_q32} + 48'(correction4);
      else step <= {12'd0, period_q32};

      correction4 <= $signed(correction_sum[40:1]);
      integral4 <= integral3;
      jump4 <= jump3;

      proportional3 <= error2 >>> kp_shift;
      integral3 <= error2 >>> ki_offset;
      jump3 <= jump2;
      period3 <= period2;

      error2 <= folded1;
      jump2 <= valid1 ? jump1 : 3'sd0;
      period2 <= period1;

      fold1 <= fold0;
      error1 <= error0;
      period1 <= period0;
      applied1 <= applied0;

      applied0 <= applied;
    end

    // stage 0 doubles as the first record stage
    if (accept && running) begin
      error0 <= $signed({edge_time, 16'd0} - phase);
      period0 <= period_q32;
    end else if (drop && running) begin
      error0 <= '0;
      period0 <= period_q32;
    end
  end

  // RECORD PIPELINE
  logic               record0, record1, record2;
  logic               ok0, ok1, ok2;
  logic [47:0]        phase0, phase1;
  logic [47:0]        error_out1;
  logic [35:0]        period_out1;
  logic [23:0]        period_out2;
  logic signed [1:0]  fold_out1;

  // Only the bits that the record carries are used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0]        folded_out2, ideal2;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      record0 <= 1'b0;
      record1 <= 1'b0;
      record2 <= 1'b0;
      tie_valid <= 1'b0;
    end else begin
      record0 <= running && (accept || drop);
      record1 <= record0;
      record2 <= record1;
      tie_valid <= record2;
    end
  end

  always_ff @(posedge clk_proc) begin
    if (running && (accept || drop)) begin
      phase0 <= phase;
      ok0 <= accept && locked && !range_bad;
    end

    error_out1 <= error0;
    fold_out1 <= fold0;
    period_out1 <= period0;
    phase1 <= phase0;
    ok1 <= ok0;

    folded_out2 <= fold_apply(error_out1, fold_out1, period_out1);
    ideal2 <= fold_apply(phase1, -fold_out1, period_out1);
    period_out2 <= period_out1[35:12];
    ok2 <= ok1;

    // period must read zero until the first lock, because the timestamper takes its own default then
    if (rst_proc) begin
      tie <= '0;
      ideal_time <= '0;
      chan_ok <= 1'b0;
      period <= '0;
    end else if (record2) begin
      if (&folded_out2[47:39] || ~|folded_out2[47:39]) tie <= folded_out2[39:16];
      else tie <= folded_out2[47] ? TIE_LOW : TIE_HIGH;
      ideal_time <= ideal2[47:8];
      chan_ok <= ok2;
      period <= period_out2;
    end
  end

  // STATUS
  logic out_of_range_seen, unlock_seen, chan_ok_level;

  assign chan_ok_level = locked && running && tone_ok;

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      out_of_range_seen <= 1'b0;
      unlock_seen <= 1'b0;
    end else if (clear_flags) begin
      out_of_range_seen <= 1'b0;
      unlock_seen <= 1'b0;
    end else begin
      if (out_of_range) out_of_range_seen <= 1'b1;
      if (locked && (drop || (accept && running && range_bad))) unlock_seen <= 1'b1;
    end
  end

  logic [1:0] state_code;
  assign state_code = (state == SEED_SET || state == SEED_ARM) ? 2'd1 : state[1:0];

  always_ff @(posedge clk_proc) begin
    reg_rdata <= '0;
    if (reg_sel && !reg_we) begin
      case (reg_addr)
        6'h21: reg_rdata <= {19'd0, wide_ki, 3'd0, wide_kp};
        6'h22: reg_rdata <= {19'd0, narrow_ki, 3'd0, narrow_kp};
        6'h23: reg_rdata <= {16'd0, wide_edges};
        6'h24: reg_rdata <= {8'd0, lock_limit};
        6'h25: reg_rdata <= {8'd0, lock_count};
        6'h26: reg_rdata <= {8'd0, period_min};
        6'h27: reg_rdata <= {8'd0, period_max};
        6'h28: reg_rdata <= {22'd0, unlock_seen, out_of_range_seen, 2'd0, tone_ok, out_of_range,
                             chan_ok_level, locked, state_code};
        6'h29: reg_rdata <= {16'd0, slips};
        6'h2A: reg_rdata <= {16'd0, acquisitions};
        6'h2B: reg_rdata <= {8'd0, period_q20};
        6'h2C: reg_rdata <= {{8{tie[23]}}, tie};
        default: ;
      endcase
    end
  end

endmodule
