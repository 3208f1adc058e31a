// Recovery loop testbench: replays a cycle schedule and writes every record.
`timescale 1ns / 1ps
module tb_recovery_loop;

  logic clk_proc = 1'b0;
  logic rst_proc = 1'b1;
  always #6.25 clk_proc = ~clk_proc;

  logic        edge_valid, tone_ok;
  logic [31:0] edge_time;
  logic        tie_valid, chan_ok;
  logic signed [23:0] tie;
  logic [39:0] ideal_time;
  logic [23:0] period;
  logic        reg_sel, reg_we;
  logic [5:0]  reg_addr;
  logic [31:0] reg_wdata, reg_rdata;

  recovery_loop dut (.*);

  integer stimulus, records, status, fields;
  logic [31:0] valid_in, tone_in, access_in, address_in, data_in, time_in;
  logic        read_pending;
  logic [5:0]  read_address;
  string stimulus_path, records_path;

  always @(posedge clk_proc) begin
    if (tie_valid) $fdisplay(records, "%h %h %h %h", tie, ideal_time, chan_ok, period);
  end

  task automatic read_register(input logic [5:0] address);
    @(negedge clk_proc);
    reg_sel = 1'b1;
    reg_we = 1'b0;
    reg_addr = address;
    @(negedge clk_proc);
    reg_sel = 1'b0;
    $display("STATUS %h %h", address, reg_rdata);
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path)) $fatal(1, "no stimulus");
    if (!$value$plusargs("records=%s", records_path)) $fatal(1, "no records path");
    stimulus = $fopen(stimulus_path, "r");
    records = $fopen(records_path, "w");
    if (stimulus == 0) $fatal(1, "cannot open %s", stimulus_path);
    edge_valid = 1'b0;
    tone_ok = 1'b1;
    edge_time = '0;
    reg_sel = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    repeat (4) @(posedge clk_proc);
    #1 rst_proc = 1'b0;

    // SCHEDULE
    // access 1 writes and 2 reads, and a read is logged at the next line
    read_pending = 1'b0;
    read_address = '0;
    while (!$feof(stimulus)) begin
      fields = $fscanf(stimulus, "%h %h %h %h %h %h\n", valid_in, tone_in, access_in, address_in, data_in, time_in);
      if (fields == 6) begin
        @(negedge clk_proc);
        if (read_pending) $display("READ %h %h", read_address, reg_rdata);
        read_pending = access_in[1];
        read_address = address_in[5:0];
        edge_valid = valid_in[0];
        tone_ok = tone_in[0];
        reg_sel = access_in[0] || access_in[1];
        reg_we = access_in[0];
        reg_addr = address_in[5:0];
        reg_wdata = data_in;
        edge_time = time_in;
      end
    end
    @(negedge clk_proc);
    if (read_pending) $display("READ %h %h", read_address, reg_rdata);
    edge_valid = 1'b0;
    reg_sel = 1'b0;
    reg_we = 1'b0;
    repeat (8) @(posedge clk_proc);

    // STATUS
    read_register(6'h28);
    read_register(6'h29);
    read_register(6'h2A);
    read_register(6'h2B);
    read_register(6'h2C);
    $fclose(records);
    $display("DONE");
    $finish;
  end

endmodule
