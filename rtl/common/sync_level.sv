// Two-flop synchronizer for slow levels and single bits.
module sync_level #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic clk,
  input  logic rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Bits of a multi-bit level are synchronized independently, so a word that
  // changes in more than one bit must be gray coded or held stable by its sender.
  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] stable;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      meta <= RESET_VALUE;
      stable <= RESET_VALUE;
    end else begin
      meta <= d;
      stable <= meta;
    end

  assign q = stable;

endmodule
