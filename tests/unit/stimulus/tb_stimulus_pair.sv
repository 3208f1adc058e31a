// Runs one generator and one reference anchored on its restart, with an edge on every eighth sample.
module tb_stimulus_pair;

  localparam logic [31:0] FREQUENCY = 32'h0FED_CBA9;
  localparam logic [31:0] PHASE = 32'h9ABC_DEF0;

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

  logic tie_valid = 1'b0, anchor;
  logic [39:0] ideal_time = '0;
  logic [15:0] anchor_index;
  logic z_valid, z_ok, tie_saturated, ref_ready;
  logic signed [15:0] z_tie, z_ref;
  logic [15:0] z_time;

  stimulus_gen generator (
    .clk_proc(clk), .rst_proc, .reg_sel, .reg_we, .reg_addr, .reg_wdata, .reg_rdata,
    .dac_valid, .dac_value, .stim_changed, .stim_phase, .stim_step, .stim_mode, .stim_refused,
    .history_valid, .history_first, .history_value
  );

  edge_reference reference (
    .clk_proc(clk), .rst_proc, .tie_valid, .tie(24'd0), .ideal_time, .chan_ok(1'b1), .anchor, .anchor_index,
    .anchor_phase(stim_phase), .anchor_step(stim_step), .anchor_mode(stim_mode), .sticky_clear(1'b0),
    .history_valid, .history_first, .history_value, .z_valid, .z_tie, .z_ref, .z_ok, .z_time, .tie_saturated, .ref_ready
  );

  always #5 clk = ~clk;

  // SAMPLE INDEX AND EDGES
  logic [15:0] sample_index = '0;
  logic [15:0] next_edge = '0;
  logic        started = 1'b0;

  assign anchor = stim_changed;
  assign anchor_index = sample_index;

  always_ff @(posedge clk) begin
    sample_index <= sample_index + 16'd2;
    tie_valid <= 1'b0;
    if (stim_changed) begin
      started <= 1'b1;
      next_edge <= sample_index + 16'd8;
      tie_valid <= 1'b1;
      ideal_time <= {sample_index, 24'd0};
    end else if (started && sample_index == next_edge) begin
      next_edge <= next_edge + 16'd8;
      tie_valid <= 1'b1;
      ideal_time <= {sample_index, 24'd0};
    end
  end

  // REGISTER WRITES AND LOG
  integer log;
  string log_path;

  task automatic write_register(input logic [5:0] address, input logic [31:0] data);
    reg_sel = 1'b1;
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    @(posedge clk);
    #1 reg_sel = 1'b0;
    reg_we = 1'b0;
  endtask

  integer cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (stim_changed) $fwrite(log, "restart %0d\n", cycle);
    if (dac_valid) $fwrite(log, "dac %0d %0d\n", cycle, dac_value);
    if (z_valid) $fwrite(log, "ref %0d %0d %0d\n", cycle, z_ref, z_ok);
  end

  initial begin
    if (!$value$plusargs("log=%s", log_path)) $fatal(1, "no +log");
    log = $fopen(log_path, "w");
    if (log == 0) $fatal(1, "cannot open the log file");
    repeat (3) @(posedge clk);
    #1 rst_proc = 1'b0;
    repeat (5) @(posedge clk);
    #1;
    write_register(6'h01, FREQUENCY);
    write_register(6'h02, 32'h8000);
    write_register(6'h03, PHASE);
    write_register(6'h00, 32'd1);
    repeat (2000) @(posedge clk);
    $fclose(log);
    $finish;
  end

endmodule
