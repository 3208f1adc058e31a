// Drives the decimator registers and one lane pair from a vector file and logs every cycle.
module tb_decimator;

  logic clk = 1'b0;
  logic rst_proc = 1'b1;
  logic reg_sel = 1'b0, reg_we = 1'b0;
  logic [5:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0, reg_rdata;
  logic [1:0] range_code;
  logic [1:0] tie_shift;
  logic [15:0] align_gap;
  logic [1:0] z_valid = '0, z_ok = '0;
  logic [1:0][15:0] z_tie = '0, z_ref = '0, z_time = '0;
  logic [1:0] d_valid, d_ok, align_state, running, tie_overflow;
  logic [1:0][15:0] d_tie, d_ref, d_time;
  logic setting_changed;
  logic [15:0] seeks;

  decimator_regs registers (
    .clk_proc(clk), .rst_proc, .reg_sel, .reg_we, .reg_addr, .reg_wdata, .reg_rdata, .range_code, .tie_shift,
    .align_gap, .lane_align_state({2'b00, align_state}), .lane_running({2'b00, running}),
    .lane_tie_overflow({2'b00, tie_overflow}), .lane_seeks({16'd0, seeks})
  );

  decimator_pair dut (
    .clk_proc(clk), .rst_proc, .range_code, .tie_shift, .align_gap, .z_valid, .z_tie, .z_ref, .z_ok, .z_time,
    .d_valid, .d_tie, .d_ref, .d_ok, .d_time, .setting_changed, .align_state, .running, .tie_overflow, .seeks
  );

  always #5 clk = ~clk;

  integer vectors, log, cycles, cycle, reset, select, write_enable, address;
  integer valid [2], ok [2];
  logic [31:0] data, tie_in [2], ref_in [2], time_in [2];
  string vector_path, log_path;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_path)) $fatal(1, "no +vectors");
    if (!$value$plusargs("log=%s", log_path)) $fatal(1, "no +log");
    vectors = $fopen(vector_path, "r");
    log = $fopen(log_path, "w");
    if (vectors == 0 || log == 0) $fatal(1, "cannot open the vector or log file");
    if ($fscanf(vectors, "%d\n", cycles) != 1) $fatal(1, "bad vector header");

    repeat (3) @(posedge clk);
    #1 rst_proc = 1'b0;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      if ($fscanf(vectors, "%d %d %d %h %h %d %h %h %d %h %d %h %h %d %h\n", reset, select, write_enable,
                  address, data, valid[0], tie_in[0], ref_in[0], ok[0], time_in[0], valid[1], tie_in[1],
                  ref_in[1], ok[1], time_in[1]) != 15) $fatal(1, "bad vector line");
      rst_proc = reset[0];
      reg_sel = select[0];
      reg_we = write_enable[0];
      reg_addr = address[5:0];
      reg_wdata = data;
      for (int c = 0; c < 2; c++) begin
        z_valid[c] = valid[c][0];
        z_tie[c] = tie_in[c][15:0];
        z_ref[c] = ref_in[c][15:0];
        z_ok[c] = ok[c][0];
        z_time[c] = time_in[c][15:0];
      end
      #3 $fwrite(log, "%b %h %h %b %h %b %h %h %b %h %b %b %h\n", d_valid[0], d_tie[0], d_ref[0], d_ok[0],
                 d_time[0], d_valid[1], d_tie[1], d_ref[1], d_ok[1], d_time[1], setting_changed, tie_overflow,
                 reg_rdata);
      @(posedge clk);
      #1;
    end
    $fclose(log);
    $finish;
  end

endmodule
