// clk_usb side of the host bridge: pins, command engine and global registers.
module host_usb #(
  parameter int FFT_LOG2N = 12
) (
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

  input  logic pll_lock,
  input  logic [1:0] dco_present,
  input  logic [1:0] adc_up,
  input  logic rst_proc,
  input  logic heartbeat,
  output logic [4:0] soft_reset,

  output logic request_valid,
  output logic [3:0] request_tag,
  output logic [1:0] request_kind,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  output logic [1:0] request_source,
  output logic [FFT_LOG2N-2:0] request_first,
  output logic [FFT_LOG2N-2:0] request_count,
  input  logic answer_valid,
  input  logic [3:0] answer_tag,
  input  logic answer_error,
  input  logic [31:0] answer_data,

  input  logic word_valid,
  input  logic [35:0] word_data,
  output logic word_pop,

  input  logic sdram_ready,
  output logic read_request,
  output logic [3:0] read_tag,
  output logic [23:0] read_address,
  output logic [23:0] read_count,
  input  logic read_word_valid,
  input  logic read_word_end,
  input  logic [3:0] read_word_tag,
  input  logic [31:0] read_word_data,
  output logic read_word_pop
);

  logic command_valid;
  logic [31:0] command_data;
  logic command_ready;
  logic partial_word;
  logic response_valid;
  logic [31:0] response_data;
  logic response_ready;

  host_port port (
    .clk(clk_usb), .rst(rst_usb),
    .usb_data_in, .usb_be_in, .usb_rxf_n, .usb_txe_n,
    .usb_data_out, .usb_be_out, .usb_data_oe, .usb_oe_n, .usb_rd_n, .usb_wr_n,
    .command_valid, .command_data, .command_ready, .partial_word,
    .response_valid, .response_data, .response_ready
  );

  host_engine #(.FFT_LOG2N(FFT_LOG2N)) engine (
    .clk(clk_usb), .rst(rst_usb),
    .command_valid, .command_data, .command_ready, .partial_word,
    .response_valid, .response_data, .response_ready,
    .pll_lock, .dco_present, .adc_up, .rst_proc, .heartbeat, .soft_reset,
    .request_valid, .request_tag, .request_kind, .request_address, .request_data,
    .request_source, .request_first, .request_count,
    .answer_valid, .answer_tag, .answer_error, .answer_data,
    .word_valid, .word_data, .word_pop,
    .sdram_ready, .read_request, .read_tag, .read_address, .read_count,
    .read_word_valid, .read_word_end, .read_word_tag, .read_word_data, .read_word_pop
  );

endmodule
