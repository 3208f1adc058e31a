// SDRAM pins with every signal registered in its I/O cell.
module sdram_io (
  input  logic clk_sdram,
  input  logic clk_sdram_rd,
  input  logic rst_sdram,

  input  logic cke,
  input  logic [3:0] command,                   // cs_n, ras_n, cas_n, we_n
  input  logic [1:0] ba,
  input  logic [12:0] a,
  input  logic [3:0] dqm,
  input  logic [31:0] dq_out,
  input  logic dq_oe,
  output logic [31:0] dq_in,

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

  // COMMAND AND ADDRESS
  // Reset holds CKE low, DQM high and the command pins at deselect.
  OFS1P3DX cke_register (.D(cke), .SP(1'b1), .SCLK(clk_sdram), .CD(rst_sdram), .Q(sdram_cke));
  OFS1P3BX csn_register (.D(command[3]), .SP(1'b1), .SCLK(clk_sdram), .PD(rst_sdram), .Q(sdram_csn));
  OFS1P3BX rasn_register (.D(command[2]), .SP(1'b1), .SCLK(clk_sdram), .PD(rst_sdram), .Q(sdram_rasn));
  OFS1P3BX casn_register (.D(command[1]), .SP(1'b1), .SCLK(clk_sdram), .PD(rst_sdram), .Q(sdram_casn));
  OFS1P3BX wen_register (.D(command[0]), .SP(1'b1), .SCLK(clk_sdram), .PD(rst_sdram), .Q(sdram_wen));

  for (genvar i = 0; i < 2; i++) begin : gen_ba
    OFS1P3DX ba_register (.D(ba[i]), .SP(1'b1), .SCLK(clk_sdram), .CD(rst_sdram), .Q(sdram_ba[i]));
  end

  for (genvar i = 0; i < 13; i++) begin : gen_a
    OFS1P3DX a_register (.D(a[i]), .SP(1'b1), .SCLK(clk_sdram), .CD(rst_sdram), .Q(sdram_a[i]));
  end

  for (genvar i = 0; i < 4; i++) begin : gen_dqm
    OFS1P3BX dqm_register (.D(dqm[i]), .SP(1'b1), .SCLK(clk_sdram), .PD(rst_sdram), .Q(sdram_dqm[i]));
  end

  // DATA
  // The read word is taken by clk_sdram_rd, whose phase sits in the middle of
  // the data window, and then moved to clk_sdram through a falling-edge flop
  // so that each of the two hops has at least half a period.
  logic [31:0] dq_pad_out;
  logic [31:0] dq_pad_hiz;
  logic [31:0] dq_pad_in;
  logic [31:0] dq_captured;
  logic [31:0] dq_half;

  for (genvar i = 0; i < 32; i++) begin : gen_dq
    OFS1P3DX out_register (.D(dq_out[i]), .SP(1'b1), .SCLK(clk_sdram), .CD(rst_sdram), .Q(dq_pad_out[i]));
    OFS1P3BX hiz_register (.D(!dq_oe), .SP(1'b1), .SCLK(clk_sdram), .PD(rst_sdram), .Q(dq_pad_hiz[i]));
    BB dq_pad (.I(dq_pad_out[i]), .T(dq_pad_hiz[i]), .O(dq_pad_in[i]), .B(sdram_dq[i]));
  end

  // An I/O cell takes one clock, and the write registers already use
  // clk_sdram, so the read data is captured in the fabric beside the pads.
  always_ff @(posedge clk_sdram_rd) dq_captured <= dq_pad_in;
  always_ff @(negedge clk_sdram) dq_half <= dq_captured;
  always_ff @(posedge clk_sdram) dq_in <= dq_half;

  // CLOCK
  // The forwarded clock is inverted, so every command and write word is
  // centred on its rising edge at the device.
  ODDRX1F clock_forward (.SCLK(clk_sdram), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sdram_clk));

endmodule
