// Drives lane_transfer requests against stand-in accumulator read ports and logs the results.
module tb_lane_transfer;

  localparam int FFT_LOG2N = 8;
  localparam int BIN_BITS = FFT_LOG2N - 2;

  logic clk_proc = 0;
  logic rst_proc = 1;

  logic reg_sel = 0, reg_we = 0;
  logic [5:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0, reg_rdata;
  logic req_valid = 0, req_ready, req_lane = 0;
  logic [BIN_BITS-1:0] req_bin = 0;
  logic done, h_valid, h_power_valid;
  logic signed [15:0] h_magnitude, h_phase, h_power_ratio;
  logic [15:0] h_seq;
  logic h_unpaired, h_no_result;
  logic [1:0] xfer_rd_en;
  logic [BIN_BITS-1:0] xfer_rd_bin;
  logic [1:0] in_result_valid, out_result_valid, in_rd_valid, out_rd_valid;
  logic [1:0][35:0] in_rd_cross_re, in_rd_cross_im, in_rd_power;
  logic [1:0][35:0] out_rd_cross_re, out_rd_cross_im, out_rd_power;
  logic [1:0][15:0] in_rd_seq, out_rd_seq;

  lane_transfer #(.FFT_LOG2N(FFT_LOG2N)) dut (.*);

  always #5 clk_proc = !clk_proc;

  // STAND-IN READ PORTS
  // Every lane returns the loaded words two cycles after a read. The output channel reports
  // an older sequence number for the first mismatch_reads reads of a request.
  logic [35:0] word [6];
  logic exist;
  integer mismatch_reads, reads;
  logic [1:0] pending [2];

  always_ff @(posedge clk_proc) begin
    for (int l = 0; l < 2; l++) begin
      pending[l] <= {pending[l][0], xfer_rd_en[l]};
      in_rd_valid[l] <= pending[l][1];
      out_rd_valid[l] <= pending[l][1];
      {in_rd_cross_re[l], in_rd_cross_im[l], in_rd_power[l]} <= {word[0], word[1], word[2]};
      {out_rd_cross_re[l], out_rd_cross_im[l], out_rd_power[l]} <= {word[3], word[4], word[5]};
      in_rd_seq[l] <= 16'd5;
      out_rd_seq[l] <= (reads <= mismatch_reads) ? 16'd4 : 16'd5;
    end
    if (|xfer_rd_en)
      reads <= reads + 1;
  end

  assign in_result_valid = {2{exist}};
  assign out_result_valid = {2{exist}};

  // REGISTER ACCESS
  task automatic register_write(input logic [5:0] address, input logic [31:0] data);
    @(negedge clk_proc);
    {reg_sel, reg_we, reg_addr, reg_wdata} = {1'b1, 1'b1, address, data};
    @(negedge clk_proc);
    {reg_sel, reg_we} = 0;
  endtask

  task automatic register_read(input logic [5:0] address, output logic [31:0] data);
    @(negedge clk_proc);
    {reg_sel, reg_we, reg_addr} = {1'b1, 1'b0, address};
    @(negedge clk_proc);
    reg_sel = 0;
    data = reg_rdata;
  endtask

  // REQUESTS
  integer vector_file, log_file, status;
  string vector_name, log_name;
  logic [35:0] field [11];
  logic [31:0] status_word, magnitude_word, phase_word, power_word, seq_word;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_name) || !$value$plusargs("log=%s", log_name))
      $fatal(1, "need +vectors= and +log=");
    vector_file = $fopen(vector_name, "r");
    log_file = $fopen(log_name, "w");
    if (vector_file == 0 || log_file == 0)
      $fatal(1, "cannot open vectors or log");
    reads = 0;
    mismatch_reads = 0;
    exist = 0;
    for (int i = 0; i < 6; i++)
      word[i] = 0;
    repeat (3) @(posedge clk_proc);
    @(negedge clk_proc);
    rst_proc = 0;

    while (!$feof(vector_file)) begin
      status = $fscanf(vector_file, "%h %h %h %h %h %h %h %h %h %h %h\n", field[0], field[1],
                       field[2], field[3], field[4], field[5], field[6], field[7], field[8], field[9],
                       field[10]);
      if (status != 11)
        break;
      @(negedge clk_proc);
      for (int i = 0; i < 6; i++)
        word[i] = field[2 + i];
      mismatch_reads = field[8];
      exist = field[9][0];
      reads = 0;

      // odd bins use the sweep port, even bins the register
      if (field[1][0]) begin
        req_valid = 1;
        req_lane = field[0][0];
        req_bin = field[1][BIN_BITS-1:0];
        do @(posedge clk_proc); while (!req_ready);
        @(negedge clk_proc);
        req_valid = 0;
      end else begin
        register_write(6'h00, {15'd0, field[0][0], 16'(field[1])});
      end
      if (field[10] != 0) begin
        // reset in the middle of the request, status read in the first cycle after it
        repeat (field[10]) @(negedge clk_proc);
        rst_proc = 1;
        @(negedge clk_proc);
        rst_proc = 0;
        {reg_sel, reg_we, reg_addr} = {1'b1, 1'b0, 6'h01};
        @(negedge clk_proc);
        reg_sel = 0;
        status_word = reg_rdata;
        repeat (200) @(negedge clk_proc);
        if (done || dut.state != 0)
          $fatal(1, "request survived the reset");
      end else begin
        do @(posedge clk_proc); while (!done);
        @(negedge clk_proc);
        if (xfer_rd_bin != field[1][BIN_BITS-1:0])
          $fatal(1, "read bin %0d, requested %0d", xfer_rd_bin, field[1]);
        register_read(6'h01, status_word);
      end
      register_read(6'h02, magnitude_word);
      register_read(6'h03, phase_word);
      register_read(6'h04, power_word);
      register_read(6'h05, seq_word);
      $fwrite(log_file, "%0d %0d %0d %0d %0d %0d %h %h %h %h %h\n", h_valid, h_power_valid,
              h_magnitude, h_phase, h_power_ratio, h_seq, status_word, magnitude_word, phase_word,
              power_word, seq_word);
    end
    $fclose(log_file);
    $finish;
  end

endmodule
