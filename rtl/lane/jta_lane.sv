// One lane: both channels of an ADC from edge timestamps to accumulated cross-spectra.
module jta_lane #(
  parameter int FFT_LOG2N = 12
) (
  input  logic                      clk_proc,
  input  logic                      rst_proc,

  // CAPTURE STREAM
  input  logic                      smp_valid,
  input  logic signed [9:0]         smp_a0,
  input  logic signed [9:0]         smp_a1,
  input  logic signed [9:0]         smp_b0,
  input  logic signed [9:0]         smp_b1,
  input  logic [31:0]               smp_index,
  input  logic                      smp_epoch,
  input  logic                      adc_up,

  // STIMULUS OF THIS HALF
  input  logic                      stim_changed,
  input  logic [34:0]               stim_phase,
  input  logic [34:0]               stim_step,
  input  logic [1:0]                stim_mode,
  input  logic                      restart_all,     // clk_dac reset or PLL relock
  input  logic                      history_valid,
  input  logic                      history_first,
  input  logic signed [15:0]        history_value,

  // RANGE SETTINGS AND STATUS
  input  logic [1:0]                range_code,
  input  logic [1:0]                tie_shift,
  input  logic [15:0]               align_gap,
  output logic [1:0]                align_state,
  output logic [1:0]                range_running,
  output logic [1:0]                tie_overflow,
  output logic [15:0]               seeks,

  // REGISTERS
  input  logic [1:0]                reg_sel_channel, // channel regions, index 0 = A
  input  logic                      reg_sel_lane,
  input  logic [2:0]                reg_we,          // own copy per group: channel A, channel B, lane
  input  logic [2:0][5:0]           reg_addr,
  input  logic [2:0][31:0]          reg_wdata,
  output logic [31:0]               reg_rdata,

  // TRANSFER READ PORT, BOTH ACCUMULATORS AT ONCE
  input  logic                      xfer_rd_en,
  input  logic [FFT_LOG2N-3:0]      xfer_rd_bin,
  output logic [1:0]                xfer_rd_valid,
  output logic [1:0][35:0]          xfer_rd_cross_re,
  output logic [1:0][35:0]          xfer_rd_cross_im,
  output logic [1:0][35:0]          xfer_rd_power,
  output logic [1:0][15:0]          xfer_rd_seq,

  // HOST READ PORT
  input  logic [1:0]                host_rd_en,
  input  logic [FFT_LOG2N-3:0]      host_rd_bin,
  output logic [1:0]                host_rd_valid,
  output logic [1:0][35:0]          host_rd_cross_re,
  output logic [1:0][35:0]          host_rd_cross_im,
  output logic [1:0][35:0]          host_rd_power,
  output logic [1:0][15:0]          host_rd_seq,

  // ACCUMULATOR STATUS
  input  logic                      spectrum_hold,
  output logic [1:0]                spectrum_hold_ack,
  output logic [1:0]                result_valid,
  output logic [1:0][15:0]          result_seq,
  output logic [1:0][15:0]          result_frames,
  output logic                      acc_restart,
  output logic [23:0]               in_period,       // loop period of channel A, Q4.20

  // RAW TIE AND FRAME START, FOR THE CAPTURE
  output logic [1:0]                z_valid,
  output logic [1:0][15:0]          z_tie,
  output logic [1:0]                z_ok,
  output logic [1:0][39:0]          z_ideal,         // ideal_time of the same edge
  output logic [1:0]                chan_ok,
  output logic                      frame_arm,
  output logic [15:0]               frame_start
);

  // CHANNEL STREAMS
  logic [1:0]             edge_valid, tone_ok;
  logic [1:0][31:0]       edge_time;
  logic [1:0]             tie_valid;
  logic signed [23:0]     tie [2];
  logic [1:0][39:0]       ideal_time;
  logic [1:0][23:0]       loop_period;
  logic [1:0]             ref_valid, ref_ok;
  logic [1:0][15:0]       ref_tie, ref_ref, ref_time;
  logic [1:0]             tie_saturated, ref_ready;
  logic [1:0][31:0]       timestamper_rdata, loop_rdata;

  // RANGE SELECT TO FRAMER
  logic [1:0]             frame_valid, frame_ok;
  logic [1:0][15:0]       frame_tie, frame_ref, frame_time;
  logic                   setting_changed;

  // FRAMER TO FFT AND ACCUMULATORS
  logic [1:0]             fft_in_valid, fft_in_first;
  logic [1:0][7:0]        fft_in_tag;
  logic [1:0][15:0]       fft_in_re, fft_in_im;
  logic                   keep_valid, keep, framer_restart;
  logic [7:0]             keep_tag;
  logic [15:0]            avg_frames;
  logic [1:0]             frame_error;

  // FFT OUTPUT
  logic [1:0]                   bin_valid, bin_first, bin_last;
  logic [1:0][7:0]              bin_tag;
  logic [1:0][FFT_LOG2N-3:0]    bin_index;
  logic signed [17:0]           x_re [2], x_im [2], j_re [2], j_im [2];

  // ACCUMULATOR STATUS
  logic [15:0]            result_seq_list [2], result_frames_list [2], open_frames [2], dropped_frames [2];
  logic [4:0]             result_shift [2];
  logic [1:0]             queue_overflow;

  // REGISTER FIELDS OF THE LANE REGION
  logic        lane_we;
  logic [5:0]  lane_addr;
  logic [31:0] lane_wdata;

  assign lane_we = reg_we[2];
  assign lane_addr = reg_addr[2];
  assign lane_wdata = reg_wdata[2];

  // ANCHOR AND RESTART
  logic [31:0] index_last, index_now;
  logic        anchor, adc_was_up, restart_event, sticky_clear;
  logic [34:0] epoch_phase;

  assign index_now = smp_valid ? smp_index : index_last + 32'd2;
  assign anchor = (smp_valid && smp_epoch) || stim_changed;
  assign restart_event = (smp_valid && smp_epoch) || (adc_was_up && !adc_up) || stim_changed || restart_all
                         || setting_changed;

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      index_last <= '0;
      adc_was_up <= 1'b0;
      epoch_phase <= '0;
    end else begin
      index_last <= index_now;
      adc_was_up <= adc_up;
      if (smp_valid && smp_epoch) epoch_phase <= stim_phase;
    end
  end

  // CHANNELS
  // The genvar is declared apart from the loop, because Icarus 13 rejects the
  // output connections below when the loop declares it.
  genvar c;
  generate for (c = 0; c < 2; c++) begin : g_channel
    edge_timestamper timestamper (
      .clk(clk_proc),
      .rst(rst_proc),
      .smp_valid,
      .smp0(c == 0 ? smp_a0 : smp_b0),
      .smp1(c == 0 ? smp_a1 : smp_b1),
      .smp_index,
      .smp_epoch,
      .period(loop_period[c]),
      .reg_sel(reg_sel_channel[c] && !reg_addr[c][5]),
      .reg_we(reg_we[c]),
      .reg_addr(reg_addr[c]),
      .reg_wdata(reg_wdata[c]),
      .reg_rdata(timestamper_rdata[c]),
      .edge_valid(edge_valid[c]),
      .edge_time(edge_time[c]),
      .tone_ok(tone_ok[c])
    );

    recovery_loop loop (
      .clk_proc,
      .rst_proc,
      .edge_valid(edge_valid[c]),
      .edge_time(edge_time[c]),
      .tone_ok(tone_ok[c]),
      .tie_valid(tie_valid[c]),
      .tie(tie[c]),
      .ideal_time(ideal_time[c]),
      .chan_ok(chan_ok[c]),
      .period(loop_period[c]),
      .reg_sel(reg_sel_channel[c] && reg_addr[c][5]),
      .reg_we(reg_we[c]),
      .reg_addr(reg_addr[c]),
      .reg_wdata(reg_wdata[c]),
      .reg_rdata(loop_rdata[c])
    );

    edge_reference reference (
      .clk_proc,
      .rst_proc,
      .tie_valid(tie_valid[c]),
      .tie(tie[c]),
      .ideal_time(ideal_time[c]),
      .chan_ok(chan_ok[c]),
      .anchor,
      .anchor_index(smp_epoch ? 16'd0 : index_now[15:0]),
      .anchor_phase(stim_phase),
      .anchor_step(stim_step),
      .anchor_mode(stim_mode),
      .sticky_clear,
      .history_valid,
      .history_first,
      .history_value,
      .z_valid(ref_valid[c]),
      .z_tie(ref_tie[c]),
      .z_ref(ref_ref[c]),
      .z_ok(ref_ok[c]),
      .z_time(ref_time[c]),
      .tie_saturated(tie_saturated[c]),
      .ref_ready(ref_ready[c])
    );

    fft_engine #(.FFT_LOG2N(FFT_LOG2N)) fft (
      .clk_proc,
      .rst_proc,
      .fft_in_valid(fft_in_valid[c]),
      .fft_in_first(fft_in_first[c]),
      .fft_in_tag(fft_in_tag[c]),
      .fft_in_re(fft_in_re[c]),
      .fft_in_im(fft_in_im[c]),
      .bin_valid(bin_valid[c]),
      .bin_first(bin_first[c]),
      .bin_last(bin_last[c]),
      .bin_tag(bin_tag[c]),
      .bin_index(bin_index[c]),
      .x_re(x_re[c]),
      .x_im(x_im[c]),
      .j_re(j_re[c]),
      .j_im(j_im[c]),
      .frame_error(frame_error[c])
    );

    cross_accumulator #(.FFT_LOG2N(FFT_LOG2N)) accumulator (
      .clk_proc,
      .rst_proc,
      .avg_frames,
      .bin_valid(bin_valid[c]),
      .bin_first(bin_first[c]),
      .bin_last(bin_last[c]),
      .bin_tag(bin_tag[c]),
      .bin_index(bin_index[c]),
      .x_re(x_re[c]),
      .x_im(x_im[c]),
      .j_re(j_re[c]),
      .j_im(j_im[c]),
      .keep_valid,
      .keep_tag,
      .keep,
      .acc_restart,
      .spectrum_hold,
      .spectrum_hold_ack(spectrum_hold_ack[c]),
      .xfer_rd_en,
      .xfer_rd_bin,
      .xfer_rd_valid(xfer_rd_valid[c]),
      .xfer_rd_cross_re(xfer_rd_cross_re[c]),
      .xfer_rd_cross_im(xfer_rd_cross_im[c]),
      .xfer_rd_power(xfer_rd_power[c]),
      .xfer_rd_seq(xfer_rd_seq[c]),
      .host_rd_en(host_rd_en[c]),
      .host_rd_bin,
      .host_rd_valid(host_rd_valid[c]),
      .host_rd_cross_re(host_rd_cross_re[c]),
      .host_rd_cross_im(host_rd_cross_im[c]),
      .host_rd_power(host_rd_power[c]),
      .host_rd_seq(host_rd_seq[c]),
      .result_valid(result_valid[c]),
      .result_seq(result_seq_list[c]),
      .result_frames(result_frames_list[c]),
      .result_shift(result_shift[c]),
      .open_frames(open_frames[c]),
      .dropped_frames(dropped_frames[c]),
      .queue_overflow(queue_overflow[c])
    );

    assign result_seq[c] = result_seq_list[c];
    assign result_frames[c] = result_frames_list[c];
  end endgenerate

  assign in_period = loop_period[0];

  // CAPTURE RECORDS
  // The reference gives z_time only, so the fraction of the ideal time is
  // delayed here by the reference latency (8 cycles) to meet its record.
  logic [7:0][1:0][23:0] fraction_delay;

  always_ff @(posedge clk_proc)
    fraction_delay <= {fraction_delay[6:0], ideal_time[1][23:0], ideal_time[0][23:0]};

  assign z_ideal = {ref_time[1], fraction_delay[7][1], ref_time[0], fraction_delay[7][0]};

  assign z_valid = ref_valid;
  assign z_tie = ref_tie;
  assign z_ok = ref_ok;

  // RANGE SETTINGS
  // The range region sits between the two lanes. Each lane takes its own copy one cycle late, so the
  // decimator's setting logic starts from a flip-flop beside the lane. The copy has no reset because the
  // range region is in reset for longer than one cycle.
  logic [1:0]  lane_range, lane_shift;
  logic [15:0] lane_gap;

  always_ff @(posedge clk_proc) begin
    lane_range <= range_code;
    lane_shift <= tie_shift;
    lane_gap <= align_gap;
  end

  // RANGE SELECT
  decimator_pair range_select (
    .clk_proc,
    .rst_proc,
    .range_code(lane_range),
    .tie_shift(lane_shift),
    .align_gap(lane_gap),
    .z_valid(ref_valid),
    .z_tie(ref_tie),
    .z_ref(ref_ref),
    .z_ok(ref_ok),
    .z_time(ref_time),
    .d_valid(frame_valid),
    .d_tie(frame_tie),
    .d_ref(frame_ref),
    .d_ok(frame_ok),
    .d_time(frame_time),
    .setting_changed,
    .align_state,
    .running(range_running),
    .tie_overflow,
    .seeks
  );

  // FRAMER AND MONITOR
  logic        monitor_arm, monitor_disarm, monitor_valid, monitor_flag;
  logic [15:0] monitor_start;
  logic [31:0] monitor_limit, monitor_difference, framer_rdata;

  lane_framer #(.FFT_LOG2N(FFT_LOG2N)) framer (
    .clk_proc,
    .rst_proc,
    .z_valid(frame_valid),
    .z_tie(frame_tie),
    .z_ref(frame_ref),
    .z_ok(frame_ok),
    .z_time(frame_time),
    .restart_event,
    .monitor_arm,
    .monitor_disarm,
    .monitor_start,
    .monitor_limit,
    .monitor_valid,
    .monitor_flag,
    .monitor_difference,
    .fft_in_valid,
    .fft_in_first,
    .fft_in_tag,
    .fft_in_re,
    .fft_in_im,
    .keep_valid,
    .keep_tag,
    .keep,
    .acc_restart(framer_restart),
    .reg_sel(reg_sel_lane && lane_addr[5:4] == 2'b00),
    .reg_we(lane_we),
    .reg_addr(lane_addr),
    .reg_wdata(lane_wdata),
    .reg_rdata(framer_rdata)
  );

  lane_monitor #(.FFT_LOG2N(FFT_LOG2N)) monitor (
    .clk_proc,
    .rst_proc,
    .range(lane_range),
    .rec_valid(tie_valid),
    .rec_ideal(ideal_time),
    .arm(monitor_arm),
    .disarm(monitor_disarm),
    .arm_start(monitor_start),
    .limit(monitor_limit),
    .result_valid(monitor_valid),
    .result_flag(monitor_flag),
    .result_difference(monitor_difference)
  );

  assign frame_arm = monitor_arm;
  assign frame_start = monitor_start;

  // ACCUMULATOR REGISTERS
  logic [31:0] accumulator_rdata;

  accumulator_regs accumulator_registers (
    .clk_proc,
    .rst_proc,
    .reg_sel(reg_sel_lane),
    .reg_we(lane_we),
    .reg_addr(lane_addr),
    .reg_wdata(lane_wdata),
    .reg_rdata(accumulator_rdata),
    .framer_restart,
    .acc_restart,
    .avg_frames,
    .spectrum_hold,
    .spectrum_hold_ack,
    .result_valid,
    .queue_overflow,
    .result_seq(result_seq_list),
    .result_frames(result_frames_list),
    .result_shift,
    .open_frames,
    .dropped_frames
  );

  // LANE REGISTERS 0x10-0x1F
  logic [1:0]  frame_error_seen;
  logic [31:0] local_rdata;
  logic        local_sel;

  assign local_sel = reg_sel_lane && lane_addr[5:4] == 2'b01;

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      sticky_clear <= 1'b0;
      frame_error_seen <= '0;
    end else begin
      sticky_clear <= local_sel && lane_we && lane_addr == 6'h13 && lane_wdata[0];
      if (sticky_clear) frame_error_seen <= '0;
      else frame_error_seen <= frame_error_seen | frame_error;
    end
  end

  always_ff @(posedge clk_proc) begin
    local_rdata <= '0;
    if (local_sel && !lane_we) begin
      case (lane_addr)
        6'h10: local_rdata <= epoch_phase[31:0];
        6'h11: local_rdata <= {29'd0, epoch_phase[34:32]};
        6'h12: local_rdata <= {21'd0, adc_up, tone_ok, 2'd0, frame_error_seen, tie_saturated, ref_ready};
        default: ;
      endcase
    end
  end

  assign reg_rdata = timestamper_rdata[0] | timestamper_rdata[1] | loop_rdata[0] | loop_rdata[1]
                     | framer_rdata | accumulator_rdata | local_rdata;

endmodule
