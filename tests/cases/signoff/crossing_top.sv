// Two-clock test design with one instance of each crossing structure.
module crossing_top #(
  parameter bit PLANT = 1'b0                    // add one unsynchronized crossing
) (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_in,
  input  logic [7:0] data_in,
  input  logic write,
  input  logic read,
  input  logic pulse_in,
  input  logic level_in,
  output logic [7:0] data_out,
  output logic empty,
  output logic full,
  output logic pulse_out,
  output logic level_out,
  output logic leak
);

  // RESETS
  logic rst_a, rst_b;

  reset_sync reset_a (.clk(clk_a), .rst_in(rst_in), .rst_out(rst_a));
  reset_sync reset_b (.clk(clk_b), .rst_in(rst_in), .rst_out(rst_b));

  // CROSSINGS
  async_fifo #(.WIDTH(8), .DEPTH(8)) fifo (
    .wr_clk(clk_a), .wr_rst(rst_a), .wr_en(write), .wr_data(data_in), .wr_full(full),
    .wr_ready(), .wr_overflow(), .wr_level(),
    .rd_clk(clk_b), .rd_rst(rst_b), .rd_en(read), .rd_data(data_out), .rd_empty(empty),
    .rd_ready(), .rd_underflow(), .rd_level()
  );

  logic level_a;

  always_ff @(posedge clk_a) level_a <= level_in;

  sync_level level_sync (.clk(clk_b), .rst(rst_b), .d(level_a), .q(level_out));

  sync_pulse pulse_sync (
    .src_clk(clk_a), .src_rst(rst_a), .src_pulse(pulse_in), .src_busy(),
    .dst_clk(clk_b), .dst_rst(rst_b), .dst_pulse(pulse_out)
  );

  // PLANTED FAULT
  logic [3:0] count_a;

  always_ff @(posedge clk_a) count_a <= count_a + 1'b1;

  if (PLANT) begin : g_plant
    always_ff @(posedge clk_b) leak <= count_a[3] ^ count_a[2];
  end else begin : g_clean
    always_ff @(posedge clk_b) leak <= level_out;
  end

endmodule
