// Two-stage register with an optional clock delayed through logic.
module hold_top #(
  parameter bit PLANT = 1'b0                    // clock the second stage through four LUTs
) (
  input  logic clk,
  input  logic [3:0] invert,
  input  logic [1:0] d,
  output logic [1:0] q
);

  (* keep *) logic [3:0] delayed;
  logic clk_late;
  logic [1:0] first;

  assign delayed = {delayed[2:0] ^ invert[3:1], clk ^ invert[0]};
  assign clk_late = PLANT ? delayed[3] : clk;

  always_ff @(posedge clk) first <= d;

  always_ff @(posedge clk_late) q <= first;

endmodule
