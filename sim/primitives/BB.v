// Simulation model of the ECP5 bidirectional buffer.
`timescale 1ps/1ps

// The model keeps the primitive's whole interface and is behavioral, so the
// warnings for synthesizable code are off here.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
/* verilator lint_off SYNCASYNCNET */
module BB (
  input  I,
  input  T,
  output O,
  inout  B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on ZERODLY */
/* verilator lint_on SYNCASYNCNET */
