// Simulation model of the ECP5 2:1 output DDR register.
`timescale 1ps/1ps

// The model keeps the primitive's whole interface and is behavioral, so the
// warnings for synthesizable code are off here.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
/* verilator lint_off SYNCASYNCNET */
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  reg first = 1'b0;
  reg second = 1'b0;
  reg second_held = 1'b0;

  // D0 is driven while SCLK is high, D1 while it is low.
  always @(posedge SCLK or posedge RST)
    if (RST) {first, second} <= 2'b0;
    else {first, second} <= {D0, D1};

  always @(negedge SCLK or posedge RST)
    if (RST) second_held <= 1'b0;
    else second_held <= second;

  assign Q = SCLK ? first : second_held;

endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on ZERODLY */
/* verilator lint_on SYNCASYNCNET */
