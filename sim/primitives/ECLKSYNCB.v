// Simulation model of the ECP5 edge clock synchronizer with glitch-free stop.
`timescale 1ps/1ps

// The model keeps the primitive's whole interface and is behavioral, so the
// warnings for synthesizable code are off here.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
/* verilator lint_off SYNCASYNCNET */
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  reg stopped = 1'b0;

  always @(negedge ECLKI) stopped <= STOP;

  assign ECLKO = ECLKI & ~stopped;

endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on ZERODLY */
/* verilator lint_on SYNCASYNCNET */
