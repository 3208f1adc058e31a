// Simulation model of the ECP5 PLL: output clocks from the measured input period.
`timescale 1ps/1ps

// The model keeps the primitive's whole interface and is behavioral, so the
// warnings for synthesizable code are off here.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
/* verilator lint_off SYNCASYNCNET */
module EHXPLLL #(
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output reg CLKOP,
  output reg CLKOS,
  output reg CLKOS2,
  output reg CLKOS3,
  output reg LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // Only feedback from CLKOP is modeled: VCO = input * CLKFB_DIV * CLKOP_DIV / CLKI_DIV.
  // Lock needs 16 steady input periods, and it drops when the input stops for
  // two periods or RST is asserted. The outputs stop while unlocked.
  localparam integer LOCK_PERIODS = 16;

  real last_edge = 0.0;
  real period = 0.0;
  real vco = 0.0;
  integer steady = 0;
  integer generation = 0;

  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = CLKOP;

  initial begin
    {CLKOP, CLKOS, CLKOS2, CLKOS3} = 4'b0;
    LOCK = 1'b0;
  end

  // INPUT PERIOD AND LOCK
  always @(posedge CLKI) begin
    if (last_edge > 0.0) begin
      if (period > 0.0 && ($realtime - last_edge) > 0.99 * period && ($realtime - last_edge) < 1.01 * period)
        steady = steady + 1;
      else
        steady = 0;
      period = $realtime - last_edge;
    end
    last_edge = $realtime;
    if (!LOCK && !RST && steady >= LOCK_PERIODS) begin
      vco = period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
      generation = generation + 1;
      LOCK = 1'b1;
    end
  end

  // Watchdog on the input: lose lock when no edge arrives for two periods.
  always begin
    if (LOCK && period > 0.0) begin
      #(period);
      if (RST || ($realtime - last_edge) > 2.0 * period) begin
        LOCK = 1'b0;
        steady = 0;
        generation = generation + 1;
      end
    end else
      #1000;
  end

  // OUTPUT DIVIDERS
  task automatic run_output(input integer which, input integer divider, input integer cphase,
                            input integer fphase);
    integer owner;
    real half;
    begin
      owner = generation;
      half = vco * divider / 2.0;
      #(vco * (cphase + fphase / 8.0));
      while (LOCK && owner == generation) begin
        case (which)
          0: CLKOP = 1'b1;
          1: CLKOS = 1'b1;
          2: CLKOS2 = 1'b1;
          default: CLKOS3 = 1'b1;
        endcase
        #(half);
        case (which)
          0: CLKOP = 1'b0;
          1: CLKOS = 1'b0;
          2: CLKOS2 = 1'b0;
          default: CLKOS3 = 1'b0;
        endcase
        #(half);
      end
    end
  endtask

  always @(posedge LOCK) fork
    if (CLKOP_ENABLE == "ENABLED") run_output(0, CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE);
    if (CLKOS_ENABLE == "ENABLED") run_output(1, CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE);
    if (CLKOS2_ENABLE == "ENABLED") run_output(2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
    if (CLKOS3_ENABLE == "ENABLED") run_output(3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);
  join

endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on ZERODLY */
/* verilator lint_on SYNCASYNCNET */
