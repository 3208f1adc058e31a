// Carry-chain adder whose second operand is b, a or -b, chosen per cycle without a multiplexer.
module fft_add_select #(
  parameter int WIDTH = 20                  // even
) (
  input  logic             subtract,        // a - b
  input  logic             double,          // a + a, ignored while subtracting
  input  logic             plus_one,        // the operand is b + 1, never with double
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] y
);

`ifdef SYNTHESIS
  // Each CCU2C half takes its propagate from the LUT4 and its generate from INIT[3:0], which is A, so any
  // second operand that is a function of A, B, C and D adds correctly. D = 1 and C = 0 give b, D = 1 and C = 1
  // give a, and D = 0 and C = 1 give ~b with a carry in, so the choice costs no LUT in front of the chain.
  localparam logic [15:0] TABLE = 16'b0000_0110_1001_1010;

  logic                 select_c, select_d;
  logic [WIDTH/2:0]     carry;

  assign select_c = subtract || double;
  assign select_d = !subtract;
  assign carry[0] = subtract ^ plus_one;

  for (genvar slice = 0; slice < WIDTH / 2; slice++) begin : g_cell
    CCU2C #(
      .INIT0     (TABLE),
      .INIT1     (TABLE),
      .INJECT1_0 ("NO"),
      .INJECT1_1 ("NO")
    ) u_cell (
      .CIN  (carry[slice]),
      .A0   (a[2*slice]),
      .B0   (b[2*slice]),
      .C0   (select_c),
      .D0   (select_d),
      .A1   (a[2*slice+1]),
      .B1   (b[2*slice+1]),
      .C1   (select_c),
      .D1   (select_d),
      .S0   (y[2*slice]),
      .S1   (y[2*slice+1]),
      .COUT (carry[slice+1])
    );
  end
`else
  assign y = subtract ? a - b - WIDTH'(plus_one) : double ? a + a : a + b + WIDTH'(plus_one);
`endif

endmodule
