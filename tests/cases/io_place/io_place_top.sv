// Bidirectional pads with fabric read registers whose consumers sit across the device.
module io_place_top (
  input  logic clk,
  input  logic clk_rd,
  input  logic rst,
  input  logic oe,
  input  logic [5:0] d,
  output logic [5:0] q,
  inout  wire  [5:0] sdram_dq
);

  logic [5:0] pad_out;
  logic [5:0] pad_hiz;
  logic [5:0] pad_in;
  logic [5:0] captured;
  logic [5:0] half;

  for (genvar i = 0; i < 6; i++) begin : gen_dq
    OFS1P3DX out_register (.D(d[i]), .SP(1'b1), .SCLK(clk), .CD(rst), .Q(pad_out[i]));
    OFS1P3BX hiz_register (.D(!oe), .SP(1'b1), .SCLK(clk), .PD(rst), .Q(pad_hiz[i]));
    BB dq_pad (.I(pad_out[i]), .T(pad_hiz[i]), .O(pad_in[i]), .B(sdram_dq[i]));
  end

  always_ff @(posedge clk_rd) captured <= pad_in;
  always_ff @(negedge clk) half <= captured;
  always_ff @(posedge clk) q <= half;

endmodule
