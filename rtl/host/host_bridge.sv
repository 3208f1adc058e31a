// Host bridge: FT601-style FIFO bridge in clk_usb, register bus and spectrum reads in clk_proc.
module host_bridge #(
  parameter int FFT_LOG2N = 12,
  parameter int BUS_STAGES = 0                    // registers on the register bus outside this unit
) (
  // CLK_USB
  input  logic clk_usb,
  input  logic rst_usb,
  input  logic [31:0] usb_data_in,
  input  logic [3:0] usb_be_in,
  input  logic usb_rxf_n,
  input  logic usb_txe_n,
  output logic [31:0] usb_data_out,
  output logic [3:0] usb_be_out,
  output logic usb_data_oe,
  output logic usb_oe_n,
  output logic usb_rd_n,
  output logic usb_wr_n,
  output logic usb_siwu_n,
  output logic usb_reset_n,
  output logic [4:0] soft_reset,                // proc, adc0, adc1, dac, sdram

  // SDRAM READ PORT, CLK_USB
  input  logic sdram_ready,
  output logic read_request,
  output logic [3:0] read_tag,
  output logic [23:0] read_address,
  output logic [23:0] read_count,               // words minus 1
  input  logic read_word_valid,
  input  logic read_word_end,
  input  logic [3:0] read_word_tag,
  input  logic [31:0] read_word_data,
  output logic read_word_pop,

  // STATUS, ANY CLOCK
  input  logic pll_lock,
  input  logic [1:0] dco_present,
  input  logic [1:0] adc_up,

  // CLK_PROC
  input  logic clk_proc,
  input  logic rst_proc,
  output logic [12:0] reg_sel,
  output logic reg_we,
  output logic [5:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [12:0][31:0] reg_rdata,
  output logic offset_sel,
  output logic mask_sel,
  output logic [9:0] table_addr,
  input  logic [31:0] table_rdata,
  output logic bus_active,
  output logic [3:0] spectrum_rd_en,
  output logic [FFT_LOG2N-3:0] spectrum_bin,
  input  logic [3:0] spectrum_valid,
  input  logic [3:0][35:0] spectrum_cross_re,
  input  logic [3:0][35:0] spectrum_cross_im,
  input  logic [3:0][35:0] spectrum_power,
  output logic [1:0] spectrum_hold,
  input  logic [3:0] spectrum_hold_ack
);

  localparam int FIFO_DEPTH = 16;

  assign usb_siwu_n = 1'b1;
  assign usb_reset_n = 1'b1;

  // CROSSING
  logic request_valid;
  logic [3:0] request_tag;
  logic [1:0] request_kind;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [1:0] request_source;
  logic [FFT_LOG2N-2:0] request_first;
  logic [FFT_LOG2N-2:0] request_count;
  logic answer_valid;
  logic [3:0] answer_tag;
  logic answer_error;
  logic [31:0] answer_data;
  logic heartbeat;

  logic word_write;
  logic [35:0] word_write_data;
  logic word_ready;
  logic [$clog2(FIFO_DEPTH):0] word_level;
  logic word_pop;
  logic [35:0] word_data;
  logic word_empty;

  host_usb #(.FFT_LOG2N(FFT_LOG2N)) usb (
    .clk_usb, .rst_usb,
    .usb_data_in, .usb_be_in, .usb_rxf_n, .usb_txe_n,
    .usb_data_out, .usb_be_out, .usb_data_oe, .usb_oe_n, .usb_rd_n, .usb_wr_n,
    .pll_lock, .dco_present, .adc_up, .rst_proc, .heartbeat, .soft_reset,
    .request_valid, .request_tag, .request_kind, .request_address, .request_data,
    .request_source, .request_first, .request_count,
    .answer_valid, .answer_tag, .answer_error, .answer_data,
    .word_valid(!word_empty), .word_data, .word_pop,
    .sdram_ready, .read_request, .read_tag, .read_address, .read_count,
    .read_word_valid, .read_word_end, .read_word_tag, .read_word_data, .read_word_pop
  );

  // The writer checks the level before each bin and the reader pops only what
  // it sees, so the full, fault and read-level outputs stay unused.
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(36), .DEPTH(FIFO_DEPTH)) spectrum_fifo (
    .wr_clk(clk_proc), .wr_rst(rst_proc), .wr_en(word_write), .wr_data(word_write_data),
    .wr_full(), .wr_ready(word_ready), .wr_overflow(), .wr_level(word_level),
    .rd_clk(clk_usb), .rd_rst(rst_usb), .rd_en(word_pop), .rd_data(word_data),
    .rd_empty(word_empty), .rd_ready(), .rd_underflow(), .rd_level()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  host_proc #(.FFT_LOG2N(FFT_LOG2N), .FIFO_DEPTH(FIFO_DEPTH), .BUS_STAGES(BUS_STAGES)) proc (
    .clk(clk_proc), .rst(rst_proc),
    .request_valid, .request_tag, .request_kind, .request_address, .request_data,
    .request_source, .request_first, .request_count,
    .answer_valid, .answer_tag, .answer_error, .answer_data,
    .heartbeat,
    .word_write, .word_data(word_write_data), .word_ready, .word_level,
    .reg_sel, .reg_we, .reg_addr, .reg_wdata, .reg_rdata,
    .offset_sel, .mask_sel, .table_addr, .table_rdata, .bus_active,
    .spectrum_rd_en, .spectrum_bin, .spectrum_valid,
    .spectrum_cross_re, .spectrum_cross_im, .spectrum_power,
    .spectrum_hold, .spectrum_hold_ack
  );

endmodule
