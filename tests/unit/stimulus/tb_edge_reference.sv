// Drives edge_reference from a vector file and logs every output per cycle.
module tb_edge_reference;

  logic clk = 1'b0;
  logic rst_proc = 1'b1;
  logic tie_valid = 1'b0, chan_ok = 1'b0, anchor = 1'b0, sticky_clear = 1'b0;
  logic signed [23:0] tie = '0;
  logic [39:0] ideal_time = '0;
  logic [15:0] anchor_index = '0;
  logic [34:0] anchor_phase = '0, anchor_step = '0;
  logic [1:0] anchor_mode = '0;
  logic history_valid = 1'b0, history_first = 1'b0;
  logic signed [15:0] history_value = '0;
  logic z_valid, z_ok, tie_saturated, ref_ready;
  logic signed [15:0] z_tie, z_ref;
  logic [15:0] z_time;

  edge_reference dut (
    .clk_proc(clk), .rst_proc, .tie_valid, .tie, .ideal_time, .chan_ok, .anchor, .anchor_index,
    .anchor_phase, .anchor_step, .anchor_mode, .sticky_clear, .history_valid, .history_first, .history_value,
    .z_valid, .z_tie, .z_ref, .z_ok, .z_time, .tie_saturated, .ref_ready
  );

  always #5 clk = ~clk;

  integer vectors, log, cycles, cycle, valid, ok, mark, clear, mode, reset, written, first, sample;
  logic [63:0] tie_in, time_in, index_in, phase_in, step_in;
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
      if ($fscanf(vectors, "%d %h %h %d %d %h %h %h %d %d %d %d %d %d\n", valid, tie_in, time_in, ok, mark,
                  index_in, phase_in, step_in, mode, clear, reset, written, first, sample) != 14)
        $fatal(1, "bad vector line");
      rst_proc = reset[0];
      history_valid = written[0];
      history_first = first[0];
      history_value = sample[15:0];
      tie_valid = valid[0];
      tie = tie_in[23:0];
      ideal_time = time_in[39:0];
      chan_ok = ok[0];
      anchor = mark[0];
      anchor_index = index_in[15:0];
      anchor_phase = phase_in[34:0];
      anchor_step = step_in[34:0];
      anchor_mode = mode[1:0];
      sticky_clear = clear[0];
      #3 $fwrite(log, "%0d %0d %0d %0d %0d %0d %0d\n", z_valid, z_tie, z_ref, z_ok, z_time, tie_saturated,
                 ref_ready);
      @(posedge clk);
      #1;
    end
    $fclose(log);
    $finish;
  end

endmodule
