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
    SEED_ARM = 3'd5,
    MIDDLE = 3'd7
  } state_t;

  localparam logic signed [35:0] ERROR_HIGH = 36'sh7_FFFF_FFFF;   // clamp, 8 samples less one LSB
  localparam logic signed [35:0] ERROR_LOW = -36'sh8_0000_0000;
  localparam logic signed [23:0] TIE_HIGH = 24'sh7F_FFFF;
  localparam logic signed [23:0] TIE_LOW = -24'sh80_0000;
  localparam logic [5:0] SEED_EDGES = 6'd63;                      // 64 intervals, counted from 0

  // SETTINGS
  logic [4:0]  wide_kp, middle_kp, narrow_kp;
  logic [5:0]  wide_ki, middle_ki, narrow_ki;
  logic [15:0] wide_edges;
  logic [23:0] middle_edges;
  logic        middle_skip;                     // middle_edges is 0
  logic [23:0] lock_limit, lock_count;
  logic [23:0] period_min, period_max;
  logic        restart, clear_flags;

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      wide_kp <= 5'd6;
      wide_ki <= 6'd14;
      narrow_kp <= 5'd12;
      narrow_ki <= 6'd26;
      middle_kp <= 5'd12;
      middle_ki <= 6'd26;
      wide_edges <= 16'd4096;
      middle_edges <= '0;
      middle_skip <= 1'b1;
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
            wide_ki <= reg_wdata[13:8];
          end
          6'h22: begin
            narrow_kp <= reg_wdata[4:0];
            narrow_ki <= reg_wdata[13:8];
          end
          6'h23: wide_edges <= reg_wdata[15:0];
          6'h24: lock_limit <= reg_wdata[23:0];
          6'h25: lock_count <= reg_wdata[23:0];
          6'h26: period_min <= reg_wdata[23:0];
          6'h27: period_max <= reg_wdata[23:0];
          6'h2D: begin
            middle_kp <= reg_wdata[4:0];
            middle_ki <= reg_wdata[13:8];
          end
          6'h2E: begin
            middle_edges <= reg_wdata[23:0];
            middle_skip <= reg_wdata[23:0] == '0;
          end
          default: ;
        endcase
      end
    end
  end

  // INPUT REGISTERS
  // The edges are taken one cycle late so that the step enable can be decided a cycle ahead. The restart
  // pulse is delayed with them, which keeps its place among the edges.
  logic        edge_present, tone_present, restart_delayed;
  logic [31:0] edge_stamp;

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      edge_present <= 1'b0;
      tone_present <= 1'b1;
      restart_delayed <= 1'b0;
    end else begin
      edge_present <= edge_valid;
      tone_present <= tone_ok;
      restart_delayed <= restart;
    end
    edge_stamp <= edge_time;
  end

  // LOOP STATE
  state_t       state;
  logic         locked, out_of_range;
  logic [31:0]  seed_first, seed_spacing;
  logic [5:0]   seed_count;
  logic [15:0]  gear_left;               // wide-gear edges still to run
  logic [23:0]  lock_left;               // middle-gear edges, then small errors still needed for lock
  logic [15:0]  slips, acquisitions;
  logic [47:0]  phase, step;
  logic [55:0]  period_state;            // Q4.52
  logic signed [2:0] step_jump;
  logic [3:0]   applied, decided;

  // edge-gated pipeline
  logic               valid0, valid1, valid2, valid3, valid4;
  logic signed [47:0] error0;
  logic signed [35:0] error1, moved1;
  logic               error_fits1, error_sign1, less_fits1, more_fits1;
  logic               error_low_set1, moved_low_set1;           // error bits 15:0 not all clear
  logic signed [35:0] error2, proportional3;
  logic signed [43:0] integral3;
  logic signed [39:0] correction4;
  logic [35:0]        period0, period1, period2, period3;
  logic [3:0]         applied0, applied1;
  logic signed [1:0]  fold1;
  logic signed [2:0]  jump2, jump3;
  logic signed [2:0]  jump4;

  logic tone_seen;
  logic running, tone_drop, drop, accept;
  logic stop, range_stop, lock_set, lock_reset, lock_low, arm;
  logic [23:0] period_q20;
  logic [35:0] period_q32;

  assign period_q32 = period_state[55:20];
  assign period_q20 = period_state[55:32];
  assign running = (state == WIDE) || (state == MIDDLE) || (state == NARROW);
  assign tone_drop = tone_seen && !tone_present;
  assign drop = tone_drop || restart_delayed;
  assign accept = edge_present && tone_present && !drop;

  always_ff @(posedge clk_proc) begin
    if (rst_proc) tone_seen <= 1'b1;
    else tone_seen <= tone_present;
  end

  // SEED ARITHMETIC
  // The seed period in Q4.20 is seed_spacing[25:2], so the limits are compared on 24 bits.
  logic seed_in_range;
  assign seed_in_range = seed_spacing[31:26] == '0 && seed_spacing[25:2] >= period_min
                         && seed_spacing[25:2] <= period_max;

  // STEP DECISION
  // range_bad holds the check of the period that the next edge sees, made when that period is written.
  // advance is the step enable, decided from the input ports one cycle ahead and kept in one copy per
  // group of datapath registers. The keep attribute stops synthesis from merging the copies back into one
  // enable net of about 480 loads.
  logic [9:0]  advance;
  logic        advance_next, range_bad, range_check, range_next, running_next, period_update, seed_load;
  logic [55:0] period_ahead;                // period plus the integral term of stage 4

  function automatic logic outside(input logic [23:0] value, input logic [23:0] low, input logic [23:0] high);
    return (value < low) || (value > high);
  endfunction

  assign period_update = advance[0] && valid4;
  assign seed_load = accept && state == SEED_SET && seed_in_range;

  // A loaded seed is inside the limits, because seed_in_range has just checked it.
  assign range_check = outside(period_update ? period_ahead[55:32] : period_q20, period_min, period_max);
  assign range_next = !seed_load && range_check;

  assign running_next = !drop && ((running && !(accept && range_bad)) || (accept && state == SEED_ARM));

  // A seed load happens only in SEED_SET, where running_next is low, so the step enable takes the range
  // check without the seed term. This keeps the seed compares off the enable copies.
  assign advance_next = edge_valid && tone_ok && !restart && running_next && !range_check;

  for (genvar copy = 0; copy < 10; copy++) begin : enable
    (* keep *) always_ff @(posedge clk_proc) begin
      if (rst_proc) advance[copy] <= 1'b0;
      else advance[copy] <= advance_next;
    end
  end

  always_ff @(posedge clk_proc) range_bad <= range_next;

  // FOLD
  // An error beyond 8 samples folds by its sign alone, so the comparisons need only 37 bits.
  // The lower test is written as a sum, because a negation of half_span would put a second carry chain in
  // series with the comparison.
  function automatic logic signed [1:0] fold_of(input logic signed [47:0] error, input logic [34:0] half_span);
    logic signed [36:0] low, half;
    low = 37'($signed(error[35:0]));
    half = $signed({2'b0, half_span});
    if (!(&error[47:35] || ~|error[47:35])) return error[47] ? -2'sd1 : 2'sd1;
    if (low >= half) return 2'sd1;
    if (low + half < 0) return -2'sd1;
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

  function automatic logic fits(input logic [12:0] top);
    return &top || ~|top;
  endfunction

  // value - span or value + span on one carry chain, as in fold_apply
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [40:0] moved_by(input logic [40:0] value, input logic down, input logic [35:0] span);
    logic [41:0] sum;
    sum = {value, 1'b1} + (down ? {~{5'd0, span}, 1'b1} : {5'd0, span, 1'b0});
    return sum[41:1];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // STAGE 1 ARITHMETIC
  // A nonzero fold always has the sign of the error, so the error moved by one period towards zero is
  // formed beside the fold decision, and stage 2 only selects and clamps. Both directions get their own
  // adder, because a select on the adder input made this the critical path. The period is below 2^36, so an
  // error of 2^40 or more (error_big0) stays beyond both the clamp and the TIE range after the move, and the
  // moved error is formed on 41 bits.
  logic signed [1:0] fold0;
  logic              error_big0;
  logic [40:0]       less0, more0, moved0;

  assign fold0 = fold_of(error0, period0[35:1]);
  assign error_big0 = !(&error0[47:40] || ~|error0[47:40]);
  assign less0 = moved_by(error0[40:0], 1'b1, period0);
  assign more0 = moved_by(error0[40:0], 1'b0, period0);
  assign moved0 = error0[47] ? more0 : less0;

  // STAGE 2 ARITHMETIC
  logic signed [35:0] folded1;
  logic signed [3:0]  inflight;
  logic signed [4:0]  jump_raw;
  logic signed [2:0]  jump1;

  always_comb begin
    // a move towards zero can only overflow away from zero, so the fold gives the clamp direction
    if (fold1 == 2'sd0) folded1 = error_fits1 ? error1 : (error_sign1 ? ERROR_LOW : ERROR_HIGH);
    else if (fold1[1]) folded1 = more_fits1 ? moved1 : ERROR_LOW;
    else folded1 = less_fits1 ? moved1 : ERROR_HIGH;
    inflight = $signed(decided - applied1);
    jump_raw = {{3{fold1[1]}}, fold1} - {inflight[3], inflight};
    if (jump_raw > 5'sd2) jump1 = 3'sd2;
    else if (jump_raw < -5'sd2) jump1 = -3'sd2;
    else jump1 = jump_raw[2:0];
  end

  // STAGE 3 ARITHMETIC
  // ki_shift counts from the Q4.44 period, 12 bits finer than the error, and is taken from 12 to 40.
  // The shifts are registered from the state that the next edge sees, which keeps the gear decision off the
  // shifters.
  logic [4:0]         kp_shift, ki_offset;
  logic [5:0]         ki_next;
  logic               ki_fine;
  logic               small_error, wide_next, middle_next, gear_last;
  logic signed [43:0] integral_shifted;

  function automatic logic [4:0] offset_of(input logic [5:0] shift);
    if (shift < 6'd12) return 5'd0;
    if (shift > 6'd40) return 5'd28;
    return 5'(shift - 6'd12);
  endfunction

  assign wide_next = !stop && ((state == WIDE && !(accept && gear_last)) || arm);
  assign middle_next = !stop && ((state == MIDDLE && !(accept && lock_low))
                                 || (state == WIDE && accept && gear_last && !middle_skip));
  assign ki_next = wide_next ? wide_ki : (middle_next ? middle_ki : narrow_ki);

  // A ki_shift of 31 or less clears the eight extra bits of the integral term, so the period stays a Q4.44
  // value and the settings of the full and 10 kHz ranges give exactly the loop they gave before.
  always_ff @(posedge clk_proc) begin
    kp_shift <= wide_next ? wide_kp : (middle_next ? middle_kp : narrow_kp);
    ki_offset <= offset_of(ki_next);
    ki_fine <= ki_next[5];
  end

  assign integral_shifted = $signed({error2, 8'd0}) >>> ki_offset;

  // LOCK TEST
  // The test is made on the folded error as it enters stage 2 and is carried with it as small2. The bound
  // is a whole number of 2^-16 samples, so only the error bits from 16 up enter the comparisons. The lower
  // test e > -bound is written as (e >>> 16) + bound - 1 + (e[15:0] != 0) >= 0, with the last term as the
  // carry in. That term is selected beside the error from flags formed in stage 1. A limit of 16 samples or
  // more exceeds every clamped error.
  logic               lock_any, low_set1;
  logic [19:0]        lock_bound;
  logic signed [20:0] lock_bound_less;
  logic signed [21:0] error_high;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [22:0]        lower_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic small2;

  // ERROR_HIGH has its low bits set and ERROR_LOW clear
  always_comb begin
    if (fold1 == 2'sd0) low_set1 = error_fits1 ? error_low_set1 : !error_sign1;
    else if (fold1[1]) low_set1 = more_fits1 && moved_low_set1;
    else low_set1 = !less_fits1 || moved_low_set1;
  end

  assign error_high = 22'($signed(folded1[35:16]));
  assign lower_sum = {error_high, 1'b1} + {22'(lock_bound_less), low_set1};
  assign small_error = lock_any || (error_high < $signed({2'b0, lock_bound}) && !lower_sum[22]);

  always_ff @(posedge clk_proc) begin
    lock_any <= lock_limit[23:20] != '0;
    lock_bound <= lock_limit[19:0];
    lock_bound_less <= $signed({1'b0, lock_limit[19:0]}) - 21'sd1;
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

  // CONTROL
  // Every register below that moves with the loop uses its own copy of advance, which equals
  // accept && running && !range_bad. stop is the opposite case, an edge that ends the run.
  assign stop = drop || (accept && running && range_bad);
  assign range_stop = !drop && accept && running && range_bad;
  assign arm = accept && state == SEED_ARM;
  assign lock_reset = stop || arm;
  assign lock_low = lock_left[23:1] == '0;
  assign lock_set = advance[8] && valid2 && state == NARROW && small2 && lock_low;

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      state <= IDLE;
      seed_count <= '0;
    end else if (stop) begin
      state <= IDLE;
    end else if (accept) begin
      case (state)
        IDLE: begin
          seed_first <= edge_stamp;
          seed_count <= '0;
          state <= SEED;
        end
        SEED: begin
          seed_count <= seed_count + 1'b1;
          if (seed_count == SEED_EDGES) begin
            seed_spacing <= edge_stamp - seed_first;
            state <= SEED_SET;
          end
        end
        SEED_SET: begin
          if (seed_in_range) state <= SEED_ARM;
          else state <= IDLE;
        end
        SEED_ARM: state <= WIDE;
        WIDE: begin
          if (gear_last && middle_skip) state <= NARROW;
          else if (gear_last) state <= MIDDLE;
        end
        MIDDLE: if (lock_low) state <= NARROW;
        default: ;
      endcase
    end
  end

  // lock, range flag and gear counts
  // The middle gear counts its edges on the lock counter, which has no other use before the narrow gear.
  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      locked <= 1'b0;
      out_of_range <= 1'b0;
      lock_left <= '0;
      gear_left <= '0;
    end else begin
      if (lock_reset) locked <= 1'b0;
      else if (lock_set) locked <= 1'b1;

      if (range_stop || (accept && state == SEED_SET && !seed_in_range)) out_of_range <= 1'b1;
      else if (lock_set) out_of_range <= 1'b0;

      if (arm) begin
        lock_left <= lock_count;
        gear_left <= wide_edges;
      end else if (advance[8]) begin
        if (state == WIDE && gear_last && !middle_skip) begin
          lock_left <= middle_edges;
        end else if (state == MIDDLE) begin
          lock_left <= lock_low ? lock_count : lock_left - 1'b1;
        end else if (valid2) begin
          if (state != NARROW || !small2) lock_left <= lock_count;
          else if (lock_left != '0) lock_left <= lock_left - 1'b1;
        end
        if (state == WIDE) gear_left <= gear_left - 1'b1;
      end
    end
  end

  // gear_last is the gear test of the count that the next edge sees, so that edge changes gear
  always_ff @(posedge clk_proc) begin
    if (arm) gear_last <= wide_edges[15:1] == '0;
    else if (advance[8] && state == WIDE) gear_last <= gear_left[15:2] == '0 && gear_left[1:0] != 2'd3;
    else gear_last <= gear_left[15:1] == '0;
  end

  // pipeline valids, jump counters and host counters
  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      applied <= '0;
      decided <= '0;
      step_jump <= '0;
      slips <= '0;
      acquisitions <= '0;
    end else begin
      if (stop) begin
        valid0 <= 1'b0;
        valid1 <= 1'b0;
        valid2 <= 1'b0;
        valid3 <= 1'b0;
        valid4 <= 1'b0;
      end else if (advance[8]) begin
        valid0 <= 1'b1;
        valid1 <= valid0;
        valid2 <= valid1;
        valid3 <= valid2;
        valid4 <= valid3;
      end

      if (arm) begin
        applied <= '0;
        decided <= '0;
        step_jump <= '0;
      end else if (advance[8]) begin
        applied <= applied + {step_jump[2], step_jump};
        step_jump <= valid4 ? jump4 : 3'sd0;
        if (valid1) decided <= decided + {jump1[2], jump1};
      end

      // an increment in the cycle of a clear wins
      if (advance[8] && valid2 && jump2 != 3'sd0) slips <= slips + 1'b1;
      else if (clear_flags) slips <= '0;

      if (arm) acquisitions <= acquisitions + 1'b1;
      else if (clear_flags) acquisitions <= '0;
    end
  end

  // DATAPATH
  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      period_state <= '0;
    end else if (seed_load) begin
      period_state <= {seed_spacing[25:0], 30'd0};
    end else if (period_update) begin
      period_state <= period_ahead;
    end

    if (accept && state == SEED_SET) step <= {12'd0, seed_spacing[25:0], 10'd0};
    // the seed start shares the adder of the running phase
    if (arm || advance[0]) phase <= (arm ? {edge_stamp, 16'd0} : phase) + step;

    // The stage 4 integral term is kept only as its sum with the period, so the range check of the next
    // period needs no adder. Nothing reads the sum before valid4, so a seed load does not update it.
    if (advance[9]) period_ahead <= (period_update ? period_ahead : period_state) + 56'(integral3);

    if (advance[1]) begin
      if (valid4) step <= {12'd0, period_q32} + 48'(correction4);
      else step <= {12'd0, period_q32};
    end

    if (advance[2]) begin
      correction4 <= $signed(correction_sum[40:1]);
      jump4 <= jump3;
    end

    if (advance[3]) begin
      proportional3 <= error2 >>> kp_shift;
      integral3 <= {integral_shifted[43:8], ki_fine ? integral_shifted[7:0] : 8'd0};
      jump3 <= jump2;
    end

    if (advance[4]) begin
      period3 <= period2;
      period2 <= period1;
    end

    if (advance[5]) begin
      error2 <= folded1;
      small2 <= small_error;
      jump2 <= valid1 ? jump1 : 3'sd0;
      fold1 <= fold0;
      applied1 <= applied0;
      applied0 <= applied;
    end

    if (advance[6]) begin
      error1 <= error0[35:0];
      error_fits1 <= fits(error0[47:35]);
      error_sign1 <= error0[47];
      moved1 <= moved0[35:0];
      error_low_set1 <= |error0[15:0];
      moved_low_set1 <= |moved0[15:0];
      less_fits1 <= !error_big0 && (&less0[40:35] || ~|less0[40:35]);
      more_fits1 <= !error_big0 && (&more0[40:35] || ~|more0[40:35]);
    end
    if (advance[7]) period1 <= period0;

    // stage 0 doubles as the first record stage
    if (accept && running) begin
      error0 <= $signed({edge_stamp, 16'd0} - phase);
      period0 <= period_q32;
    end else if (drop && running) begin
      error0 <= '0;
      period0 <= period_q32;
    end
  end

  // RECORD PIPELINE
  logic               record0, record1;
  logic               ok0, ok1;
  logic [47:0]        phase0, phase1;
  logic [47:16]       folded_out1;
  logic [35:0]        period_out1;
  logic signed [1:0]  fold_out1;

  // Only the bits that the record carries are used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0]        ideal1;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      record0 <= 1'b0;
      record1 <= 1'b0;
      tie_valid <= 1'b0;
    end else begin
      record0 <= running && (accept || drop);
      record1 <= record0;
      tie_valid <= record1;
    end
  end

  always_ff @(posedge clk_proc) begin
    if (running && (accept || drop)) begin
      phase0 <= phase;
      ok0 <= accept && locked && !range_bad;
    end

    folded_out1 <= (fold0 == 2'sd0 || error_big0) ? error0[47:16] : 32'($signed(moved0[40:16]));
    fold_out1 <= fold0;
    period_out1 <= period0;
    phase1 <= phase0;
    ok1 <= ok0;
  end

  assign ideal1 = fold_apply(phase1, -fold_out1, period_out1);

  always_ff @(posedge clk_proc) begin
    // period must read zero until the first lock, because the timestamper takes its own default then
    if (rst_proc) begin
      tie <= '0;
      ideal_time <= '0;
      chan_ok <= 1'b0;
      period <= '0;
    end else if (record1) begin
      if (&folded_out1[47:39] || ~|folded_out1[47:39]) tie <= folded_out1[39:16];
      else tie <= folded_out1[47] ? TIE_LOW : TIE_HIGH;
      ideal_time <= ideal1[47:8];
      chan_ok <= ok1;
      period <= period_out1[35:12];
    end
  end

  // STATUS
  logic out_of_range_seen, unlock_seen, chan_ok_level;

  assign chan_ok_level = locked && running && tone_present;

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
        6'h21: reg_rdata <= {18'd0, wide_ki, 3'd0, wide_kp};
        6'h22: reg_rdata <= {18'd0, narrow_ki, 3'd0, narrow_kp};
        6'h23: reg_rdata <= {16'd0, wide_edges};
        6'h24: reg_rdata <= {8'd0, lock_limit};
        6'h25: reg_rdata <= {8'd0, lock_count};
        6'h26: reg_rdata <= {8'd0, period_min};
        6'h27: reg_rdata <= {8'd0, period_max};
        6'h28: reg_rdata <= {22'd0, unlock_seen, out_of_range_seen, 1'b0, state == MIDDLE, tone_present,
                             out_of_range, chan_ok_level, locked, state_code};
        6'h29: reg_rdata <= {16'd0, slips};
        6'h2A: reg_rdata <= {16'd0, acquisitions};
        6'h2B: reg_rdata <= {8'd0, period_q20};
        6'h2C: reg_rdata <= {{8{tie[23]}}, tie};
        6'h2D: reg_rdata <= {18'd0, middle_ki, 3'd0, middle_kp};
        6'h2E: reg_rdata <= {8'd0, middle_edges};
        default: ;
      endcase
    end
  end

endmodule
