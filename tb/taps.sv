// Stream dumps of the units for the model comparison, attached by bind.
`timescale 1ps / 1ps

// Every tap counts the cycles of its own clock from the start of the simulation, so
// taps on clk_proc share one cycle number. Each bound instance writes one file named
// after its hierarchical path.
module tap_file;
  int handle = 0;

  function automatic string file_name(input string path);
    string dump_dir;
    string name;
    if (!$value$plusargs("dump=%s", dump_dir)) dump_dir = ".";
    name = path;
    for (int i = 0; i < name.len(); i++)
      if (name[i] == ".") name[i] = "-";
    return {dump_dir, "/tap-", name, ".txt"};
  endfunction

  task automatic open(input string path);
    handle = $fopen(file_name(path), "w");
    if (handle == 0) $fatal(1, "tap: cannot open the dump of %s", path);
  endtask
endmodule

// CAPTURE
module capture_tap (
  input logic clk_proc,
  input logic rst_proc,
  input logic smp_valid,
  input logic signed [9:0] smp_a0,
  input logic signed [9:0] smp_a1,
  input logic signed [9:0] smp_b0,
  input logic signed [9:0] smp_b1,
  input logic [31:0] smp_index,
  input logic smp_epoch,
  input logic adc_up,
  input logic dco_present
);
  tap_file out ();
  longint cycle = 0;
  logic last_up = 0, last_dco = 0, last_reset = 0;
  initial begin
    #0 out.open($sformatf("%m"));
  end
  always @(posedge clk_proc) begin
    if (rst_proc != last_reset) $fdisplay(out.handle, "X %0d %0d", cycle, rst_proc);
    if (adc_up != last_up) $fdisplay(out.handle, "U %0d %0d", cycle, adc_up);
    if (dco_present != last_dco) $fdisplay(out.handle, "P %0d %0d", cycle, dco_present);
    if (smp_valid)
      $fdisplay(out.handle, "W %0d %h %0d %0d %0d %0d %0d", cycle, smp_index, smp_epoch,
                smp_a0, smp_a1, smp_b0, smp_b1);
    last_reset <= rst_proc;
    last_up <= adc_up;
    last_dco <= dco_present;
    cycle <= cycle + 1;
  end
endmodule

// TIMESTAMPER
module timestamper_tap (
  input logic clk,
  input logic rst,
  input logic smp_valid,
  input logic signed [9:0] smp0,
  input logic signed [9:0] smp1,
  input logic [31:0] smp_index,
  input logic smp_epoch,
  input logic [23:0] period,
  input logic edge_valid,
  input logic [31:0] edge_time,
  input logic tone_ok
);
  tap_file out ();
  longint cycle = 0;
  logic last_tone = 0, last_reset = 0;
  initial begin
    #0 out.open($sformatf("%m"));
  end
  always @(posedge clk) begin
    if (rst != last_reset) $fdisplay(out.handle, "X %0d %0d", cycle, rst);
    if (smp_valid)
      $fdisplay(out.handle, "S %0d %h %0d %0d %0d %h", cycle, smp_index, smp_epoch, smp0, smp1, period);
    if (edge_valid) $fdisplay(out.handle, "E %0d %h", cycle, edge_time);
    if (tone_ok != last_tone) $fdisplay(out.handle, "O %0d %0d", cycle, tone_ok);
    last_reset <= rst;
    last_tone <= tone_ok;
    cycle <= cycle + 1;
  end
endmodule

// RECOVERY LOOP
module loop_tap (
  input logic clk_proc,
  input logic rst_proc,
  input logic edge_valid,
  input logic [31:0] edge_time,
  input logic tone_ok,
  input logic tie_valid,
  input logic signed [23:0] tie,
  input logic [39:0] ideal_time,
  input logic chan_ok,
  input logic [23:0] period,
  input logic [4:0] wide_kp,
  input logic [4:0] wide_ki,
  input logic [4:0] narrow_kp,
  input logic [4:0] narrow_ki,
  input logic [15:0] wide_edges,
  input logic [23:0] lock_limit,
  input logic [23:0] lock_count,
  input logic [23:0] period_min,
  input logic [23:0] period_max,
  input logic restart
);
  tap_file out ();
  longint cycle = 0;
  logic last_tone = 0, last_reset = 0;
  logic [127:0] settings, last_settings = '1;

  assign settings = {wide_kp, wide_ki, narrow_kp, narrow_ki, wide_edges, lock_limit, lock_count, period_min,
                     period_max, 5'd0};
  initial begin
    #0 out.open($sformatf("%m"));
  end
  always @(posedge clk_proc) begin
    if (rst_proc != last_reset) $fdisplay(out.handle, "X %0d %0d", cycle, rst_proc);
    if (tone_ok != last_tone) $fdisplay(out.handle, "O %0d %0d", cycle, tone_ok);
    if (edge_valid) $fdisplay(out.handle, "E %0d %h", cycle, edge_time);
    if (tie_valid)
      $fdisplay(out.handle, "T %0d %0d %h %0d %h", cycle, tie, ideal_time, chan_ok, period);
    if (settings != last_settings)
      $fdisplay(out.handle, "G %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle, wide_kp, wide_ki, narrow_kp,
                narrow_ki, wide_edges, lock_limit, lock_count, period_min, period_max);
    if (restart) $fdisplay(out.handle, "R %0d", cycle);
    last_reset <= rst_proc;
    last_tone <= tone_ok;
    last_settings <= settings;
    cycle <= cycle + 1;
  end
endmodule

// EDGE REFERENCE
module reference_tap (
  input logic clk_proc,
  input logic rst_proc,
  input logic tie_valid,
  input logic signed [23:0] tie,
  input logic [39:0] ideal_time,
  input logic chan_ok,
  input logic anchor,
  input logic [15:0] anchor_index,
  input logic [34:0] anchor_phase,
  input logic [34:0] anchor_step,
  input logic [1:0] anchor_mode,
  input logic sticky_clear,
  input logic history_valid,
  input logic history_first,
  input logic signed [15:0] history_value,
  input logic z_valid,
  input logic signed [15:0] z_tie,
  input logic signed [15:0] z_ref,
  input logic z_ok,
  input logic [15:0] z_time
);
  tap_file out ();
  longint cycle = 0;
  logic last_reset = 0;
  initial begin
    #0 out.open($sformatf("%m"));
  end
  always @(posedge clk_proc) begin
    if (rst_proc != last_reset) $fdisplay(out.handle, "X %0d %0d", cycle, rst_proc);
    if (anchor)
      $fdisplay(out.handle, "A %0d %h %h %h %0d", cycle, anchor_index, anchor_phase, anchor_step,
                anchor_mode);
    if (sticky_clear) $fdisplay(out.handle, "C %0d", cycle);
    if (history_valid) $fdisplay(out.handle, "Y %0d %0d %0d", cycle, history_first, history_value);
    if (tie_valid)
      $fdisplay(out.handle, "T %0d %0d %h %0d", cycle, tie, ideal_time, chan_ok);
    if (z_valid) $fdisplay(out.handle, "Z %0d %0d %0d %0d %h", cycle, z_tie, z_ref, z_ok, z_time);
    last_reset <= rst_proc;
    cycle <= cycle + 1;
  end
endmodule

// STIMULUS
module stimulus_tap (
  input logic clk_proc,
  input logic rst_proc,
  input logic dac_valid,
  input logic signed [15:0] dac_value,
  input logic stim_changed,
  input logic [34:0] stim_phase,
  input logic [34:0] stim_step,
  input logic [1:0] stim_mode
);
  tap_file out ();
  longint cycle = 0;
  logic last_reset = 0;
  initial begin
    #0 out.open($sformatf("%m"));
  end
  always @(posedge clk_proc) begin
    if (rst_proc != last_reset) $fdisplay(out.handle, "X %0d %0d", cycle, rst_proc);
    if (stim_changed)
      $fdisplay(out.handle, "C %0d %h %h %0d", cycle, stim_phase, stim_step, stim_mode);
    if (dac_valid) $fdisplay(out.handle, "D %0d %0d", cycle, dac_value);
    last_reset <= rst_proc;
    cycle <= cycle + 1;
  end
endmodule

// ACCUMULATOR
module accumulator_tap #(
  parameter int FFT_LOG2N = 12
) (
  input logic clk_proc,
  input logic rst_proc,
  input logic [15:0] avg_frames,
  input logic bin_valid,
  input logic bin_first,
  input logic bin_last,
  input logic [7:0] bin_tag,
  input logic [FFT_LOG2N-3:0] bin_index,
  input logic signed [17:0] x_re,
  input logic signed [17:0] x_im,
  input logic signed [17:0] j_re,
  input logic signed [17:0] j_im,
  input logic keep_valid,
  input logic [7:0] keep_tag,
  input logic keep,
  input logic acc_restart,
  input logic spectrum_hold,
  input logic xfer_rd_en,
  input logic [FFT_LOG2N-3:0] xfer_rd_bin,
  input logic xfer_rd_valid,
  input logic signed [35:0] xfer_rd_cross_re,
  input logic signed [35:0] xfer_rd_cross_im,
  input logic signed [35:0] xfer_rd_power,
  input logic host_rd_en,
  input logic [FFT_LOG2N-3:0] host_rd_bin,
  input logic host_rd_valid,
  input logic signed [35:0] host_rd_cross_re,
  input logic signed [35:0] host_rd_cross_im,
  input logic signed [35:0] host_rd_power,
  input logic [15:0] result_seq,
  input logic [15:0] result_frames
);
  tap_file out ();
  longint cycle = 0;
  logic last_reset = 0, last_hold = 0;
  logic [15:0] last_average = 0, last_seq = 0;
  initial begin
    #0 out.open($sformatf("%m"));
  end
  always @(posedge clk_proc) begin
    if (rst_proc != last_reset) $fdisplay(out.handle, "X %0d %0d", cycle, rst_proc);
    if (avg_frames != last_average) $fdisplay(out.handle, "V %0d %0d", cycle, avg_frames);
    if (spectrum_hold != last_hold) $fdisplay(out.handle, "H %0d %0d", cycle, spectrum_hold);
    if (result_seq != last_seq) $fdisplay(out.handle, "Q %0d %0d %0d", cycle, result_seq, result_frames);
    if (bin_valid)
      $fdisplay(out.handle, "B %0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle, bin_first, bin_last, bin_tag,
                bin_index, x_re, x_im, j_re, j_im);
    if (keep_valid) $fdisplay(out.handle, "K %0d %0d %0d", cycle, keep_tag, keep);
    if (acc_restart) $fdisplay(out.handle, "R %0d", cycle);
    if (xfer_rd_en) $fdisplay(out.handle, "r %0d x %0d", cycle, xfer_rd_bin);
    if (host_rd_en) $fdisplay(out.handle, "r %0d h %0d", cycle, host_rd_bin);
    if (xfer_rd_valid)
      $fdisplay(out.handle, "v %0d x %0d %0d %0d", cycle, xfer_rd_cross_re, xfer_rd_cross_im, xfer_rd_power);
    if (host_rd_valid)
      $fdisplay(out.handle, "v %0d h %0d %0d %0d", cycle, host_rd_cross_re, host_rd_cross_im, host_rd_power);
    last_reset <= rst_proc;
    last_hold <= spectrum_hold;
    last_average <= avg_frames;
    last_seq <= result_seq;
    cycle <= cycle + 1;
  end
endmodule

// FFT INPUT
module fft_tap (
  input logic clk_proc,
  input logic rst_proc,
  input logic fft_in_valid,
  input logic fft_in_first,
  input logic [7:0] fft_in_tag,
  input logic signed [15:0] fft_in_re,
  input logic signed [15:0] fft_in_im,
  input logic frame_error
);
  tap_file out ();
  longint cycle = 0;
  logic last_reset = 0;
  initial begin
    #0 out.open($sformatf("%m"));
  end
  always @(posedge clk_proc) begin
    if (rst_proc != last_reset) $fdisplay(out.handle, "X %0d %0d", cycle, rst_proc);
    if (fft_in_valid)
      $fdisplay(out.handle, "F %0d %0d %0d %0d %0d", cycle, fft_in_first, fft_in_tag, fft_in_re, fft_in_im);
    if (frame_error) $fdisplay(out.handle, "G %0d", cycle);
    last_reset <= rst_proc;
    cycle <= cycle + 1;
  end
endmodule

// LANE FRAMER
module framer_tap (
  input logic clk_proc,
  input logic rst_proc,
  input logic [1:0] z_valid,
  input logic [1:0][15:0] z_tie,
  input logic [1:0][15:0] z_ref,
  input logic [1:0] z_ok,
  input logic [1:0][15:0] z_time,
  input logic restart_event,
  input logic host_restart,
  input logic monitor_valid,
  input logic monitor_flag,
  input logic [31:0] monitor_difference,
  input logic [1:0] fft_in_valid,
  input logic [1:0] fft_in_first,
  input logic [1:0][7:0] fft_in_tag,
  input logic [1:0][15:0] fft_in_re,
  input logic [1:0][15:0] fft_in_im,
  input logic keep_valid,
  input logic [7:0] keep_tag,
  input logic keep,
  input logic acc_restart,
  input logic [15:0] gap,
  input logic [15:0] gap_abort,
  input logic [31:0] monitor_limit,
  input logic enable
);
  tap_file out ();
  longint cycle = 0;
  logic last_reset = 0;
  logic [64:0] settings, last_settings = '1;

  assign settings = {gap, gap_abort, monitor_limit, enable};
  initial begin
    #0 out.open($sformatf("%m"));
  end
  always @(posedge clk_proc) begin
    if (rst_proc != last_reset) $fdisplay(out.handle, "X %0d %0d", cycle, rst_proc);
    // LANE_CONTROL bit 1 restarts the framer as a restart event does
    if (restart_event || host_restart) $fdisplay(out.handle, "R %0d", cycle);
    for (int c = 0; c < 2; c++) begin
      if (z_valid[c])
        $fdisplay(out.handle, "Z %0d %0d %0d %0d %0d %h", cycle, c, $signed(z_tie[c]), $signed(z_ref[c]), z_ok[c],
                  z_time[c]);
      if (fft_in_valid[c])
        $fdisplay(out.handle, "F %0d %0d %0d %0d %0d %0d", cycle, c, fft_in_first[c], fft_in_tag[c],
                  $signed(fft_in_re[c]), $signed(fft_in_im[c]));
    end
    if (monitor_valid) $fdisplay(out.handle, "M %0d %0d %0d", cycle, monitor_flag, $signed(monitor_difference));
    if (keep_valid) $fdisplay(out.handle, "K %0d %0d %0d %0d", cycle, keep_tag, keep, acc_restart);
    if (settings != last_settings)
      $fdisplay(out.handle, "G %0d %0d %0d %0d %0d", cycle, gap, gap_abort, monitor_limit, enable);
    last_reset <= rst_proc;
    last_settings <= settings;
    cycle <= cycle + 1;
  end
endmodule

// SDRAM CAPTURE WRITER
// The lane inputs are logged as the writer's input stage holds them, in every
// cycle out of reset in which it waits for its start index or pairs.
module capture_writer_tap #(
  parameter longint LIMIT = -1                  // cycles with input and push lines, all when negative
) (
  input logic clk,
  input logic rst,
  input logic [2:0] state,
  input logic [3:0] cause,
  input logic capture_lane,
  input logic [23:0] length_last,
  input logic [1:0] in_valid,
  input logic [1:0][15:0] in_tie,
  input logic [1:0][39:0] in_ideal,
  input logic [1:0] in_ok,
  input logic [1:0] in_chan_ok,
  input logic in_arm,
  input logic [15:0] in_start,
  input logic disarm_write,
  input logic pair_valid,
  input logic pair_full,
  input logic [31:0] pair_word
);
  tap_file out ();
  longint cycle = 0;
  logic last_reset = 0;
  logic [2:0] last_state = 0;
  initial begin
    #0 out.open($sformatf("%m"));
  end
  always @(posedge clk) begin
    if (rst != last_reset) $fdisplay(out.handle, "X %0d %0d", cycle, rst);
    if (state != last_state) $fdisplay(out.handle, "S %0d %0t %0d %0d %0d %0d", cycle, $time, state, cause,
                                       capture_lane, length_last);
    if (LIMIT >= 0 && cycle >= LIMIT) ;
    else if (!rst && (state == 3'd2 || state == 3'd3))
      $fdisplay(out.handle, "I %0d %0d %0d %0d %0d %0d %0d %0d %0d %h %h %h %h", cycle, in_valid[0], in_valid[1],
                in_ok[0], in_ok[1], in_chan_ok[0], in_chan_ok[1], in_arm, in_start, in_tie[0], in_tie[1],
                in_ideal[0], in_ideal[1]);
    if (disarm_write) $fdisplay(out.handle, "D %0d", cycle);
    if (pair_valid && !pair_full && (LIMIT < 0 || cycle < LIMIT)) $fdisplay(out.handle, "P %0d %h", cycle, pair_word);
    last_reset <= rst;
    last_state <= state;
    cycle <= cycle + 1;
  end
endmodule

// RANGE SELECT
module decimator_tap (
  input logic clk_proc,
  input logic rst_proc,
  input logic [1:0] range_code,
  input logic [1:0] tie_shift,
  input logic [15:0] align_gap,
  input logic [1:0] z_valid,
  input logic [1:0][15:0] z_tie,
  input logic [1:0][15:0] z_ref,
  input logic [1:0] z_ok,
  input logic [1:0][15:0] z_time,
  input logic setting_changed,
  input logic [1:0] tie_overflow
);
  tap_file out ();
  longint cycle = 0;
  logic last_reset = 0;
  logic [18:0] settings, last_settings = '1;

  logic decimated;
  assign decimated = |range_code;
  assign settings = {decimated, tie_shift, align_gap};
  initial begin
    #0 out.open($sformatf("%m"));
  end
  always @(posedge clk_proc) begin
    if (rst_proc != last_reset) $fdisplay(out.handle, "X %0d %0d", cycle, rst_proc);
    if (settings != last_settings) $fdisplay(out.handle, "G %0d %0d %0d %0d", cycle, decimated, tie_shift, align_gap);
    for (int c = 0; c < 2; c++)
      if (z_valid[c])
        $fdisplay(out.handle, "Z %0d %0d %0d %0d %0d %h", cycle, c, $signed(z_tie[c]), $signed(z_ref[c]), z_ok[c],
                  z_time[c]);
    if (setting_changed) $fdisplay(out.handle, "C %0d", cycle);
    for (int c = 0; c < 2; c++)
      if (tie_overflow[c]) $fdisplay(out.handle, "O %0d %0d", cycle, c);
    last_reset <= rst_proc;
    last_settings <= settings;
    cycle <= cycle + 1;
  end
endmodule

// SWEEP SEQUENCER
module sweep_tap (
  input logic clk_proc,
  input logic rst_proc,
  input logic wr_stimulus,
  input logic wr_range,
  input logic [1:0] wr_lane,
  input logic [5:0] wr_addr,
  input logic [31:0] wr_data,
  input logic req_valid,
  input logic req_ready,
  input logic req_lane,
  input logic [9:0] req_bin,
  input logic done,
  input logic h_valid,
  input logic signed [15:0] h_magnitude,
  input logic signed [15:0] h_phase,
  input logic h_unpaired,
  input logic h_no_result,
  input logic [1:0][23:0] period,
  input logic [1:0] hold,
  input logic [1:0][1:0] hold_ack,
  input logic busy
);
  tap_file out ();
  longint cycle = 0;
  logic last_reset = 0, last_busy = 0;
  logic [1:0][23:0] last_period = 0;
  logic [1:0] last_hold = 0;
  logic [1:0][1:0] last_ack = 0;
  initial begin
    #0 out.open($sformatf("%m"));
  end
  always @(posedge clk_proc) begin
    if (rst_proc != last_reset) $fdisplay(out.handle, "X %0d %0d", cycle, rst_proc);
    if (busy != last_busy) $fdisplay(out.handle, "B %0d %0d", cycle, busy);
    if (wr_stimulus || wr_range || wr_lane != 0)
      $fdisplay(out.handle, "W %0d %0d %0d %0d %0d %0d %0t", cycle, wr_stimulus, wr_range, wr_lane, wr_addr, wr_data,
                $time);
    if (req_valid && req_ready) $fdisplay(out.handle, "Q %0d %0d %0d", cycle, req_lane, req_bin);
    if (done)
      $fdisplay(out.handle, "H %0d %0d %0d %0d %0d %0d", cycle, h_valid, h_magnitude, h_phase, h_unpaired,
                h_no_result);
    if (period != last_period) $fdisplay(out.handle, "P %0d %0d %0d", cycle, period[0], period[1]);
    if (hold != last_hold || hold_ack != last_ack)
      $fdisplay(out.handle, "A %0d %0d %0d %0d %0d", cycle, hold[0], hold[1], hold_ack[0], hold_ack[1]);
    last_reset <= rst_proc;
    last_busy <= busy;
    last_period <= period;
    last_hold <= hold;
    last_ack <= hold_ack;
    cycle <= cycle + 1;
  end
endmodule
