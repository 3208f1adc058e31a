// A few pins of every external interface with the clocking and I/O cells of the image.
module io_budgets_top #(
  parameter int PLANT = 0                      // see the planted faults below
) (
  input  logic clk_sample,
  input  logic usb_clk,

  input  logic adc0_dco,
  input  logic adc0_fco,
  input  logic [1:0] adc0_d,

  output logic [1:0] dac_d,
  output logic dac_clk,

  output logic sdram_clk,
  output logic sdram_cke,
  output logic [1:0] sdram_a,
  inout  wire  [5:0] sdram_dq,

  inout  wire  [1:0] usb_data,
  input  logic usb_txe_n,
  output logic usb_wr_n,

  output logic led
);

  // PLANTED FAULTS
  // 1: clk_sdram_rd two VCO periods early, so the read window closes before the capture edge
  // 2: dac_d[1] leaves a fabric flip-flop on the falling edge of clk_dac
  // 3: the read registers take the falling edge of clk_sdram_rd

  // SAMPLE PLL
  logic clk_proc;
  logic clk_dac;
  logic clk_sdram;
  logic clk_sdram_rd;

  EHXPLLL #(
    .CLKI_DIV(2),
    .CLKFB_DIV(1),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(10),
    .CLKOP_CPHASE(9),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(16),
    .CLKOS_CPHASE(15),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV(8),
    .CLKOS2_CPHASE(7),
    .CLKOS3_ENABLE("ENABLED"),
    .CLKOS3_DIV(8),
    .CLKOS3_CPHASE(PLANT == 1 ? 11 : 13)
  ) sample_pll (
    .CLKI(clk_sample), .CLKFB(clk_proc), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
    .CLKOP(clk_proc), .CLKOS(clk_dac), .CLKOS2(clk_sdram), .CLKOS3(clk_sdram_rd),
    .LOCK(), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // BRIDGE PLL
  logic usb_feedback;
  logic clk_usb;

  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(1),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(6),
    .CLKOP_CPHASE(5),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(6),
    .CLKOS_CPHASE(9)
  ) usb_pll (
    .CLKI(usb_clk), .CLKFB(usb_feedback), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(usb_feedback), .CLKOS(clk_usb), .CLKOS2(), .CLKOS3(),
    .LOCK(), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // ADC LANES
  logic eclk_adc0;
  logic clk_adc0;
  logic [2:0] lane_pins;
  logic [2:0][3:0] words;

  ECLKSYNCB adc0_sync (.ECLKI(adc0_dco), .STOP(1'b0), .ECLKO(eclk_adc0));
  CLKDIVF #(.DIV("2.0")) adc0_divider (.CLKI(eclk_adc0), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_adc0));

  assign lane_pins = {adc0_fco, adc0_d};

  for (genvar lane = 0; lane < 3; lane++) begin : gen_lane
    logic delayed;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A(lane_pins[lane]), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0), .Z(delayed), .CFLAG()
    );
    IDDRX2F deserializer (
      .D(delayed), .SCLK(clk_adc0), .ECLK(eclk_adc0), .RST(1'b0), .ALIGNWD(1'b0),
      .Q0(words[lane][0]), .Q1(words[lane][1]), .Q2(words[lane][2]), .Q3(words[lane][3])
    );
  end

  always_ff @(posedge clk_adc0) led <= ^words;

  // DAC
  logic [1:0] code;

  always_ff @(posedge clk_dac) code <= code + 2'd1;

  OFS1P3DX code_register (.D(code[0]), .SP(1'b1), .SCLK(clk_dac), .CD(1'b0), .Q(dac_d[0]));

  if (PLANT == 2) begin : gen_fabric_dac
    always_ff @(negedge clk_dac) dac_d[1] <= code[1];
  end else begin : gen_io_dac
    OFS1P3DX code_register (.D(code[1]), .SP(1'b1), .SCLK(clk_dac), .CD(1'b0), .Q(dac_d[1]));
  end

  ODDRX1F dac_forward (.SCLK(clk_dac), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(dac_clk));

  // SDRAM
  logic [5:0] dq_out;
  logic dq_oe;
  logic [5:0] dq_pad_out;
  logic [5:0] dq_pad_hiz;
  logic [5:0] dq_pad_in;
  logic [5:0] dq_captured;
  logic [5:0] dq_half;
  logic [5:0] dq_in;

  always_ff @(posedge clk_sdram) begin
    dq_out <= dq_out + 6'd1;
    dq_oe <= !dq_oe;
  end

  OFS1P3DX cke_register (.D(dq_oe), .SP(1'b1), .SCLK(clk_sdram), .CD(1'b0), .Q(sdram_cke));

  for (genvar i = 0; i < 2; i++) begin : gen_address
    OFS1P3DX a_register (.D(^dq_in[3 * i +: 3]), .SP(1'b1), .SCLK(clk_sdram), .CD(1'b0), .Q(sdram_a[i]));
  end

  for (genvar i = 0; i < 6; i++) begin : gen_dq
    OFS1P3DX out_register (.D(dq_out[i]), .SP(1'b1), .SCLK(clk_sdram), .CD(1'b0), .Q(dq_pad_out[i]));
    OFS1P3BX hiz_register (.D(!dq_oe), .SP(1'b1), .SCLK(clk_sdram), .PD(1'b0), .Q(dq_pad_hiz[i]));
    BB dq_pad (.I(dq_pad_out[i]), .T(dq_pad_hiz[i]), .O(dq_pad_in[i]), .B(sdram_dq[i]));
  end

  if (PLANT == 3) begin : gen_falling_read
    always_ff @(negedge clk_sdram_rd) dq_captured <= dq_pad_in;
  end else begin : gen_rising_read
    always_ff @(posedge clk_sdram_rd) dq_captured <= dq_pad_in;
  end
  always_ff @(negedge clk_sdram) dq_half <= dq_captured;
  always_ff @(posedge clk_sdram) dq_in <= dq_half;

  ODDRX1F sdram_forward (.SCLK(clk_sdram), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sdram_clk));

  // BRIDGE
  logic [1:0] data_in;
  logic [1:0] data_pin;
  logic txe_n;
  logic drive;

  for (genvar i = 0; i < 2; i++) begin : gen_data
    IFS1P3DX in_register (.D(usb_data[i]), .SP(1'b1), .SCLK(clk_usb), .CD(1'b0), .Q(data_in[i]));
    OFS1P3DX out_register (.D(data_in[i] ^ txe_n), .SP(1'b1), .SCLK(clk_usb), .CD(1'b0), .Q(data_pin[i]));
    assign usb_data[i] = drive ? data_pin[i] : 1'bz;
  end

  IFS1P3DX txe_register (.D(usb_txe_n), .SP(1'b1), .SCLK(clk_usb), .CD(1'b0), .Q(txe_n));
  OFS1P3BX wr_register (.D(!txe_n), .SP(1'b1), .SCLK(clk_usb), .PD(1'b0), .Q(usb_wr_n));

  always_ff @(posedge clk_usb) drive <= !txe_n;

endmodule
