// Runs one generator and one reference as a lane connects them, from a vector file, and logs both per cycle.
module tb_stimulus_traffic;

  logic clk = 1'b0;
  logic rst_proc = 1'b1;
  logic reg_sel = 1'b0, reg_we = 1'b0;
  logic [5:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic dac_valid, stim_changed, stim_refused;
  logic signed [15:0] dac_value;
  logic [34:0] stim_phase, stim_step;
  logic [1:0] stim_mode;
  logic history_valid, history_first;
  logic signed [15:0] history_value;

  logic tie_valid = 1'b0, chan_ok = 1'b0, epoch = 1'b0, sticky_clear = 1'b0;
  logic signed [23:0] tie = '0;
  logic [39:0] ideal_time = '0;
  logic [15:0] sample_index = '0;
  logic z_valid, z_ok, tie_saturated, ref_ready;
  logic signed [15:0] z_tie, z_ref;
  logic [15:0] z_time;

  stimulus_gen generator (
    .clk_proc(clk), .rst_proc, .reg_sel, .reg_we, .reg_addr, .reg_wdata, .reg_rdata,
    .dac_valid, .dac_value, .stim_changed, .stim_phase, .stim_step, .stim_mode, .stim_refused,
    .history_valid, .history_first, .history_value
  );

  edge_reference reference (
    .clk_proc(clk), .rst_proc, .tie_valid, .tie, .ideal_time, .chan_ok, .anchor(epoch || stim_changed),
    .anchor_index(sample_index), .anchor_phase(stim_phase), .anchor_step(stim_step), .anchor_mode(stim_mode),
    .sticky_clear, .history_valid, .history_first, .history_value,
    .z_valid, .z_tie, .z_ref, .z_ok, .z_time, .tie_saturated, .ref_ready
  );

  always #5 clk = ~clk;

  integer vectors, log, cycles, cycle, sel, we, address, data, reset, valid, ok, mark, clear;
  logic [63:0] index_in, tie_in, time_in;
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
      if ($fscanf(vectors, "%d %d %h %h %d %d %h %d %h %h %d %d\n", sel, we, address, data, reset, mark, index_in,
                  valid, tie_in, time_in, ok, clear) != 12)
        $fatal(1, "bad vector line");
      reg_sel = sel[0];
      reg_we = we[0];
      reg_addr = address[5:0];
      reg_wdata = data;
      rst_proc = reset[0];
      epoch = mark[0];
      sample_index = index_in[15:0];
      tie_valid = valid[0];
      tie = tie_in[23:0];
      ideal_time = time_in[39:0];
      chan_ok = ok[0];
      sticky_clear = clear[0];
      #3 $fwrite(log, "%0d %0d %0d %h %h %0d %0d %h %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", dac_valid, dac_value,
                 stim_changed, stim_phase, stim_step, stim_mode, stim_refused, reg_rdata, history_valid,
                 history_first, history_value, z_valid, z_tie, z_ref, z_ok, z_time, tie_saturated, ref_ready);
      @(posedge clk);
      #1;
    end
    $fclose(log);
    $finish;
  end

endmodule
