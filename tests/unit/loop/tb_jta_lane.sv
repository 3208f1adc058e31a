// Lane smoke testbench: two clean tones through the whole lane, counting the pairs that it keeps.
`timescale 1ns / 1ps
module tb_jta_lane;

  localparam int FFT_LOG2N = 8;

  logic clk_proc = 1'b0;
  logic rst_proc = 1'b1;
  always #6.25 clk_proc = ~clk_proc;

  logic                smp_valid, smp_epoch, adc_up;
  logic signed [9:0]   smp_a0, smp_a1, smp_b0, smp_b1;
  logic [31:0]         smp_index;
  logic                reg_sel_lane, reg_we;
  logic [1:0]          reg_sel_channel;
  logic [5:0]          reg_addr;
  logic [31:0]         reg_wdata, reg_rdata;
  logic [1:0]          xfer_rd_valid, host_rd_valid, spectrum_hold_ack, result_valid, z_valid;
  logic [1:0][35:0]    xfer_rd_cross_re, xfer_rd_cross_im, xfer_rd_power;
  logic [1:0][35:0]    host_rd_cross_re, host_rd_cross_im, host_rd_power;
  logic [1:0][15:0]    xfer_rd_seq, host_rd_seq, result_seq, result_frames, z_tie;
  logic [1:0]          z_ok, chan_ok, align_state, range_running, tie_overflow;
  logic [1:0][39:0]    z_ideal;
  logic [15:0]         seeks;
  logic [1:0]          range_code = 2'd0;
  logic                frame_arm, acc_restart;
  logic [15:0]         frame_start;
  logic [23:0]         in_period;

  jta_lane #(.FFT_LOG2N(FFT_LOG2N)) dut (
    .clk_proc, .rst_proc, .smp_valid, .smp_a0, .smp_a1, .smp_b0, .smp_b1, .smp_index, .smp_epoch, .adc_up,
    .stim_changed(1'b0), .stim_phase(35'd0), .stim_step(35'd0), .stim_mode(2'd0), .restart_all(1'b0),
    .history_valid(1'b0), .history_first(1'b0), .history_value(16'd0),
    .range_code, .tie_shift(2'd0), .align_gap(16'd64), .align_state, .range_running, .tie_overflow, .seeks,
    .reg_sel_channel, .reg_sel_lane, .reg_we({3{reg_we}}), .reg_addr({3{reg_addr}}), .reg_wdata({3{reg_wdata}}),
    .reg_rdata,
    .xfer_rd_en(1'b0), .xfer_rd_bin('0), .xfer_rd_valid, .xfer_rd_cross_re, .xfer_rd_cross_im, .xfer_rd_power,
    .xfer_rd_seq, .host_rd_en(2'b00), .host_rd_bin('0), .host_rd_valid, .host_rd_cross_re, .host_rd_cross_im,
    .host_rd_power, .host_rd_seq, .spectrum_hold(1'b0), .spectrum_hold_ack, .result_valid, .result_seq,
    .result_frames, .acc_restart, .in_period, .z_valid, .z_tie, .z_ok, .z_ideal, .chan_ok, .frame_arm,
    .frame_start
  );

  // TONES
  real period_samples = 5.0;
  real delay_b = 0.7;
  integer index = 0;
  integer keeps = 0, kept = 0, bin_count = 0;

  integer loss_start = 0, loss_stop = 0;

  function automatic logic signed [9:0] tone(input real sample, input real amplitude);
    return 10'($rtoi(amplitude * $sin(6.283185307179586 * sample / period_samples) + 1000.5) - 1000);
  endfunction

  always @(posedge clk_proc) begin
    if (dut.keep_valid) begin
      keeps = keeps + 1;
      if (dut.keep) kept = kept + 1;
    end
    if (dut.bin_valid[0]) bin_count = bin_count + 1;
  end

  // CAPTURE RECORD CHECK
  // Every capture record must carry the ideal time that its edge had at the
  // loop output.
  logic [39:0] ideal_queue [2][$];
  integer ideal_checked = 0, ideal_wrong = 0;

  always @(posedge clk_proc) begin
    for (int c = 0; c < 2; c++) begin
      if (z_valid[c]) begin
        if (ideal_queue[c].size() == 0 || ideal_queue[c].pop_front() != z_ideal[c]) ideal_wrong = ideal_wrong + 1;
        ideal_checked = ideal_checked + 1;
      end
      if (dut.tie_valid[c]) ideal_queue[c].push_back(dut.ideal_time[c]);
    end
  end

  task automatic write_register(input logic [1:0] channel, input logic lane, input logic [5:0] address,
                                input logic [31:0] data);
    @(negedge clk_proc);
    reg_sel_channel = channel;
    reg_sel_lane = lane;
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    @(negedge clk_proc);
    reg_sel_channel = '0;
    reg_sel_lane = 1'b0;
    reg_we = 1'b0;
  endtask

  task automatic read_register(input logic [5:0] address);
    @(negedge clk_proc);
    reg_sel_lane = 1'b1;
    reg_addr = address;
    @(negedge clk_proc);
    reg_sel_lane = 1'b0;
    $display("LANE %h %h", address, reg_rdata);
  endtask

  initial begin
    integer cycles;
    real amplitude_b;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 40000;
    if (!$value$plusargs("loss_start=%d", loss_start)) loss_start = 0;
    if (!$value$plusargs("loss_stop=%d", loss_stop)) loss_stop = 0;
    if ($test$plusargs("decimated")) range_code = 2'd1;
    smp_valid = 1'b0;
    smp_epoch = 1'b0;
    adc_up = 1'b0;
    smp_index = '0;
    {smp_a0, smp_a1, smp_b0, smp_b1} = '0;
    reg_sel_channel = '0;
    reg_sel_lane = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    repeat (4) @(posedge clk_proc);
    #1 rst_proc = 1'b0;

    // loop settings of the unit tests, and a gap after aborts that fits N = 256
    write_register(2'b11, 1'b0, 6'h21, 32'h0C05);
    write_register(2'b11, 1'b0, 6'h22, 32'h1007);
    write_register(2'b11, 1'b0, 6'h23, 32'd768);
    write_register(2'b11, 1'b0, 6'h24, 32'h4000);
    write_register(2'b11, 1'b0, 6'h25, 32'd200);
    write_register(2'b00, 1'b1, 6'h02, 32'd768);

    // CAPTURE STREAM
    adc_up = 1'b1;
    repeat (cycles) begin
      @(negedge clk_proc);
      smp_valid = 1'b1;
      smp_epoch = index == 0;
      smp_index = 32'(index);
      amplitude_b = (index >= 2 * loss_start && index < 2 * loss_stop) ? 0.0 : 400.0;
      smp_a0 = tone(index, 400.0);
      smp_a1 = tone(index + 1, 400.0);
      smp_b0 = tone(index - delay_b, amplitude_b);
      smp_b1 = tone(index + 1 - delay_b, amplitude_b);
      index = index + 2;
    end
    @(negedge clk_proc);
    smp_valid = 1'b0;
    repeat (2000) @(posedge clk_proc);

    for (int address = 8; address < 14; address++) read_register(6'(address));
    read_register(6'h22);
    read_register(6'h25);
    $display("KEEPS %0d KEPT %0d BINS %0d", keeps, kept, bin_count);
    $display("IDEAL %0d WRONG %0d SEEKS %0d", ideal_checked, ideal_wrong, seeks);
    $display("DONE");
    $finish;
  end

endmodule
