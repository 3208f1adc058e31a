// Replays one line of stimulus per clock cycle into the timestamper and logs its outputs.
module tb_edge_timestamper;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        smp_valid = 1'b0;
  logic [9:0]  smp0 = '0;
  logic [9:0]  smp1 = '0;
  logic [31:0] smp_index = '0;
  logic        smp_epoch = 1'b0;
  logic [23:0] period = '0;
  logic        reg_sel = 1'b0;
  logic        reg_we = 1'b0;
  logic [5:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        edge_valid;
  logic [31:0] edge_time;
  logic        tone_ok;

  always #6.25 clk = ~clk;

  edge_timestamper dut (
    .clk,
    .rst,
    .smp_valid,
    .smp0,
    .smp1,
    .smp_index,
    .smp_epoch,
    .period,
    .reg_sel,
    .reg_we,
    .reg_addr,
    .reg_wdata,
    .reg_rdata,
    .edge_valid,
    .edge_time,
    .tone_ok
  );

  // LOGGING
  integer      log_file;
  integer      cycle = 0;
  logic [2:0]  accepted = '0;
  logic        read_pending = 1'b0;
  logic [5:0]  read_address;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    accepted <= {accepted[1:0], smp_valid && !rst};
    read_pending <= reg_sel && !reg_we;
    read_address <= reg_addr;
  end

  always @(negedge clk) begin
    if (edge_valid) $fdisplay(log_file, "EDGE %0d %08x", cycle, edge_time);
    if (accepted[2]) $fdisplay(log_file, "TONE %0d %0d", cycle, tone_ok);
    if (read_pending) $fdisplay(log_file, "READ %0d %02x %08x", cycle, read_address, reg_rdata);
    if (^{edge_valid, tone_ok} === 1'bx) $fdisplay(log_file, "UNKNOWN %0d", cycle);
  end

  // STIMULUS
  initial begin
    string vector_path;
    string log_path;
    integer vector_file;
    integer fields;
    logic [31:0] value [11];

    if (!$value$plusargs("vectors=%s", vector_path)) $fatal(1, "missing +vectors");
    if (!$value$plusargs("log=%s", log_path)) $fatal(1, "missing +log");
    vector_file = $fopen(vector_path, "r");
    if (vector_file == 0) $fatal(1, "cannot open %s", vector_path);
    log_file = $fopen(log_path, "w");

    forever begin
      fields = $fscanf(vector_file, "%h %h %h %h %h %h %h %h %h %h %h\n", value[0], value[1],
                       value[2], value[3], value[4], value[5], value[6], value[7], value[8],
                       value[9], value[10]);
      if (fields != 11) break;
      @(negedge clk);
      rst = value[0][0];
      smp_valid = value[1][0];
      smp0 = value[2][9:0];
      smp1 = value[3][9:0];
      smp_index = value[4];
      smp_epoch = value[5][0];
      period = value[6][23:0];
      reg_sel = value[7][0];
      reg_we = value[8][0];
      reg_addr = value[9][5:0];
      reg_wdata = value[10];
    end

    @(negedge clk);
    smp_valid = 1'b0;
    reg_sel = 1'b0;
    repeat (60) @(negedge clk);
    $fdisplay(log_file, "DONE %0d", cycle);
    $fclose(log_file);
    $finish;
  end

endmodule
