// One lane of accumulators with their registers and the transfer unit, driven from a trace.
module tb_spectral_lane;

  localparam int FFT_LOG2N = 8;
  localparam int BIN_BITS = FFT_LOG2N - 2;

  logic clk_proc = 0;
  logic rst_proc = 1;

  // TRACE INPUTS
  logic bin_valid [2], bin_first [2], bin_last [2];
  logic [7:0] bin_tag [2];
  logic [BIN_BITS-1:0] bin_index [2];
  logic signed [17:0] x_re [2], x_im [2], j_re [2], j_im [2];
  logic keep_valid, keep, framer_restart, spectrum_hold;
  logic [7:0] keep_tag;
  logic lane_sel, transfer_sel, reg_we;
  logic [5:0] reg_addr;
  logic [31:0] reg_wdata;

  // LANE
  logic acc_restart;
  logic [15:0] avg_frames;
  logic [31:0] lane_rdata, transfer_rdata;
  logic [1:0] spectrum_hold_ack, result_valid, queue_overflow;
  logic [15:0] result_seq [2], result_frames [2], open_frames [2], dropped_frames [2];
  logic [4:0] result_shift [2];
  logic [1:0] xfer_rd_en;
  logic [BIN_BITS-1:0] xfer_rd_bin;
  logic xfer_rd_valid [2];
  logic signed [35:0] xfer_rd_cross_re [2], xfer_rd_cross_im [2], xfer_rd_power [2];
  logic [15:0] xfer_rd_seq [2];
  logic host_rd_valid [2];
  logic signed [35:0] host_rd_cross_re [2], host_rd_cross_im [2], host_rd_power [2];
  logic [15:0] host_rd_seq [2];

  accumulator_regs registers (
    .clk_proc, .rst_proc, .reg_sel(lane_sel), .reg_we, .reg_addr, .reg_wdata,
    .reg_rdata(lane_rdata), .framer_restart, .acc_restart, .avg_frames, .spectrum_hold,
    .spectrum_hold_ack, .result_valid, .queue_overflow, .result_seq, .result_frames,
    .result_shift, .open_frames, .dropped_frames
  );

  for (genvar c = 0; c < 2; c++) begin : gen_channel
    cross_accumulator #(.FFT_LOG2N(FFT_LOG2N)) accumulator (
      .clk_proc, .rst_proc, .avg_frames,
      .bin_valid(bin_valid[c]), .bin_first(bin_first[c]), .bin_last(bin_last[c]),
      .bin_tag(bin_tag[c]), .bin_index(bin_index[c]),
      .x_re(x_re[c]), .x_im(x_im[c]), .j_re(j_re[c]), .j_im(j_im[c]),
      .keep_valid, .keep_tag, .keep, .acc_restart,
      .spectrum_hold, .spectrum_hold_ack(spectrum_hold_ack[c]),
      .xfer_rd_en(xfer_rd_en[0]), .xfer_rd_bin, .xfer_rd_valid(xfer_rd_valid[c]),
      .xfer_rd_cross_re(xfer_rd_cross_re[c]), .xfer_rd_cross_im(xfer_rd_cross_im[c]),
      .xfer_rd_power(xfer_rd_power[c]), .xfer_rd_seq(xfer_rd_seq[c]),
      .host_rd_en(1'b0), .host_rd_bin('0), .host_rd_valid(host_rd_valid[c]),
      .host_rd_cross_re(host_rd_cross_re[c]), .host_rd_cross_im(host_rd_cross_im[c]),
      .host_rd_power(host_rd_power[c]), .host_rd_seq(host_rd_seq[c]),
      .result_valid(result_valid[c]), .result_seq(result_seq[c]),
      .result_frames(result_frames[c]), .result_shift(result_shift[c]),
      .open_frames(open_frames[c]), .dropped_frames(dropped_frames[c]),
      .queue_overflow(queue_overflow[c])
    );
  end

  // lane 1 of the transfer unit sees no results
  logic done, h_valid, h_power_valid, req_ready;
  logic signed [15:0] h_magnitude, h_phase, h_power_ratio;
  logic [15:0] h_seq;
  logic h_unpaired, h_no_result;

  lane_transfer #(.FFT_LOG2N(FFT_LOG2N)) transfer (
    .clk_proc, .rst_proc, .reg_sel(transfer_sel), .reg_we, .reg_addr, .reg_wdata,
    .reg_rdata(transfer_rdata), .req_valid(1'b0), .req_ready, .req_lane(1'b0), .req_bin('0),
    .done, .h_valid, .h_power_valid, .h_magnitude, .h_phase, .h_power_ratio, .h_seq,
    .h_unpaired, .h_no_result,
    .xfer_rd_en, .xfer_rd_bin,
    .in_result_valid({1'b0, result_valid[0]}), .out_result_valid({1'b0, result_valid[1]}),
    .in_rd_valid({1'b0, xfer_rd_valid[0]}), .out_rd_valid({1'b0, xfer_rd_valid[1]}),
    .in_rd_cross_re({36'd0, xfer_rd_cross_re[0]}), .in_rd_cross_im({36'd0, xfer_rd_cross_im[0]}),
    .in_rd_power({36'd0, xfer_rd_power[0]}), .in_rd_seq({16'd0, xfer_rd_seq[0]}),
    .out_rd_cross_re({36'd0, xfer_rd_cross_re[1]}), .out_rd_cross_im({36'd0, xfer_rd_cross_im[1]}),
    .out_rd_power({36'd0, xfer_rd_power[1]}), .out_rd_seq({16'd0, xfer_rd_seq[1]})
  );

  always #5 clk_proc = !clk_proc;

  // REPLAY
  integer trace_file, log_file, status;
  string trace_name, log_name;
  logic [35:0] field [32];

  initial begin
    if (!$value$plusargs("trace=%s", trace_name) || !$value$plusargs("log=%s", log_name))
      $fatal(1, "need +trace= and +log=");
    trace_file = $fopen(trace_name, "r");
    log_file = $fopen(log_name, "w");
    if (trace_file == 0 || log_file == 0)
      $fatal(1, "cannot open trace or log");

    {keep_valid, keep, keep_tag, framer_restart, spectrum_hold} = 0;
    {lane_sel, transfer_sel, reg_we, reg_addr, reg_wdata} = 0;
    for (int c = 0; c < 2; c++) begin
      {bin_valid[c], bin_first[c], bin_last[c], bin_tag[c], bin_index[c]} = 0;
      {x_re[c], x_im[c], j_re[c], j_im[c]} = 0;
    end
    repeat (3) @(posedge clk_proc);
    @(negedge clk_proc);
    rst_proc = 0;

    while (!$feof(trace_file)) begin
      status = $fscanf(trace_file,
        "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
        field[0], field[1], field[2], field[3], field[4], field[5], field[6], field[7], field[8],
        field[9], field[10], field[11], field[12], field[13], field[14], field[15], field[16],
        field[17], field[18], field[19], field[20], field[21], field[22], field[23], field[24],
        field[25], field[26], field[27]);
      if (status != 28)
        break;
      @(negedge clk_proc);

      $fwrite(log_file, "%0d %0d %0d %0d %0d %0d %0d %0d %h %h\n", done, xfer_rd_bin, h_valid,
              h_power_valid, h_magnitude, h_phase, h_power_ratio, h_seq, lane_rdata,
              transfer_rdata);

      for (int c = 0; c < 2; c++) begin
        bin_valid[c] = field[9 * c][0];
        bin_first[c] = field[9 * c + 1][0];
        bin_last[c] = field[9 * c + 2][0];
        bin_tag[c] = field[9 * c + 3][7:0];
        bin_index[c] = field[9 * c + 4][BIN_BITS-1:0];
        x_re[c] = field[9 * c + 5][17:0];
        x_im[c] = field[9 * c + 6][17:0];
        j_re[c] = field[9 * c + 7][17:0];
        j_im[c] = field[9 * c + 8][17:0];
      end
      keep_valid = field[18][0];
      keep_tag = field[19][7:0];
      keep = field[20][0];
      framer_restart = field[21][0];
      spectrum_hold = field[22][0];
      lane_sel = field[23][0];
      transfer_sel = field[24][0];
      reg_we = field[25][0];
      reg_addr = field[26][5:0];
      reg_wdata = field[27][31:0];
    end
    $fclose(log_file);
    $finish;
  end

endmodule
