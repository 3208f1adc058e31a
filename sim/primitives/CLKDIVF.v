// Simulation model of the ECP5 edge clock divider, division by two only.
`timescale 1ps/1ps

// The model keeps the primitive's whole interface and is behavioral, so the
// warnings for synthesizable code are off here.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
/* verilator lint_off SYNCASYNCNET */
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output reg CDIVX
);

  initial begin
    CDIVX = 1'b0;
    if (DIV != "2.0") $display("CLKDIVF model: DIV %s not modeled, using 2.0", DIV);
  end

  // The first rising input edge after reset gives the first rising output edge.
  always @(posedge CLKI or posedge RST)
    if (RST) CDIVX <= 1'b0;
    else CDIVX <= ~CDIVX;

endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on ZERODLY */
/* verilator lint_on SYNCASYNCNET */
