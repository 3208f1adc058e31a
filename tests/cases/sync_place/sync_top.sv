// Two-clock design with level synchronizers in both directions.
module sync_top (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       rst_in,
  input  logic [3:0] level_in,
  input  logic       answer_in,
  output logic [3:0] level_out,
  output logic       answer_out
);

  // RESETS
  logic rst_a, rst_b;

  reset_sync reset_a (.clk(clk_a), .rst_in(rst_in), .rst_out(rst_a));
  reset_sync reset_b (.clk(clk_b), .rst_in(rst_in), .rst_out(rst_b));

  // SOURCES
  logic [3:0] level_a;
  logic answer_b;

  always_ff @(posedge clk_a) level_a <= level_in;
  always_ff @(posedge clk_b) answer_b <= answer_in;

  // SYNCHRONIZERS
  sync_level #(.WIDTH(4)) pulled (.clk(clk_b), .rst(rst_b), .d(level_a), .q(level_out));
  sync_level back (.clk(clk_a), .rst(rst_a), .d(answer_b), .q(answer_out));

endmodule
