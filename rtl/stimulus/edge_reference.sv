// Stimulus value at the ideal edge times of one channel, and the raw TIE word.
module edge_reference
  import jta_pkg::at_least, jta_pkg::ripple_increment;
(
  input  logic               clk_proc,
  input  logic               rst_proc,

  input  logic               tie_valid,
  // The stream keeps its full width, and the bits below the resolution used
  // here are dropped.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [23:0] tie,            // Q8.16
  input  logic [39:0]        ideal_time,     // Q16.24
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               chan_ok,

  input  logic               anchor,
  input  logic [15:0]        anchor_index,   // sample index of the anchor cycle
  input  logic [34:0]        anchor_phase,   // Q32.3
  input  logic [34:0]        anchor_step,    // Q32.3 per cycle
  input  logic [1:0]         anchor_mode,
  input  logic               sticky_clear,

  // The history stream has defaults so that an instance without it still
  // builds, and its random mode then stays unusable.
  input  logic               history_valid = 1'b0,
  input  logic               history_first = 1'b0,
  input  logic signed [15:0] history_value = '0,

  output logic               z_valid,
  output logic signed [15:0] z_tie,
  output logic signed [15:0] z_ref,
  output logic               z_ok,
  output logic [15:0]        z_time,

  output logic               tie_saturated,
  output logic               ref_ready
);

  localparam logic [1:0] MODE_OFF = 2'd0;
  localparam logic [1:0] MODE_SINE = 2'd1;
  localparam logic [1:0] MODE_RANDOM = 2'd2;

  // INPUT REGISTERS
  // The step from the previous edge is formed ahead of its register, from the
  // value that previous takes at the same clock edge, so the multipliers start
  // from a flip-flop.
  logic               s0_valid, s0_anchor, s0_clear, s0_ok;
  logic signed [19:0] s0_tie;              // tie[23:4]
  logic [28:0]        s0_time;             // ideal_time[39:11]
  logic [34:0]        s0_anchor_phase;
  logic [28:0]        previous;
  logic [28:0]        previous_next;
  logic [28:0]        delta;

  assign previous_next = rst_proc ? '0 : anchor ? {anchor_index, 13'd0} : s0_valid ? s0_time : previous;

  logic               history_write, history_start;
  logic signed [15:0] history_sample;

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      s0_valid <= 1'b0;
      s0_anchor <= 1'b0;
      s0_clear <= 1'b0;
      history_write <= 1'b0;
    end else begin
      s0_valid <= tie_valid;
      s0_anchor <= anchor;
      s0_clear <= sticky_clear;
      history_write <= history_valid;
    end
    history_start <= history_first;
    history_sample <= history_value;
    s0_ok <= chan_ok;
    s0_tie <= tie[23:4];
    s0_time <= ideal_time[39:11];
    s0_anchor_phase <= anchor_phase;
    previous <= previous_next;
    delta <= ideal_time[39:11] - previous_next;
  end

  // HISTORY RAM
  // Word k holds sample k and the slope to sample k + 1, so one read serves an
  // edge and the interpolation needs no subtraction. The newest sample number
  // and the reach (how many words back are valid) move with the writes, and
  // reach only grows after sample 0 of a setting.
  logic [32:0]        history_ram [256];
  logic [15:0]        newest;
  logic [7:0]         reach;
  logic               primed;
  logic signed [15:0] history_last;

  always_ff @(posedge clk_proc) begin
    if (history_write) begin
      history_ram[history_start ? 8'hFF : newest[7:0]] <=
        {history_last, 17'(history_sample) - 17'(history_last)};
      history_last <= history_sample;
    end
  end

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      newest <= '0;
      reach <= '0;
      primed <= 1'b0;
    end else if (history_write) begin
      newest <= history_start ? '0 : newest + 16'd1;
      if (history_start) begin
        reach <= '0;
        primed <= 1'b1;
      end else if (primed && reach != 8'hFF) begin
        reach <= 8'(ripple_increment(32'(reach)));
      end
    end
  end

  // TIME STEP AND TIE WORD
  // The ideal time is cut to 2^-13 sample. Only the low 17 bits of each step
  // go through the multipliers, straight from the subtraction, and the coarse
  // part of a long step is added later in whole chunks of 16 samples. An
  // anchor sets the time base, step and mode at the input, one cycle ahead of
  // its own token, so the edge of the same cycle already sees them.
  logic [34:0]        step_now;
  logic [1:0]         mode_now;
  logic               tie_overflow;
  logic signed [15:0] tie_word;

  assign tie_overflow = s0_tie[19:15] != {5{s0_tie[19]}};
  assign tie_word = !tie_overflow ? s0_tie[15:0] : s0_tie[19] ? 16'sh8000 : 16'sh7FFF;

  logic               s1_valid, s1_token, s1_ok;
  logic [34:0]        s1_product_low;
  logic [30:0]        s1_product_high;     // bits above 48 of the sum are not kept
  logic signed [11:0] s1_delta_high;
  logic [34:0]        s1_token_phase;
  logic [31:0]        s1_step;
  logic [1:0]         s1_mode;
  logic signed [15:0] s1_tie;
  logic [15:0]        s1_time;

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      step_now <= '0;
      mode_now <= MODE_OFF;
      s1_valid <= 1'b0;
      s1_token <= 1'b0;
      tie_saturated <= 1'b0;
    end else begin
      if (anchor) begin
        step_now <= anchor_step;
        mode_now <= anchor_mode;
      end
      s1_valid <= s0_valid;
      s1_token <= s0_anchor;
      tie_saturated <= (tie_saturated && !s0_clear) || (s0_valid && tie_overflow);
    end
    if (s0_valid) begin
      s1_product_low <= step_now[17:0] * delta[16:0];
      s1_product_high <= 31'(step_now[34:18] * delta[16:0]);
      s1_delta_high <= delta[28:17];
    end else begin
      s1_product_low <= '0;
      s1_product_high <= '0;
      s1_delta_high <= '0;
    end
    s1_token_phase <= s0_anchor_phase;
    s1_step <= step_now[31:0];
    s1_mode <= mode_now;
    s1_ok <= s0_ok;
    s1_tie <= tie_word;
    s1_time <= s0_time[28:13];
  end

  // CHUNKS AND PHASE INCREMENT
  // Coarse chunks wait in pending and are drained one per cycle into the
  // increment, at bit 17 of the phase accumulator. The phase is exact again
  // once pending is back to zero.
  logic signed [15:0] pending;
  logic               pending_zero;        // pending == 0, kept in a flop of its own
  logic               lost, anchored;
  logic signed [15:0] pending_drained;
  logic signed [16:0] pending_next;
  logic               drain, drain_down;
  logic [31:0]        chunk;
  logic [31:0]        increment_products, increment_high;

  assign drain = !s1_token && !pending_zero;
  assign drain_down = pending[15];
  assign pending_drained = s1_token ? '0 : pending + (drain ? {{15{!drain_down}}, 1'b1} : '0);
  assign pending_next = 17'(pending_drained) + 17'(s1_delta_high);

  // Drained chunk as (step ^ sign) + sign, so that no negation is needed
  assign chunk = (s1_step & {32{drain}}) ^ {32{drain && drain_down}};
  assign increment_products = 32'(s1_product_low[34:17]) + {s1_product_high, 1'b0};
  assign increment_high = increment_products + chunk + 32'(drain && drain_down);

  logic               s2_valid, s2_token, s2_ok;
  logic [48:0]        s2_increment;
  logic [34:0]        s2_token_phase;
  logic [1:0]         s2_mode;
  logic signed [15:0] s2_tie;
  logic [15:0]        s2_time;
  logic               s2_ready;

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      pending <= '0;
      pending_zero <= 1'b1;
      lost <= 1'b0;
      anchored <= 1'b0;
      s2_valid <= 1'b0;
      s2_token <= 1'b0;
    end else begin
      pending <= pending_next[15:0];
      pending_zero <= pending_next[15:0] == '0;
      lost <= (lost && !s1_token) || (pending_next[16] != pending_next[15]);
      anchored <= anchored || s1_token;
      s2_valid <= s1_valid;
      s2_token <= s1_token;
    end
    s2_increment <= {increment_high, s1_product_low[16:0]};
    s2_token_phase <= s1_token_phase;
    s2_mode <= s1_mode;
    s2_ok <= s1_ok;
    s2_tie <= s1_tie;
    s2_time <= s1_time;
  end

  // PHASE ACCUMULATION
  // Q32.17, wrapping with the phase. In random mode the phase counts DAC
  // samples, so bits [31:16] are the sample number and [15:0] its fraction.
  logic [48:0]        accumulator;
  logic [31:0]        phase;
  logic               s3_valid, s3_ok;
  logic [1:0]         s3_mode;
  logic signed [15:0] s3_tie;
  logic [15:0]        s3_time;
  logic               s3_ready;

  assign phase = accumulator[48:17];

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      accumulator <= '0;
      s3_valid <= 1'b0;
      s2_ready <= 1'b0;
      s3_ready <= 1'b0;
      ref_ready <= 1'b0;
    end else begin
      accumulator <= (s2_token ? {s2_token_phase, 14'd0} : accumulator) + s2_increment;
      s3_valid <= s2_valid;
      s2_ready <= anchored && !lost && pending_zero;
      s3_ready <= s2_ready;
      ref_ready <= s3_ready;
    end
    s3_mode <= s2_mode;
    s3_ok <= s2_ok;
    s3_tie <= s2_tie;
    s3_time <= s2_time;
  end

  // HISTORY LOOKUP
  // An edge is usable when both of its samples are in the RAM and belong to
  // the setting in force, which is a distance from 1 to reach behind the
  // newest sample.
  logic [15:0]        lag;
  logic [32:0]        history_word;
  logic               s4_valid, s4_ok, s4_usable;
  logic [1:0]         s4_mode;
  logic signed [15:0] s4_tie;
  logic [15:0]        s4_time, s4_fraction;
  logic [31:20]       s4_phase;

  assign lag = newest - phase[31:16];

  always_ff @(posedge clk_proc) begin
    if (rst_proc) s4_valid <= 1'b0;
    else s4_valid <= s3_valid;
    history_word <= history_ram[phase[23:16]];
    s4_usable <= lag[15:8] == '0 && lag[7:0] != '0 && at_least(32'(reach), 32'(lag[7:0]));
    s4_fraction <= phase[15:0];
    s4_phase <= phase[31:20];
    s4_mode <= s3_mode;
    s4_ok <= s3_ok;
    s4_tie <= s3_tie;
    s4_time <= s3_time;
  end

  logic               s5_valid, s5_ok, s5_usable;
  logic [31:20]       s5_phase;
  logic [1:0]         s5_mode;
  logic signed [15:0] s5_tie, s5_base;
  logic signed [16:0] s5_slope;
  logic [15:0]        s5_time, s5_fraction;

  always_ff @(posedge clk_proc) begin
    if (rst_proc) s5_valid <= 1'b0;
    else s5_valid <= s4_valid;
    s5_base <= history_word[32:17];
    s5_slope <= history_word[16:0];
    s5_fraction <= s4_fraction;
    s5_usable <= s4_usable;
    s5_phase <= s4_phase;
    s5_mode <= s4_mode;
    s5_ok <= s4_ok;
    s5_tie <= s4_tie;
    s5_time <= s4_time;
  end

  // INTERPOLATION AND TABLE LOOKUP
  logic signed [15:0] table_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] s6_product;          // bits [14:0] only round
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [15:0] s6_base;
  logic               s6_valid, s6_ok, s6_ready, s6_negate, s6_random, s6_silent;
  logic signed [15:0] s6_tie;
  logic [15:0]        s6_time;

  quarter_sine_rom sine_table_rom (
    .clk(clk_proc),
    .address(s5_phase[29:20] ^ {10{s5_phase[30]}}),
    .data(table_data)
  );

  always_ff @(posedge clk_proc) begin
    if (rst_proc) s6_valid <= 1'b0;
    else s6_valid <= s5_valid;
    s6_product <= s5_slope * $signed({1'b0, s5_fraction});
    s6_base <= s5_mode == MODE_RANDOM ? s5_base : '0;
    s6_random <= s5_mode == MODE_RANDOM;
    s6_silent <= s5_mode == MODE_RANDOM ? !s5_usable : s5_mode != MODE_SINE;
    s6_negate <= s5_phase[31];
    s6_ready <= ref_ready;
    s6_ok <= s5_ok && (s5_mode == MODE_RANDOM ? s5_usable : !s5_mode[1]);
    s6_tie <= s5_tie;
    s6_time <= s5_time;
  end

  // One adder serves both modes, w_m + (slope * f >> 16) with the rounding bit
  // as the carry in, or the table word negated as ~t + 1.
  logic [15:0] output_term;
  logic        output_carry;

  assign output_term = s6_random ? s6_product[31:16] : table_data ^ {16{s6_negate}};
  assign output_carry = s6_random ? s6_product[15] : s6_negate;

  // OUTPUT
  always_ff @(posedge clk_proc) begin
    if (rst_proc) z_valid <= 1'b0;
    else z_valid <= s6_valid;
    z_ref <= s6_silent ? '0 : s6_base + output_term + 16'(output_carry);
    z_ok <= s6_ok && s6_ready;
    z_tie <= s6_tie;
    z_time <= s6_time;
  end

endmodule
