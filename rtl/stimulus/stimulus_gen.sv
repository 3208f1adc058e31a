// Jitter stimulus generator, five DAC samples every eight clk_proc cycles.
module stimulus_gen (
  input  logic               clk_proc,
  input  logic               rst_proc,

  input  logic               reg_sel,
  input  logic               reg_we,
  input  logic [5:0]         reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic [31:0]        reg_rdata,

  output logic               dac_valid,
  output logic signed [15:0] dac_value,

  output logic               stim_changed,
  output logic [34:0]        stim_phase,     // Q32.3, phase at this cycle
  output logic [34:0]        stim_step,      // phase step per cycle, Q32.3
  output logic [1:0]         stim_mode,
  output logic               stim_refused,

  output logic               history_valid,  // shaped random sample, ahead of the amplitude
  output logic               history_first,  // sample 0 of a setting
  output logic signed [15:0] history_value
);

  localparam logic [1:0] MODE_SINE = 2'd1;
  localparam logic [1:0] MODE_RANDOM = 2'd2;
  localparam logic [1:0] MODE_RESERVED = 2'd3;
  localparam logic [31:0] SEED_DEFAULT = 32'h6A09_E667;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] step;
    step = value ^ (value << 13);
    step = step ^ (step >> 17);
    return step ^ (step << 5);
  endfunction

  // REGISTERS
  logic [1:0]  control;
  logic [31:0] frequency_setting;
  logic [15:0] amplitude_setting;
  logic [31:0] phase_setting;
  logic [31:0] seed_setting;
  logic [7:0]  shape_setting;
  logic        restart_pending;
  logic [15:0] restarts;
  logic [2:0]  cadence;
  logic [31:0] seed_first;             // state after the first step
  logic [31:0] seed_word;

  assign seed_word = reg_wdata != '0 ? reg_wdata : SEED_DEFAULT;

  logic write;
  logic emit;
  logic load;

  assign write = reg_sel && reg_we;
  assign emit = cadence < 3'd5;
  assign load = restart_pending && cadence == 3'd3;

  assign stim_refused = stim_mode == MODE_RESERVED;

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      control <= '0;
      frequency_setting <= '0;
      amplitude_setting <= '0;
      phase_setting <= '0;
      seed_setting <= '0;
      shape_setting <= '0;
      restart_pending <= 1'b0;
      seed_first <= xorshift(SEED_DEFAULT);
    end else begin
      if (load) restart_pending <= 1'b0;
      if (write && reg_addr[5:3] == '0 && reg_addr[2:1] != 2'b11) restart_pending <= 1'b1;
      if (write)
        case (reg_addr)
          6'h00: control <= reg_wdata[1:0];
          6'h01: frequency_setting <= reg_wdata;
          6'h02: amplitude_setting <= reg_wdata[15:0];
          6'h03: phase_setting <= reg_wdata;
          6'h04: begin
            seed_setting <= reg_wdata;
            seed_first <= xorshift(seed_word);
          end
          6'h05: shape_setting <= reg_wdata[7:0];
          default: ;
        endcase
    end
  end

  always_ff @(posedge clk_proc) begin
    if (rst_proc) reg_rdata <= '0;
    else begin
      reg_rdata <= '0;
      if (reg_sel && !reg_we)
        case (reg_addr)
          6'h00: reg_rdata <= {30'd0, control};
          6'h01: reg_rdata <= frequency_setting;
          6'h02: reg_rdata <= {16'd0, amplitude_setting};
          6'h03: reg_rdata <= phase_setting;
          6'h04: reg_rdata <= seed_setting;
          6'h05: reg_rdata <= {24'd0, shape_setting};
          6'h06: reg_rdata <= {28'd0, stim_mode, restart_pending, stim_refused};
          6'h07: reg_rdata <= {16'd0, restarts};
          default: ;
        endcase
    end
  end

  // NCO AND RESTART
  // A restart is applied only ahead of cadence 0, so that stim_phase divided by
  // eight is the phase of the sample emitted in the cycle of stim_changed.
  logic [31:0] frequency;
  logic [15:0] amplitude;
  logic [31:0] sample_phase;

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      cadence <= '0;
      stim_mode <= '0;
      frequency <= '0;
      amplitude <= '0;
      sample_phase <= '0;
      stim_phase <= '0;
      stim_step <= '0;
      stim_changed <= 1'b0;
      restarts <= '0;
    end else begin
      cadence <= cadence + 3'd5;
      stim_changed <= load;
      if (load) begin
        stim_mode <= control;
        frequency <= frequency_setting;
        amplitude <= amplitude_setting;
        restarts <= restarts + 16'd1;
        if (control[1]) begin
          sample_phase <= '0;
          stim_phase <= '0;
          stim_step <= 35'd5 << 16;
        end else begin
          sample_phase <= phase_setting;
          stim_phase <= {phase_setting, 3'b000};
          stim_step <= {3'b000, frequency_setting} + {1'b0, frequency_setting, 2'b00};
        end
      end else begin
        stim_phase <= stim_phase + stim_step;
        if (emit) sample_phase <= sample_phase + frequency;
      end
    end
  end

  // RANDOM SOURCE
  // The filter runs one sample ahead of the emission. Before sample n goes
  // out, random_state holds x(n+2) and first_section holds y1(n), so the
  // emitting cycle only finishes y2(n). The first xorshift step is taken
  // when SEED is written, because a restart can follow by one cycle, and the
  // second one at the restart through the running step.
  logic [31:0]        random_state;
  logic signed [23:0] first_section, second_section, second_output;
  logic [3:0]         shift, gain_output;
  logic [3:0]         gain;
  logic [22:8]        clip_mask, clip_mask_output;  // bits of y2 that must repeat its sign
  logic               first_pending;

  logic signed [24:0] first_difference, second_difference;
  logic signed [23:0] first_next, second_next;

  assign first_difference = 25'($signed({random_state[31:16], 8'd0})) - 25'(first_section);
  assign second_difference = 25'(first_section) - 25'(second_section);
  assign first_next = first_section + 24'(first_difference >>> shift);
  assign second_next = second_section + 24'(second_difference >>> shift);

  // First filter value of a setting on a multiplier, (u << 8) >>> k as u * 2^(15 - k) >>> 7
  logic [15:0]        seed_scale;
  logic signed [23:0] first_seed;

  assign seed_scale = 16'h8000 >> shape_setting[3:0];
  assign first_seed = 24'((33'($signed(seed_first[31:16])) * 33'($signed({1'b0, seed_scale}))) >>> 7);

  always_ff @(posedge clk_proc) begin
    if (load) begin
      first_section <= first_seed;
      second_section <= '0;
      shift <= shape_setting[3:0];
      gain <= shape_setting[7:4];
      clip_mask <= ~(15'h7FFF >> shape_setting[7:4]);
      first_pending <= 1'b1;
    end else if (emit && stim_mode == MODE_RANDOM) begin
      first_section <= first_next;
      second_section <= second_next;
      first_pending <= 1'b0;
    end
    if (load || (emit && stim_mode == MODE_RANDOM))
      random_state <= xorshift(load ? seed_first : random_state);
    if (emit) begin
      second_output <= second_next;
      gain_output <= gain;
      clip_mask_output <= clip_mask;
    end
  end

  // Gain shift and clip, sat((y2 << g) >>> 8) without a wide compare
  logic [15:0]        boosted;
  logic               clipped;
  logic signed [15:0] shaped;

  assign boosted = 16'((24'(second_output) << gain_output) >> 8);
  assign clipped = |((second_output[22:8] ^ {15{second_output[23]}}) & clip_mask_output);
  assign shaped = !clipped ? boosted : second_output[23] ? 16'sh8000 : 16'sh7FFF;

  // SAMPLE PIPELINE
  logic signed [15:0] table_data;
  logic        valid_table, valid_wave, valid_product;
  logic        sine_table, negate_table, random_table, first_table;
  logic        random_wave, first_wave;
  logic [15:0] amplitude_table, amplitude_wave;
  logic signed [15:0] wave;
  logic signed [19:0] product;               // A * w >>> 14
  logic signed [18:0] rounded;

  quarter_sine_rom sine_table_rom (
    .clk(clk_proc),
    .address(sample_phase[29:20] ^ {10{sample_phase[30]}}),
    .data(table_data)
  );

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      valid_table <= 1'b0;
      valid_wave <= 1'b0;
      valid_product <= 1'b0;
      dac_valid <= 1'b0;
    end else begin
      valid_table <= emit;
      valid_wave <= valid_table;
      valid_product <= valid_wave;
      dac_valid <= valid_product;
    end
  end

  // (A * w + 2^14) >>> 15, with the add only over the bits it reaches
  assign rounded = 19'((product + 20'sd1) >>> 1);

  always_ff @(posedge clk_proc) begin
    sine_table <= emit && stim_mode == MODE_SINE;
    random_table <= emit && stim_mode == MODE_RANDOM;
    first_table <= first_pending;
    negate_table <= sample_phase[31];
    amplitude_table <= amplitude;

    if (random_table) wave <= shaped;
    else if (!sine_table) wave <= '0;
    else if (negate_table) wave <= -table_data;
    else wave <= table_data;
    random_wave <= random_table;
    first_wave <= first_table;
    amplitude_wave <= amplitude_table;

    product <= 20'((34'($signed({1'b0, amplitude_wave})) * 34'(wave)) >>> 14);

    if (rounded[18:15] == {4{rounded[18]}}) dac_value <= rounded[15:0];
    else dac_value <= rounded[18] ? 16'sh8000 : 16'sh7FFF;
  end

  assign history_valid = valid_wave && random_wave;
  assign history_first = history_valid && first_wave;
  assign history_value = wave;

endmodule
