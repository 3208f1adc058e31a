// Simulation model of the ECP5 4:1 input DDR register, Q0 holding the oldest bit.
`timescale 1ps/1ps

// The model keeps the primitive's whole interface and is behavioral, so the
// warnings for synthesizable code are off here.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
/* verilator lint_off SYNCASYNCNET */
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output reg Q0,
  output reg Q1,
  output reg Q2,
  output reg Q3
);

  reg [3:0] history;

  // CAPTURE ON BOTH EDGES
  always @(posedge ECLK or negedge ECLK or posedge RST)
    if (RST) history <= 4'b0;
    else history <= {history[2:0], D};

  // WORD TRANSFER ON SCLK
  // The SCLK edge coincides with an ECLK rising edge, so the word holds the
  // bits of the last four ECLK edges including that one. ALIGNWD is not modeled.
  always @(posedge SCLK or posedge RST)
    if (RST) {Q0, Q1, Q2, Q3} <= 4'b0;
    else {Q0, Q1, Q2, Q3} <= history;

endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on ZERODLY */
/* verilator lint_on SYNCASYNCNET */
