// Two-clock design with every synchronizer kind of rtl/common in both directions.
module sync_top (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       rst_in,
  input  logic [3:0] level_in,
  input  logic       answer_in,
  input  logic       hold_in,
  input  logic       pulse_in,
  input  logic       write_in,
  input  logic [1:0] data_in,
  input  logic       read_in,
  output logic [3:0] level_out,
  output logic       answer_out,
  output logic       hold_out,
  output logic       pulse_out,
  output logic       busy_out,
  output logic [1:0] data_out,
  output logic       empty_out,
  output logic       full_out
);

  // RESETS
  logic rst_a, rst_b;

  reset_sync reset_a (.clk(clk_a), .rst_in(rst_in), .rst_out(rst_a));
  reset_sync reset_b (.clk(clk_b), .rst_in(rst_in), .rst_out(rst_b));

  // SOURCES
  logic [3:0] level_a;
  logic answer_b;
  logic hold_a;

  always_ff @(posedge clk_a) level_a <= level_in;
  always_ff @(posedge clk_b) answer_b <= answer_in;
  always_ff @(posedge clk_a) hold_a <= hold_in;

  // SYNCHRONIZERS
  sync_level #(.WIDTH(4)) pulled (.clk(clk_b), .rst(rst_b), .d(level_a), .q(level_out));
  sync_level back (.clk(clk_a), .rst(rst_a), .d(answer_b), .q(answer_out));

  // reset of clk_b held from a clk_a register
  logic held_rst;

  reset_sync held (.clk(clk_b), .rst_in(hold_a), .rst_out(held_rst));

  always_ff @(posedge clk_b or posedge held_rst)
    if (held_rst) hold_out <= 1'b0;
    else hold_out <= ~hold_out;

  sync_pulse pulse (
    .src_clk(clk_a), .src_rst(rst_a), .src_pulse(pulse_in), .src_busy(busy_out),
    .dst_clk(clk_b), .dst_rst(rst_b), .dst_pulse(pulse_out)
  );

  async_fifo #(.WIDTH(2), .DEPTH(4)) fifo (
    .wr_clk(clk_a), .wr_rst(rst_a), .wr_en(write_in), .wr_data(data_in), .wr_full(full_out),
    .wr_ready(), .wr_overflow(), .wr_level(),
    .rd_clk(clk_b), .rd_rst(rst_b), .rd_en(read_in), .rd_data(data_out), .rd_empty(empty_out),
    .rd_ready(), .rd_underflow(), .rd_level()
  );

endmodule
