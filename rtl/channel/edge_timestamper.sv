// Rising-edge timestamper of one channel, interpolated to a quarter sample and resolved by a sine fit.
module edge_timestamper
  import jta_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,

  input  logic                           smp_valid,
  input  logic signed [SAMPLE_WIDTH-1:0] smp0,
  input  logic signed [SAMPLE_WIDTH-1:0] smp1,
  // Only the low 16 bits of the index and 24 bits of a register word are used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [INDEX_WIDTH-1:0]         smp_index,
  input  logic                           smp_epoch,
  input  logic [PERIOD_WIDTH-1:0]        period,

  input  logic                           reg_sel,
  input  logic                           reg_we,
  input  logic [5:0]                     reg_addr,
  input  logic [31:0]                    reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                    reg_rdata,

  output logic                           edge_valid,
  output logic [EDGE_TIME_WIDTH-1:0]     edge_time,
  output logic                           tone_ok
);

  localparam int X_WIDTH = 15;             // sample minus dc, LSB 2^-4 code
  localparam int ACCUMULATOR_WIDTH = 26;   // dc, LSB 2^-16 code
  localparam int PEAK_WIDTH = 22;          // LSB 2^-12 code
  localparam int PEAK_SHIFT = 8;
  localparam int SETTLE_WORDS = 3;

  // REGISTERS
  logic        enable;
  logic [3:0]  dc_shift;
  logic [9:0]  hysteresis;
  logic signed [X_WIDTH-1:0] low_level;   // -(hysteresis << 4), kept beside it for timing
  logic [9:0]  amplitude_threshold;
  logic [23:0] default_period;
  logic [5:0]  loss_limit;
  logic [7:0]  restore_edges;
  logic [2:0]  status;                     // timeout, amplitude low, tone_ok
  logic [31:0] edge_count;
  logic signed [ACCUMULATOR_WIDTH-1:0] dc;
  logic [PEAK_WIDTH-1:0]               peak;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b1;
      dc_shift <= 4'd14;
      hysteresis <= 10'd32;
      low_level <= -X_WIDTH'(32 * 16);
      amplitude_threshold <= 10'd64;
      default_period <= 24'h50_0000;
      loss_limit <= 6'd16;
      restore_edges <= 8'd16;
    end else if (reg_sel && reg_we) begin
      case (reg_addr)
        6'h00: begin
          enable <= reg_wdata[0];
          dc_shift <= reg_wdata[7:4];
        end
        6'h01: begin
          hysteresis <= reg_wdata[9:0];
          low_level <= -X_WIDTH'({reg_wdata[9:0], 4'd0});
        end
        6'h02: amplitude_threshold <= reg_wdata[9:0];
        6'h03: default_period <= reg_wdata[23:0];
        6'h04: begin
          loss_limit <= reg_wdata[5:0];
          restore_edges <= reg_wdata[15:8];
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    reg_rdata <= '0;
    if (reg_sel) begin
      case (reg_addr)
        6'h00: reg_rdata <= {24'd0, dc_shift, 3'd0, enable};
        6'h01: reg_rdata <= {22'd0, hysteresis};
        6'h02: reg_rdata <= {22'd0, amplitude_threshold};
        6'h03: reg_rdata <= {8'd0, default_period};
        6'h04: reg_rdata <= {16'd0, restore_edges, 2'd0, loss_limit};
        6'h05: reg_rdata <= {29'd0, status};
        6'h06: reg_rdata <= edge_count;
        6'h07: reg_rdata <= {18'd0, peak[PEAK_WIDTH-1:8]};
        6'h08: reg_rdata <= 32'(signed'(dc[ACCUMULATOR_WIDTH-1:12]));
        default: ;
      endcase
    end
  end

  // INPUT WORD
  logic                           word_a;
  logic signed [SAMPLE_WIDTH-1:0] first_a;
  logic signed [SAMPLE_WIDTH-1:0] second_a;
  logic signed [SAMPLE_WIDTH:0]   pair_a;               // sum of the two samples, for dc
  logic [15:0]                    index_a;
  logic                           epoch_a;
  logic [8:0]                     period_a;             // effective period[23:15]

  always_ff @(posedge clk) begin
    word_a <= smp_valid && !rst;
    first_a <= smp0;
    second_a <= smp1;
    pair_a <= (SAMPLE_WIDTH + 1)'(smp0) + (SAMPLE_WIDTH + 1)'(smp1);
    index_a <= smp_index[15:0];
    epoch_a <= smp_epoch;
    period_a <= (period != '0) ? period[23:15] : default_period[23:15];
  end

  // DC REMOVAL AND LEVELS
  logic                      word_b;
  logic                      rising0_b;                // x at or above zero
  logic                      rising1_b;
  logic                      below0_b;                 // x below the arming level
  logic                      below1_b;
  logic [X_WIDTH-2:0]        magnitude_b;              // larger abs(x) of the word
  logic signed [SAMPLE_WIDTH-1:0] first_b;
  logic signed [SAMPLE_WIDTH-1:0] second_b;
  logic signed [13:0]        offset_b;
  logic [15:0]               index_b;
  logic                      epoch_b;
  logic [8:0]                curvature_address_b;
  logic [5:0]                limit_b;

  logic signed [ACCUMULATOR_WIDTH:0] dc_error;
  logic signed [13:0]                dc_offset;
  logic signed [X_WIDTH-1:0]         x0_a;
  logic signed [X_WIDTH-1:0]         x1_a;
  logic [X_WIDTH-2:0]                magnitude0, magnitude1;

  assign dc_error = ((ACCUMULATOR_WIDTH + 1)'(pair_a) <<< 15) - dc;
  assign dc_offset = dc[ACCUMULATOR_WIDTH-1:12];
  assign x0_a = (X_WIDTH'(first_a) <<< 4) - X_WIDTH'(dc_offset);
  assign x1_a = (X_WIDTH'(second_a) <<< 4) - X_WIDTH'(dc_offset);
  assign magnitude0 = x0_a[X_WIDTH-1] ? (X_WIDTH-1)'(-x0_a) : x0_a[X_WIDTH-2:0];
  assign magnitude1 = x1_a[X_WIDTH-1] ? (X_WIDTH-1)'(-x1_a) : x1_a[X_WIDTH-2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      dc <= '0;
    end else if (word_a) begin
      dc <= dc + ACCUMULATOR_WIDTH'(dc_error >>> dc_shift);
    end
  end

  always_ff @(posedge clk) begin
    word_b <= word_a && !rst;
    rising0_b <= !x0_a[X_WIDTH-1];
    rising1_b <= !x1_a[X_WIDTH-1];
    below0_b <= x0_a < low_level;
    below1_b <= x1_a < low_level;
    magnitude_b <= (magnitude0 > magnitude1) ? magnitude0 : magnitude1;
    first_b <= first_a;
    second_b <= second_a;
    offset_b <= dc_offset;
    index_b <= index_a;
    epoch_b <= epoch_a;
    curvature_address_b <= period_a;
    limit_b <= (6'(period_a[8:4]) < loss_limit) ? 6'(period_a[8:4]) : loss_limit;
  end

  // EDGE DETECTION AND TONE STATE
  logic                      armed;
  logic [1:0]                since_epoch;
  logic [1:0]                pending_valid;
  logic [1:0]                pending_position;
  logic [15:0]               pending_base [2];
  logic signed [13:0]        pending_offset [2];
  logic [5:0]                gap;
  logic [7:0]                good;
  logic signed [SAMPLE_WIDTH-1:0] history [10];

  logic                      armed_start, armed_middle, armed_next;
  logic                      cross0, cross1, detected;
  logic                      settled;
  logic [1:0]                since_start;
  logic [5:0]                gap_start, gap_step, gap_next;
  logic [7:0]                good_start, good_next;
  logic                      tone_start, tone_next;
  logic                      amplitude_low, timeout, launch;
  logic                      timeout_after_edge, timeout_without_edge;

  always_comb begin
    armed_start = armed && !epoch_b;
    since_start = epoch_b ? 2'd0 : since_epoch;
    settled = (since_start == 2'(SETTLE_WORDS));

    // Schmitt trigger, earlier sample first
    cross0 = 1'b0;
    armed_middle = armed_start;
    if (below0_b) begin
      armed_middle = 1'b1;
    end else if (rising0_b && armed_start) begin
      cross0 = 1'b1;
      armed_middle = 1'b0;
    end
    cross1 = 1'b0;
    armed_next = armed_middle;
    if (below1_b) begin
      armed_next = 1'b1;
    end else if (rising1_b && armed_middle) begin
      cross1 = 1'b1;
      armed_next = 1'b0;
    end
    detected = (cross0 || cross1) && enable && settled;

    // loss and restore
    amplitude_low = peak[PEAK_WIDTH-1:12] < amplitude_threshold;
    gap_start = epoch_b ? 6'd0 : gap;
    gap_step = (gap_start == 6'd63) ? 6'd63 : gap_start + 6'd1;
    gap_next = detected ? 6'd0 : gap_step;

    // The timeout is compared for both outcomes of the trigger, which keeps the compare off its path.
    timeout_after_edge = limit_b == 6'd0;
    timeout_without_edge = {gap_step, 1'b0} >= {1'b0, limit_b};
    timeout = detected ? timeout_after_edge : timeout_without_edge;

    good_start = epoch_b ? 8'd0 : good;
    tone_start = tone_ok && !epoch_b;
    good_next = good_start;
    tone_next = tone_start;
    if (timeout || amplitude_low || !enable) begin
      good_next = 8'd0;
      tone_next = 1'b0;
    end else if (detected) begin
      good_next = (good_start == 8'd255) ? 8'd255 : good_start + 8'd1;
      tone_next = tone_start || (good_next >= restore_edges);
    end

    launch = pending_valid[1] && !epoch_b;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      since_epoch <= 2'd0;
      pending_valid <= 2'b00;
      gap <= 6'd0;
      good <= 8'd0;
      tone_ok <= 1'b0;
      status <= 3'b010;
      peak <= '0;
      edge_count <= '0;
    end else if (word_b) begin
      armed <= armed_next;
      since_epoch <= settled ? since_start : since_start + 2'd1;
      pending_valid <= {pending_valid[0] && !epoch_b, detected};
      gap <= gap_next;
      good <= good_next;
      tone_ok <= tone_next;
      status <= {timeout, amplitude_low, tone_next};
      // The word magnitude has eight zero fractional bits, so it is compared with the peak's upper bits.
      peak <= (magnitude_b > peak[PEAK_WIDTH-1:8]) ? {magnitude_b, 8'd0} : peak - (peak >> PEAK_SHIFT);
      if (launch) edge_count <= edge_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (word_b) begin
      pending_position <= {pending_position[0], cross1};
      pending_base[1] <= pending_base[0];
      pending_base[0] <= index_b + 16'(cross1) - 16'd1;
      pending_offset[1] <= pending_offset[0];
      pending_offset[0] <= offset_b;
      for (int i = 0; i < 8; i++) history[i] <= history[i + 2];
      history[8] <= first_b;
      history[9] <= second_b;
    end
  end

  // EDGE WINDOW
  // The window holds the codes s[n0 - 4] .. s[n0 + 5] and the dc of the word that detected the
  // edge. The word in stage b is the newest of the twelve samples.
  logic signed [SAMPLE_WIDTH-1:0] samples [12];
  logic                           window_valid;
  logic signed [SAMPLE_WIDTH-1:0] window [10];
  logic signed [13:0]             window_offset;
  logic [15:0]                    window_base;
  logic [8:0]                     window_address;

  always_ff @(posedge clk) begin
    window_valid <= word_b && launch && !rst;
    window_base <= pending_base[1];
    window_offset <= pending_offset[1];
    window_address <= curvature_address_b;
    for (int k = 0; k < 10; k++) begin
      window[k] <= pending_position[1] ? samples[k + 2] : samples[k + 1];
    end
  end

  always_comb begin
    for (int i = 0; i < 10; i++) samples[i] = history[i];
    samples[10] = first_b;
    samples[11] = second_b;
  end

  // CROSSING AND FRACTION
  logic        bracket_valid;
  logic [1:0]  bracket_quarter;
  logic        bracket_whole;
  logic [14:0] bracket_numerator;
  logic [14:0] bracket_denominator;
  logic [15:0] bracket_base;
  logic [8:0]  bracket_address;

  timestamper_interpolator interpolator (
    .clk,
    .rst,
    .window_valid,
    .window,
    .window_offset,
    .window_base,
    .window_address,
    .bracket_valid,
    .bracket_quarter,
    .bracket_whole,
    .bracket_numerator,
    .bracket_denominator,
    .bracket_base,
    .bracket_address
  );

  timestamper_fraction fit (
    .clk,
    .rst,
    .bracket_valid,
    .bracket_quarter,
    .bracket_whole,
    .bracket_numerator,
    .bracket_denominator,
    .bracket_base,
    .bracket_address,
    .edge_valid,
    .edge_time
  );

endmodule
