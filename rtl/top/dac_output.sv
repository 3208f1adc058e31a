// Stimulus samples from clk_proc to the DAC pins in clk_dac.
module dac_output #(
  parameter int START_LEVEL = 8
) (
  input  logic clk_proc,
  input  logic rst_proc,
  input  logic dac_valid,
  input  logic signed [15:0] dac_value,
  output logic restart,                         // clk_proc pulse: DAC latency may have moved
  output logic running,                         // clk_proc level

  input  logic clk_dac,
  input  logic rst_dac,
  output logic [13:0] dac_d,
  output logic dac_clk,
  output logic dac_sleep
);

  // CROSSING
  logic write_ready;
  logic read_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] read_value;                      // bits 1:0 are below the DAC resolution
  /* verilator lint_on UNUSEDSIGNAL */
  logic read_empty;
  logic read_ready;
  logic [5:0] read_level;
  logic reading;

  // The generator gives exactly five samples every eight clk_proc cycles and
  // the DAC takes one every clk_dac cycle, so the level only ripples once the
  // reader has started at START_LEVEL. A write while the FIFO is closed
  // (either side in reset) is dropped.
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(16), .DEPTH(16)) fifo (
    .wr_clk(clk_proc),
    .wr_rst(rst_proc),
    .wr_en(dac_valid && write_ready),
    .wr_data(dac_value),
    .wr_full(),
    .wr_ready(write_ready),
    .wr_overflow(),
    .wr_level(),
    .rd_clk(clk_dac),
    .rd_rst(rst_dac),
    .rd_en(reading),
    .rd_data(read_value),
    .rd_empty(read_empty),
    .rd_ready(read_ready),
    .rd_underflow(),
    .rd_level(read_level)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // READER
  // An empty FIFO while reading stops the reader, which then refills to
  // START_LEVEL. The restart moves the DAC latency, so it is reported.
  always_ff @(posedge clk_dac or posedge rst_dac)
    if (rst_dac) reading <= 1'b0;
    else if (!read_ready) reading <= 1'b0;
    else if (!reading) reading <= (read_level >= 6'(START_LEVEL));
    else if (read_empty) reading <= 1'b0;

  assign read_valid = reading && !read_empty;

  // DAC CODE
  // Offset binary: (value >>> 2) + 8192, which is the value's top 14 bits with
  // the sign bit inverted. Mid-scale is sent while no sample is available.
  logic [13:0] code;

  assign code = read_valid ? {~read_value[15], read_value[14:2]} : 14'h2000;

  for (genvar bit_index = 0; bit_index < 13; bit_index++) begin : gen_code_low
    OFS1P3DX code_register (.D(code[bit_index]), .SP(1'b1), .SCLK(clk_dac), .CD(rst_dac), .Q(dac_d[bit_index]));
  end

  OFS1P3BX code_sign (.D(code[13]), .SP(1'b1), .SCLK(clk_dac), .PD(rst_dac), .Q(dac_d[13]));

  OFS1P3BX sleep_register (.D(1'b0), .SP(1'b1), .SCLK(clk_dac), .PD(rst_dac), .Q(dac_sleep));

  // The forwarded clock is inverted, so the DAC latches in the middle of each word.
  ODDRX1F clock_forward (.SCLK(clk_dac), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(dac_clk));

  // STATUS TO CLK_PROC
  logic running_last;

  sync_level running_sync (.clk(clk_proc), .rst(rst_proc), .d(reading), .q(running));

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      running_last <= 1'b0;
      restart <= 1'b0;
    end else begin
      running_last <= running;
      restart <= running && !running_last;
    end

endmodule
