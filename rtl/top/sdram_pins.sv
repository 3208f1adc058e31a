// SDRAM pins at their power-up levels until the controller is built.
module sdram_pins (
  input  logic clk_sdram,
  input  logic rst_sdram,

  output logic sdram_clk,
  output logic sdram_cke,
  output logic sdram_csn,
  output logic sdram_rasn,
  output logic sdram_casn,
  output logic sdram_wen,
  output logic [1:0] sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0] sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // CKE low and DQM high hold the device idle and its outputs off, and the
  // command pins decode to deselect.
  OFS1P3DX cke_register (.D(1'b0), .SP(1'b1), .SCLK(clk_sdram), .CD(rst_sdram), .Q(sdram_cke));
  OFS1P3BX csn_register (.D(1'b1), .SP(1'b1), .SCLK(clk_sdram), .PD(rst_sdram), .Q(sdram_csn));
  OFS1P3BX rasn_register (.D(1'b1), .SP(1'b1), .SCLK(clk_sdram), .PD(rst_sdram), .Q(sdram_rasn));
  OFS1P3BX casn_register (.D(1'b1), .SP(1'b1), .SCLK(clk_sdram), .PD(rst_sdram), .Q(sdram_casn));
  OFS1P3BX wen_register (.D(1'b1), .SP(1'b1), .SCLK(clk_sdram), .PD(rst_sdram), .Q(sdram_wen));

  for (genvar i = 0; i < 2; i++) begin : gen_ba
    OFS1P3DX ba_register (.D(1'b0), .SP(1'b1), .SCLK(clk_sdram), .CD(rst_sdram), .Q(sdram_ba[i]));
  end

  for (genvar i = 0; i < 13; i++) begin : gen_a
    OFS1P3DX a_register (.D(1'b0), .SP(1'b1), .SCLK(clk_sdram), .CD(rst_sdram), .Q(sdram_a[i]));
  end

  for (genvar i = 0; i < 4; i++) begin : gen_dqm
    OFS1P3BX dqm_register (.D(1'b1), .SP(1'b1), .SCLK(clk_sdram), .PD(rst_sdram), .Q(sdram_dqm[i]));
  end

  // The data pins are inputs only until the controller exists.
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar i = 0; i < 32; i++) begin : gen_dq
    BB dq_pad (.I(1'b0), .T(1'b1), .O(), .B(sdram_dq[i]));
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // The forwarded clock is inverted, so commands are centred on its rising edge.
  ODDRX1F clock_forward (.SCLK(clk_sdram), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sdram_clk));

endmodule
