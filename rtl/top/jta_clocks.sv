// Clock generation and per-domain resets.
module jta_clocks (
  input  logic clk_sample,
  input  logic adc0_dco,
  input  logic adc1_dco,
  input  logic usb_clk,
  input  logic ext_rst_n,
  input  logic [4:0] soft_reset,                // clk_usb levels: proc, adc0, adc1, dac, sdram

  // edge clock controls from the capture monitors
  input  logic adc0_eclk_stop,
  input  logic adc0_ddr_rst,
  input  logic adc1_eclk_stop,
  input  logic adc1_ddr_rst,

  output logic clk_proc,
  output logic clk_dac,
  output logic clk_sdram,
  output logic clk_sdram_rd,
  output logic clk_usb,
  output logic eclk_adc0,
  output logic clk_adc0,
  output logic eclk_adc1,
  output logic clk_adc1,

  output logic rst_proc,
  output logic rst_datapath,
  output logic rst_dac,
  output logic rst_sdram,
  output logic rst_usb,
  output logic pll_lock,
  output logic usb_pll_lock,
  output logic [1:0] adc_soft_hold             // clk_proc levels
);

  // SAMPLE CLOCK PLL
  // 160 MHz in, PFD 80 MHz, VCO 800 MHz: CLKOP /10, CLKOS /16, CLKOS2 and CLKOS3 /8.
  // CLKOS3 is 270 degrees (six VCO periods) behind CLKOS2 for SDRAM read capture.
  logic proc_feedback;

  /* verilator lint_off PINCONNECTEMPTY */
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *)
  (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(2),
    .CLKFB_DIV(1),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(10),
    .CLKOP_CPHASE(9),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(16),
    .CLKOS_CPHASE(15),
    .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV(8),
    .CLKOS2_CPHASE(7),
    .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"),
    .CLKOS3_DIV(8),
    .CLKOS3_CPHASE(13),
    .CLKOS3_FPHASE(0)
  ) sample_pll (
    .CLKI(clk_sample),
    .CLKFB(proc_feedback),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b1),
    .ENCLKOS(1'b1),
    .ENCLKOS2(1'b1),
    .ENCLKOS3(1'b1),
    .CLKOP(proc_feedback),
    .CLKOS(clk_dac),
    .CLKOS2(clk_sdram),
    .CLKOS3(clk_sdram_rd),
    .LOCK(pll_lock),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign clk_proc = proc_feedback;

  // BRIDGE CLOCK PLL
  // 100 MHz in and out, VCO 600 MHz. The PLL lets the bridge clock phase be
  // trimmed against the FIFO chip, and its lock tells the bridge domain that
  // usb_clk is running, because the chip stops it in suspend.
  // clk_usb is CLKOS, four VCO periods (6.67 ns) after CLKOP. The phase cannot
  // go on CLKOP, because the loop holds the output that it feeds back on the
  // input whatever that output's CPHASE says.
  logic usb_feedback;

  /* verilator lint_off PINCONNECTEMPTY */
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *)
  (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1),
    .CLKFB_DIV(1),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(6),
    .CLKOP_CPHASE(5),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(6),
    .CLKOS_CPHASE(9),
    .CLKOS_FPHASE(0)
  ) usb_pll (
    .CLKI(usb_clk),
    .CLKFB(usb_feedback),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b1),
    .ENCLKOS(1'b1),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(usb_feedback),
    .CLKOS(clk_usb),
    .CLKOS2(),
    .CLKOS3(),
    .LOCK(usb_pll_lock),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ADC EDGE CLOCKS
  ECLKSYNCB adc0_sync (.ECLKI(adc0_dco), .STOP(adc0_eclk_stop), .ECLKO(eclk_adc0));
  CLKDIVF #(.DIV("2.0")) adc0_divider (.CLKI(eclk_adc0), .RST(adc0_ddr_rst), .ALIGNWD(1'b0), .CDIVX(clk_adc0));

  ECLKSYNCB adc1_sync (.ECLKI(adc1_dco), .STOP(adc1_eclk_stop), .ECLKO(eclk_adc1));
  CLKDIVF #(.DIV("2.0")) adc1_divider (.CLKI(eclk_adc1), .RST(adc1_ddr_rst), .ALIGNWD(1'b0), .CDIVX(clk_adc1));

  // RESETS
  // Every reset is asserted at once by its sources and released on its own
  // clock. The soft resets are clk_usb flop outputs, so they are clean
  // asynchronous sources here.
  logic board_reset;
  logic sample_reset;

  assign board_reset = !ext_rst_n;
  assign sample_reset = board_reset || !pll_lock;

  // The clk_proc reset drives two trees from one first stage. rst_proc goes to
  // the units that reset asynchronously, rst_datapath to the datapath units,
  // which reset synchronously. Both release on the same clock edge.
  logic proc_reset_in;

  assign proc_reset_in = sample_reset || soft_reset[0];

  // start in reset after configuration
  /* verilator lint_off PROCASSINIT */
  logic proc_release = 1'b1;
  logic proc_tree = 1'b1;
  logic datapath_tree = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_proc or posedge proc_reset_in)
    if (proc_reset_in) begin
      proc_release <= 1'b1;
      proc_tree <= 1'b1;
      datapath_tree <= 1'b1;
    end else begin
      proc_release <= 1'b0;
      proc_tree <= proc_release;
      datapath_tree <= proc_release;
    end

  assign rst_proc = proc_tree;
  assign rst_datapath = datapath_tree;

  reset_sync dac_reset (.clk(clk_dac), .rst_in(sample_reset || soft_reset[3]), .rst_out(rst_dac));
  reset_sync sdram_reset (.clk(clk_sdram), .rst_in(sample_reset || soft_reset[4]), .rst_out(rst_sdram));
  reset_sync usb_reset (.clk(clk_usb), .rst_in(board_reset || !usb_pll_lock), .rst_out(rst_usb));

  sync_level #(.WIDTH(2)) adc_hold_sync (
    .clk(clk_proc), .rst(rst_proc), .d(soft_reset[2:1]), .q(adc_soft_hold)
  );

endmodule
