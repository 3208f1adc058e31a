// Lane framer and monitor testbench: replays loop records of both channels and writes frames and decisions.
`timescale 1ns / 1ps
module tb_lane #(
  parameter int FFT_LOG2N = 8,
  parameter int LEAD = 10        // loop records reach the monitor this many cycles before the framer, as in jta_lane
);

  logic clk_proc = 1'b0;
  logic rst_proc = 1'b1;
  always #6.25 clk_proc = ~clk_proc;

  // RECORD STREAMS
  logic [1:0]       rec_valid, rec_framed;   // a loop record, and whether the framer takes it too
  logic [1:0][15:0] rec_tie, rec_ref;
  logic [1:0]       rec_ok;
  logic [1:0][39:0] rec_ideal;
  logic             rec_restart;

  logic [1:0]       z_valid [LEAD];
  logic [1:0][15:0] z_tie [LEAD], z_ref [LEAD], z_time [LEAD];
  logic [1:0]       z_ok [LEAD];
  logic             restart_delay [LEAD];

  always_ff @(posedge clk_proc) begin
    z_valid[0] <= rec_valid & rec_framed;
    z_tie[0] <= rec_tie;
    z_ref[0] <= rec_ref;
    z_ok[0] <= rec_ok;
    z_time[0] <= {rec_ideal[1][39:24], rec_ideal[0][39:24]};
    restart_delay[0] <= rec_restart;
    for (int stage = 1; stage < LEAD; stage++) begin
      z_valid[stage] <= z_valid[stage-1];
      z_tie[stage] <= z_tie[stage-1];
      z_ref[stage] <= z_ref[stage-1];
      z_ok[stage] <= z_ok[stage-1];
      z_time[stage] <= z_time[stage-1];
      restart_delay[stage] <= restart_delay[stage-1];
    end
  end

  // UNITS
  logic        monitor_arm, monitor_disarm, monitor_valid, monitor_flag;
  logic [15:0] monitor_start;
  logic [31:0] monitor_limit, monitor_difference;
  logic [1:0]  fft_in_valid, fft_in_first;
  logic [1:0][7:0]  fft_in_tag;
  logic [1:0][15:0] fft_in_re, fft_in_im;
  logic        keep_valid, keep, acc_restart;
  logic [7:0]  keep_tag;
  logic        reg_sel, reg_we;
  logic [1:0]  range_code;
  logic [5:0]  reg_addr;
  logic [31:0] reg_wdata, reg_rdata;

  lane_framer #(.FFT_LOG2N(FFT_LOG2N)) framer (
    .clk_proc, .rst_proc,
    .z_valid(z_valid[LEAD-1]), .z_tie(z_tie[LEAD-1]), .z_ref(z_ref[LEAD-1]), .z_ok(z_ok[LEAD-1]),
    .z_time(z_time[LEAD-1]), .restart_event(restart_delay[LEAD-1]),
    .monitor_arm, .monitor_disarm, .monitor_start, .monitor_limit, .monitor_valid, .monitor_flag,
    .monitor_difference, .fft_in_valid, .fft_in_first, .fft_in_tag, .fft_in_re, .fft_in_im,
    .keep_valid, .keep_tag, .keep, .acc_restart, .reg_sel, .reg_we, .reg_addr, .reg_wdata, .reg_rdata
  );

  lane_monitor #(.FFT_LOG2N(FFT_LOG2N)) monitor (
    .clk_proc, .rst_proc, .rec_valid, .rec_ideal, .range(range_code),
    .arm(monitor_arm), .disarm(monitor_disarm), .arm_start(monitor_start), .limit(monitor_limit),
    .result_valid(monitor_valid), .result_flag(monitor_flag), .result_difference(monitor_difference)
  );

  // FFT ENGINES
  logic [1:0]       bin_valid, bin_first, bin_last, frame_error;
  logic [1:0][7:0]  bin_tag;
  logic [1:0][FFT_LOG2N-3:0] bin_index;
  logic [1:0][17:0] x_re, x_im, j_re, j_im;

  for (genvar c = 0; c < 2; c++) begin : engine
    fft_engine #(.FFT_LOG2N(FFT_LOG2N)) fft (
      .clk_proc, .rst_proc,
      .fft_in_valid(fft_in_valid[c]), .fft_in_first(fft_in_first[c]), .fft_in_tag(fft_in_tag[c]),
      .fft_in_re(fft_in_re[c]), .fft_in_im(fft_in_im[c]),
      .bin_valid(bin_valid[c]), .bin_first(bin_first[c]), .bin_last(bin_last[c]), .bin_tag(bin_tag[c]),
      .bin_index(bin_index[c]), .x_re(x_re[c]), .x_im(x_im[c]), .j_re(j_re[c]), .j_im(j_im[c]),
      .frame_error(frame_error[c])
    );
  end

  // OUTPUTS
  integer stimulus, output_file, fields;
  string stimulus_path, output_path;
  logic [31:0] gap, gap_abort, limit;
  logic [63:0] item [13];

  always @(posedge clk_proc) begin
    for (int c = 0; c < 2; c++)
      if (fft_in_valid[c])
        $fdisplay(output_file, "F %0d %h %h %h %h", c, fft_in_first[c], fft_in_tag[c], fft_in_re[c], fft_in_im[c]);
    if (keep_valid) $fdisplay(output_file, "K %h %h %h", keep_tag, keep, acc_restart);
    for (int c = 0; c < 2; c++) begin
      if (bin_valid[c] && bin_first[c]) $fdisplay(output_file, "B %0d %h", c, bin_tag[c]);
      if (frame_error[c]) $fdisplay(output_file, "E %0d", c);
    end
  end

  task automatic write_register(input logic [5:0] address, input logic [31:0] data);
    @(negedge clk_proc);
    reg_sel = 1'b1;
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    @(negedge clk_proc);
    reg_sel = 1'b0;
    reg_we = 1'b0;
  endtask

  task automatic read_register(input string label, input logic [5:0] address);
    @(negedge clk_proc);
    reg_sel = 1'b1;
    reg_we = 1'b0;
    reg_addr = address;
    @(negedge clk_proc);
    reg_sel = 1'b0;
    $display("%s %h %h", label, address, reg_rdata);
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path)) $fatal(1, "no stimulus");
    if (!$value$plusargs("output=%s", output_path)) $fatal(1, "no output path");
    if (!$value$plusargs("gap=%h", gap)) gap = 128;
    if (!$value$plusargs("gap_abort=%h", gap_abort)) gap_abort = 1280;
    if (!$value$plusargs("limit=%h", limit)) limit = 24000;
    if (!$value$plusargs("range=%d", range_code)) range_code = 2'd0;
    stimulus = $fopen(stimulus_path, "r");
    output_file = $fopen(output_path, "w");
    if (stimulus == 0) $fatal(1, "cannot open %s", stimulus_path);
    rec_valid = '0;
    rec_framed = '0;
    rec_restart = 1'b0;
    rec_tie = '0;
    rec_ref = '0;
    rec_ok = '0;
    rec_ideal = '0;
    reg_sel = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    repeat (4) @(posedge clk_proc);
    #1 rst_proc = 1'b0;
    write_register(6'h01, gap);
    write_register(6'h02, gap_abort);
    write_register(6'h03, limit);
    repeat (LEAD + 2) @(posedge clk_proc);

    // SCHEDULE
    while (!$feof(stimulus)) begin
      fields = $fscanf(stimulus, "%h %h %h %h %h %h %h %h %h %h %h %h %h\n", item[0], item[1], item[2], item[3],
                       item[4], item[5], item[6], item[7], item[8], item[9], item[10], item[11], item[12]);
      if (fields == 13) begin
        @(negedge clk_proc);
        for (int c = 0; c < 2; c++) begin
          rec_valid[c] = item[6 * c][0];
          rec_framed[c] = !item[6 * c][1];
          rec_tie[c] = item[6 * c + 1][15:0];
          rec_ref[c] = item[6 * c + 2][15:0];
          rec_ok[c] = item[6 * c + 3][0];
          rec_ideal[c] = item[6 * c + 5][39:0];
        end
        rec_restart = item[12][0];
      end
    end
    @(negedge clk_proc);
    rec_valid = '0;
    rec_framed = '0;
    rec_restart = 1'b0;
    repeat (2000) @(posedge clk_proc);

    // STATUS, THEN CLEARED
    for (int address = 7; address < 16; address++) read_register("STATUS", 6'(address));
    write_register(6'h00, 32'h5);
    for (int address = 7; address < 14; address++) read_register("CLEARED", 6'(address));
    $fclose(output_file);
    $display("DONE");
    $finish;
  end

endmodule
