// Raw TIE capture of one lane into the SDRAM, with the host read port.
module sdram_capture #(
  parameter int INIT_CYCLES = 20000,
  parameter int CAPTURE_DEPTH = 32,
  parameter int READ_DEPTH = 32
) (
  // CLK_PROC: REGISTERS AND LANES
  input  logic clk_proc,
  input  logic rst_proc,
  input  logic reg_sel,
  input  logic reg_we,
  input  logic [5:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic [1:0][1:0] lane_valid,           // [lane][channel], channel 0 = input
  input  logic [1:0][1:0][15:0] lane_tie,
  input  logic [1:0][1:0][39:0] lane_ideal,
  input  logic [1:0][1:0] lane_ok,
  input  logic [1:0][1:0] chan_ok,
  input  logic [1:0] frame_arm,
  input  logic [1:0][15:0] frame_start,

  // CLK_USB: HOST READ PORT
  input  logic clk_usb,
  input  logic rst_usb,
  output logic sdram_ready,
  input  logic read_request,
  input  logic [3:0] read_tag,
  input  logic [23:0] read_address,
  input  logic [23:0] read_count,               // words minus 1
  output logic read_word_valid,
  output logic read_word_end,
  output logic [3:0] read_word_tag,
  output logic [31:0] read_word_data,
  input  logic read_word_pop,

  // CLK_SDRAM: DEVICE
  input  logic clk_sdram,
  input  logic clk_sdram_rd,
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

  // CLK_PROC SIDE
  logic pair_valid;
  logic [31:0] pair_word;
  logic pair_full;
  logic [$clog2(CAPTURE_DEPTH):0] pair_level;
  logic arm_request;
  logic grant_proc;
  logic sdram_reset_proc;
  logic init_done;
  logic sdram_ready_proc;

  capture_writer #(.FIFO_DEPTH(CAPTURE_DEPTH)) writer (
    .clk(clk_proc), .rst(rst_proc),
    .reg_sel, .reg_we, .reg_addr, .reg_wdata, .reg_rdata,
    .lane_valid, .lane_tie, .lane_ideal, .lane_ok, .chan_ok, .frame_arm, .frame_start,
    .pair_valid, .pair_word, .pair_full, .pair_level,
    .arm_request, .grant(grant_proc), .sdram_reset(sdram_reset_proc), .sdram_ready(sdram_ready_proc)
  );

  reset_sync sdram_reset_watch (.clk(clk_proc), .rst_in(rst_sdram), .rst_out(sdram_reset_proc));

  // CROSSINGS
  logic write_valid;
  logic [31:0] write_data;
  logic write_pop;
  logic write_empty;
  logic arm_request_sdram;
  logic grant;
  logic read_request_sdram;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(32), .DEPTH(CAPTURE_DEPTH)) capture_fifo (
    .wr_clk(clk_proc), .wr_rst(rst_proc), .wr_en(pair_valid), .wr_data(pair_word),
    .wr_full(pair_full), .wr_ready(), .wr_overflow(), .wr_level(pair_level),
    .rd_clk(clk_sdram), .rd_rst(rst_sdram), .rd_en(write_pop), .rd_data(write_data),
    .rd_empty(write_empty), .rd_ready(), .rd_underflow(), .rd_level()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign write_valid = !write_empty;

  sync_level #(.WIDTH(2)) to_sdram (
    .clk(clk_sdram), .rst(rst_sdram), .d({read_request, arm_request}), .q({read_request_sdram, arm_request_sdram})
  );

  sync_level #(.WIDTH(2)) to_proc (
    .clk(clk_proc), .rst(rst_proc), .d({init_done, grant}), .q({sdram_ready_proc, grant_proc})
  );

  // CLK_SDRAM SIDE
  logic read_push;
  logic [36:0] read_entry;
  logic read_fifo_ready;
  logic [$clog2(READ_DEPTH):0] read_level;
  logic cke;
  logic [3:0] command;
  logic [1:0] ba;
  logic [12:0] a;
  logic [3:0] dqm;
  logic [31:0] dq_out;
  logic dq_oe;
  logic [31:0] dq_in;

  sdram_controller #(.INIT_CYCLES(INIT_CYCLES), .READ_DEPTH(READ_DEPTH)) controller (
    .clk(clk_sdram), .rst(rst_sdram), .init_done,
    .arm_request(arm_request_sdram), .grant, .write_valid, .write_data, .write_pop,
    .read_request(read_request_sdram), .read_tag, .read_address, .read_count,
    .read_push, .read_entry, .read_ready(read_fifo_ready), .read_level,
    .sdram_cke(cke), .sdram_command(command), .sdram_ba(ba), .sdram_a(a), .sdram_dqm(dqm),
    .sdram_dq_out(dq_out), .sdram_dq_oe(dq_oe), .sdram_dq_in(dq_in)
  );

  sdram_io pins (
    .clk_sdram, .clk_sdram_rd, .rst_sdram,
    .cke, .command, .ba, .a, .dqm, .dq_out, .dq_oe, .dq_in,
    .sdram_clk, .sdram_cke, .sdram_csn, .sdram_rasn, .sdram_casn, .sdram_wen, .sdram_ba, .sdram_a,
    .sdram_dqm, .sdram_dq
  );

  // CLK_USB SIDE
  logic read_empty;
  logic [36:0] read_word;
  logic init_done_usb;
  logic sdram_reset_usb;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(37), .DEPTH(READ_DEPTH)) read_fifo (
    .wr_clk(clk_sdram), .wr_rst(rst_sdram), .wr_en(read_push), .wr_data(read_entry),
    .wr_full(), .wr_ready(read_fifo_ready), .wr_overflow(), .wr_level(read_level),
    .rd_clk(clk_usb), .rd_rst(rst_usb), .rd_en(read_word_pop), .rd_data(read_word),
    .rd_empty(read_empty), .rd_ready(), .rd_underflow(), .rd_level()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign read_word_valid = !read_empty;
  assign {read_word_end, read_word_tag, read_word_data} = read_word;

  // Not cleared by rst_usb, so a read in the first cycle after that reset is
  // accepted and waits in the controller until the read FIFO is ready again.
  sync_level ready_to_usb (.clk(clk_usb), .rst(1'b0), .d(init_done), .q(init_done_usb));
  reset_sync sdram_reset_usb_watch (.clk(clk_usb), .rst_in(rst_sdram), .rst_out(sdram_reset_usb));

  assign sdram_ready = init_done_usb && !sdram_reset_usb;

endmodule
