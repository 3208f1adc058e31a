// Simulation model of the ECP5 dynamic input delay, 25 ps a tap.
`timescale 1ps/1ps

// The model keeps the primitive's whole interface and is behavioral, so the
// warnings for synthesizable code are off here.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
/* verilator lint_off SYNCASYNCNET */
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output reg Z,
  output CFLAG
);

  localparam integer TAP_PS = 25;
  localparam integer TAPS = 128;

  integer tap = DEL_VALUE;

  // DIRECTION low moves towards more delay.
  always @(negedge LOADN) tap = DEL_VALUE;

  always @(posedge MOVE)
    if (LOADN) begin
      if (!DIRECTION && tap < TAPS - 1) tap = tap + 1;
      else if (DIRECTION && tap > 0) tap = tap - 1;
    end

  assign CFLAG = DIRECTION ? (tap == 0) : (tap == TAPS - 1);

  always @(A) Z <= #(tap * TAP_PS) A;

endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on ZERODLY */
/* verilator lint_on SYNCASYNCNET */
