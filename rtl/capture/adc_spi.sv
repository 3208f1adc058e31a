// SPI master for the ADC configuration port, 24-bit frames, mode 0.
module adc_spi #(
  parameter int HALF_PERIOD = 4                   // clk_proc cycles per SCLK half period
) (
  input  logic clk_proc,
  input  logic rst_proc,
  input  logic start,
  input  logic [23:0] frame,
  output logic busy,
  output logic [7:0] read_byte,

  output logic spi_sclk,
  output logic spi_csn,
  output logic spi_mosi,
  input  logic spi_miso
);

  logic [23:0] shift;
  logic [4:0] bits_left;
  logic [2:0] divider;

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      busy <= 1'b0;
      spi_sclk <= 1'b0;
      spi_csn <= 1'b1;
      spi_mosi <= 1'b0;
      shift <= '0;
      bits_left <= '0;
      divider <= '0;
      read_byte <= '0;
    end else if (!busy) begin
      if (start) begin
        busy <= 1'b1;
        spi_csn <= 1'b0;
        spi_mosi <= frame[23];
        shift <= {frame[22:0], 1'b0};
        bits_left <= 5'd24;
        divider <= '0;
      end
    end else begin
      divider <= divider + 1'b1;
      if (divider == 3'(HALF_PERIOD - 1)) begin
        divider <= '0;
        if (bits_left == 0) begin
          busy <= 1'b0;
          spi_csn <= 1'b1;
        end else if (!spi_sclk) begin
          spi_sclk <= 1'b1;
          read_byte <= {read_byte[6:0], spi_miso};
        end else begin
          spi_sclk <= 1'b0;
          spi_mosi <= shift[23];
          shift <= {shift[22:0], 1'b0};
          bits_left <= bits_left - 1'b1;
        end
      end
    end

endmodule
