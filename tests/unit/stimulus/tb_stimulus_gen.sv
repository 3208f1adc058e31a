// Drives stimulus_gen from a vector file and logs every output per cycle.
module tb_stimulus_gen;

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

  stimulus_gen dut (
    .clk_proc(clk), .rst_proc, .reg_sel, .reg_we, .reg_addr, .reg_wdata, .reg_rdata,
    .dac_valid, .dac_value, .stim_changed, .stim_phase, .stim_step, .stim_mode, .stim_refused,
    .history_valid, .history_first, .history_value
  );

  always #5 clk = ~clk;

  integer vectors, log, cycles, cycle, sel, we, address, data, reset;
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
      if ($fscanf(vectors, "%d %d %h %h %d\n", sel, we, address, data, reset) != 5) $fatal(1, "bad vector line");
      rst_proc = reset[0];
      reg_sel = sel[0];
      reg_we = we[0];
      reg_addr = address[5:0];
      reg_wdata = data;
      #3 $fwrite(log, "%0d %0d %0d %h %h %0d %0d %h %0d %0d %0d\n", dac_valid, dac_value, stim_changed,
                 stim_phase, stim_step, stim_mode, stim_refused, reg_rdata, history_valid, history_first,
                 history_value);
      @(posedge clk);
      #1;
    end
    $fclose(log);
    $finish;
  end

endmodule
