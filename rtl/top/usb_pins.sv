// I/O cell registers and tristate control of the USB FIFO bridge pins.
module usb_pins (
  input  logic clk_usb,
  input  logic rst_usb,

  // pins
  inout  wire  [31:0] usb_data,
  inout  wire  [3:0] usb_be,
  input  logic usb_txe_n,
  input  logic usb_rxf_n,
  output logic usb_wr_n,
  output logic usb_rd_n,
  output logic usb_oe_n,
  output logic usb_siwu_n,
  output logic usb_reset_n,
  inout  wire  usb_wakeup_n,

  // bridge side
  output logic [31:0] data_in,
  output logic [3:0] be_in,
  output logic txe_n,
  output logic rxf_n,
  input  logic [31:0] data_out,
  input  logic [3:0] be_out,
  input  logic data_oe,
  input  logic wr_n,
  input  logic rd_n,
  input  logic oe_n,
  input  logic siwu_n,
  input  logic reset_n
);

  // INPUT REGISTERS
  // The input and output registers of a pin share one IOLOGIC and so one LSR
  // net, which is why the input registers also clear on rst_usb.
  for (genvar i = 0; i < 32; i++) begin : gen_data_in
    IFS1P3DX data_register (.D(usb_data[i]), .SP(1'b1), .SCLK(clk_usb), .CD(rst_usb), .Q(data_in[i]));
  end

  for (genvar i = 0; i < 4; i++) begin : gen_be_in
    IFS1P3DX be_register (.D(usb_be[i]), .SP(1'b1), .SCLK(clk_usb), .CD(rst_usb), .Q(be_in[i]));
  end

  IFS1P3DX txe_register (.D(usb_txe_n), .SP(1'b1), .SCLK(clk_usb), .CD(rst_usb), .Q(txe_n));
  IFS1P3DX rxf_register (.D(usb_rxf_n), .SP(1'b1), .SCLK(clk_usb), .CD(rst_usb), .Q(rxf_n));

  // OUTPUT REGISTERS
  // The strobes are active low and preset, so the pins are idle in reset.
  logic [31:0] data_pin;
  logic [3:0] be_pin;
  logic drive;

  for (genvar i = 0; i < 32; i++) begin : gen_data_out
    OFS1P3DX data_register (.D(data_out[i]), .SP(1'b1), .SCLK(clk_usb), .CD(rst_usb), .Q(data_pin[i]));
  end

  for (genvar i = 0; i < 4; i++) begin : gen_be_out
    OFS1P3DX be_register (.D(be_out[i]), .SP(1'b1), .SCLK(clk_usb), .CD(rst_usb), .Q(be_pin[i]));
  end

  OFS1P3BX wr_register (.D(wr_n), .SP(1'b1), .SCLK(clk_usb), .PD(rst_usb), .Q(usb_wr_n));
  OFS1P3BX rd_register (.D(rd_n), .SP(1'b1), .SCLK(clk_usb), .PD(rst_usb), .Q(usb_rd_n));
  OFS1P3BX oe_register (.D(oe_n), .SP(1'b1), .SCLK(clk_usb), .PD(rst_usb), .Q(usb_oe_n));
  OFS1P3BX siwu_register (.D(siwu_n), .SP(1'b1), .SCLK(clk_usb), .PD(rst_usb), .Q(usb_siwu_n));
  OFS1P3BX reset_register (.D(reset_n), .SP(1'b1), .SCLK(clk_usb), .PD(rst_usb), .Q(usb_reset_n));

  // TRISTATE CONTROL
  // The enable is registered beside the data, so the bus turns around on the
  // same clock edge as the first driven word.
  always_ff @(posedge clk_usb or posedge rst_usb)
    if (rst_usb) drive <= 1'b0;
    else drive <= data_oe;

  for (genvar i = 0; i < 32; i++) begin : gen_data_pad
    assign usb_data[i] = drive ? data_pin[i] : 1'bz;
  end

  for (genvar i = 0; i < 4; i++) begin : gen_be_pad
    assign usb_be[i] = drive ? be_pin[i] : 1'bz;
  end

  // WAKEUP_N is left to its pull-up.
  /* verilator lint_off PINCONNECTEMPTY */
  BB wakeup_pad (.I(1'b0), .T(1'b1), .O(), .B(usb_wakeup_n));
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
