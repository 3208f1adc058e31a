// Carry chains of the kinds that the flow meets: even and odd widths, both carry-in constants, a carry out read.
module carry_feeds (
  input  logic        clk,
  input  logic [9:0]  limit,
  input  logic [10:0] a, b,
  output logic [9:0]  count,
  output logic        below,
  output logic [10:0] sum,
  output logic [8:0]  difference
);

  always_ff @(posedge clk) begin
    count <= count + 10'd1;
    below <= count < limit;
    sum <= a + b;
    difference <= a[8:0] - b[8:0];
  end

endmodule
