// Read-data hop between two outputs of one PLL, as in the SDRAM read path.
module pll_top #(
  parameter bit PLANT = 1'b0                    // eight LUTs and a rising edge in the hop
) (
  input  logic clk_in,
  input  logic [3:0] invert,
  input  logic d,
  output logic q
);

  logic clk_fast, clk_late, feedback;

  // 160 MHz in, VCO 640 MHz, both outputs 80 MHz, CLKOS3 seven VCO periods late
  EHXPLLL #(
    .CLKI_DIV(2), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(8), .CLKOP_CPHASE(7), .CLKOP_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(8), .CLKOS3_CPHASE(14), .CLKOS3_FPHASE(0)
  ) pll (
    .CLKI(clk_in), .CLKFB(feedback), .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0),
    .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
    .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_fast), .CLKOS(), .CLKOS2(), .CLKOS3(clk_late), .LOCK(), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );
  assign feedback = clk_fast;

  logic captured, half;
  (* keep *) logic [7:0] chain;

  always_ff @(posedge clk_late) captured <= d;

  assign chain[0] = captured ^ invert[0];
  for (genvar i = 1; i < 8; i++) begin : g_chain
    assign chain[i] = i % 2 ? chain[i-1] & invert[i % 4] : chain[i-1] | invert[i % 4];
  end

  if (PLANT) begin : g_plant
    always_ff @(posedge clk_fast) half <= chain[7];
  end else begin : g_clean
    always_ff @(negedge clk_fast) half <= captured;
  end

  always_ff @(posedge clk_fast) q <= half;

endmodule
