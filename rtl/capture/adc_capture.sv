// LVDS capture, lane alignment and capture FIFO of one dual ADC.
module adc_capture
  import jta_pkg::at_least;
#(
  parameter int CLOCK_STABLE = 1024,
  parameter int TRAIN_TIMEOUT = 4096
) (
  input  logic clk_proc,
  input  logic rst_proc,
  input  logic soft_hold,                       // host soft reset of this ADC, clk_proc level

  // edge clock and divided clock of this ADC
  input  logic eclk_adc,
  input  logic clk_adc,
  output logic eclk_stop,
  output logic ddr_rst,

  // pins
  input  logic fco,
  input  logic [9:0] d,
  output logic spi_sclk,
  output logic spi_csn,
  output logic spi_mosi,
  input  logic spi_miso,

  // register port
  input  logic reg_sel,
  input  logic reg_we,
  input  logic [5:0] reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,                // bits 31:24 unused
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata,

  // sample stream
  output logic smp_valid,
  output logic signed [9:0] smp_a0,
  output logic signed [9:0] smp_a1,
  output logic signed [9:0] smp_b0,
  output logic signed [9:0] smp_b1,
  output logic [31:0] smp_index,
  output logic smp_epoch,
  output logic adc_up,
  output logic dco_present
);

  localparam int LANES = 11;

  // REGISTER ADDRESSES
  localparam logic [5:0] ADDR_CONTROL = 6'h00;
  localparam logic [5:0] ADDR_STATUS = 6'h01;
  localparam logic [5:0] ADDR_FCO = 6'h02;
  localparam logic [5:0] ADDR_FAULTS = 6'h03;
  localparam logic [5:0] ADDR_RETRAINS = 6'h04;
  localparam logic [5:0] ADDR_DCO_LOSSES = 6'h05;
  localparam logic [5:0] ADDR_LEVEL = 6'h06;
  localparam logic [5:0] ADDR_SPI = 6'h08;
  localparam logic [5:0] ADDR_DELAY = 6'h10;      // 0x10 to 0x19 data lanes, 0x1A FCO

  // ADC DOMAIN RESET
  logic adc_hold;
  logic rst_adc;

  reset_sync adc_reset (.clk(clk_adc), .rst_in(adc_hold), .rst_out(rst_adc));

  // LANES
  logic delay_loadn;
  logic [LANES-1:0] delay_move;
  logic [LANES-1:0][3:0] words;

  adc_lanes #(.LANES(LANES)) lanes (
    .eclk(eclk_adc),
    .sclk(clk_adc),
    .ddr_rst(ddr_rst),
    .pins({fco, d}),
    .delay_loadn(delay_loadn),
    .delay_move(delay_move),
    .words(words)
  );

  // ALIGNMENT
  logic fifo_write;
  logic [39:0] fifo_wdata;
  logic fifo_wready;
  logic fifo_overflow;
  logic aligned_adc;
  logic slip_adc;
  logic fco_error_adc;
  logic overflow_adc;
  logic [3:0] fco_word_adc;
  logic dco_tick;

  adc_align align (
    .clk_adc(clk_adc),
    .rst_adc(rst_adc),
    .words(words),
    .fifo_write(fifo_write),
    .fifo_data(fifo_wdata),
    .fifo_ready(fifo_wready),
    .fifo_overflow(fifo_overflow),
    .aligned(aligned_adc),
    .slip(slip_adc),
    .fco_error(fco_error_adc),
    .overflow_seen(overflow_adc),
    .fco_word(fco_word_adc),
    .dco_tick(dco_tick)
  );

  // CAPTURE FIFO
  logic fifo_read;
  logic [39:0] fifo_rdata;
  logic fifo_empty;
  logic fifo_rready;
  logic [5:0] fifo_level;

  // Full, write level and underflow are not needed here. The aligner writes
  // every cycle and relies on the overflow flag, and the reader finds an
  // underflow itself.
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(40), .DEPTH(16)) fifo (
    .wr_clk(clk_adc),
    .wr_rst(rst_adc),
    .wr_en(fifo_write),
    .wr_data(fifo_wdata),
    .wr_full(),
    .wr_ready(fifo_wready),
    .wr_overflow(fifo_overflow),
    .wr_level(),
    .rd_clk(clk_proc),
    .rd_rst(rst_proc),
    .rd_en(fifo_read),
    .rd_data(fifo_rdata),
    .rd_empty(fifo_empty),
    .rd_ready(fifo_rready),
    .rd_underflow(),
    .rd_level(fifo_level)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // READER
  logic reader_enable;
  logic reader_fault;

  adc_reader reader (
    .clk_proc(clk_proc),
    .rst_proc(rst_proc),
    .enable(reader_enable),
    .fifo_read(fifo_read),
    .fifo_data(fifo_rdata),
    .fifo_empty(fifo_empty),
    .fifo_ready(fifo_rready),
    .fifo_level(fifo_level),
    .smp_valid(smp_valid),
    .smp_a0(smp_a0),
    .smp_a1(smp_a1),
    .smp_b0(smp_b0),
    .smp_b1(smp_b1),
    .smp_index(smp_index),
    .smp_epoch(smp_epoch),
    .adc_up(adc_up),
    .fault(reader_fault)
  );

  // MONITOR
  logic retrain_request;
  logic hold_request;
  logic [LANES-1:0][6:0] delay_taps;
  logic aligned;
  logic [2:0] state_code;
  logic fault_event;
  logic retrain_event;
  logic dco_loss_event;

  adc_monitor #(
    .LANES(LANES),
    .CLOCK_STABLE(CLOCK_STABLE),
    .TRAIN_TIMEOUT(TRAIN_TIMEOUT)
  ) monitor (
    .clk_proc(clk_proc),
    .rst_proc(rst_proc),
    .dco_tick(dco_tick),
    .aligned_adc(aligned_adc),
    .overflow_adc(overflow_adc),
    .reader_up(adc_up),
    .reader_fault(reader_fault),
    .reader_enable(reader_enable),
    .retrain_request(retrain_request),
    .hold_request(hold_request || soft_hold),
    .delay_taps(delay_taps),
    .adc_hold(adc_hold),
    .eclk_stop(eclk_stop),
    .ddr_rst(ddr_rst),
    .delay_loadn(delay_loadn),
    .delay_move(delay_move),
    .dco_present(dco_present),
    .aligned(aligned),
    .state_code(state_code),
    .fault_event(fault_event),
    .retrain_event(retrain_event),
    .dco_loss_event(dco_loss_event)
  );

  // DIAGNOSTIC LEVELS
  // The FCO word crosses bit by bit and can be torn. It is read for eye
  // tuning only, where a torn value is harmless.
  logic slip;
  logic fco_error;
  logic [3:0] fco_word;

  sync_level #(.WIDTH(6)) diagnostics (
    .clk(clk_proc), .rst(rst_proc),
    .d({slip_adc, fco_error_adc, fco_word_adc}),
    .q({slip, fco_error, fco_word})
  );

  // SPI
  logic spi_start;
  logic spi_busy;
  logic [7:0] spi_read_byte;

  adc_spi spi (
    .clk_proc(clk_proc),
    .rst_proc(rst_proc),
    .start(spi_start),
    .frame(reg_wdata[23:0]),
    .busy(spi_busy),
    .read_byte(spi_read_byte),
    .spi_sclk(spi_sclk),
    .spi_csn(spi_csn),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );

  // REGISTERS
  logic write;
  logic [15:0] fault_count;
  logic [15:0] retrain_count;
  logic [15:0] dco_loss_count;

  assign write = reg_sel && reg_we;
  assign spi_start = write && reg_addr == ADDR_SPI && !spi_busy;

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      retrain_request <= 1'b0;
      hold_request <= 1'b0;
      delay_taps <= '0;
      fault_count <= '0;
      retrain_count <= '0;
      dco_loss_count <= '0;
    end else begin
      // A retrain request stays pending until the monitor starts a training
      // sequence, so a request or tap write in any state is served.
      if (write && reg_addr == ADDR_CONTROL) hold_request <= reg_wdata[1];
      if (write && reg_addr == ADDR_CONTROL && reg_wdata[0]) retrain_request <= 1'b1;
      else if (state_code == 3'd1) retrain_request <= 1'b0;

      // A new tap takes effect at a retrain, so a tap write also requests one.
      for (int lane = 0; lane < LANES; lane++)
        if (write && reg_addr == ADDR_DELAY + 6'(lane)) begin
          delay_taps[lane] <= reg_wdata[6:0];
          retrain_request <= 1'b1;
        end

      if (write && reg_addr == ADDR_FAULTS) fault_count <= '0;
      else if (fault_event && fault_count != '1) fault_count <= fault_count + 1'b1;
      if (write && reg_addr == ADDR_RETRAINS) retrain_count <= '0;
      else if (retrain_event && retrain_count != '1) retrain_count <= retrain_count + 1'b1;
      if (write && reg_addr == ADDR_DCO_LOSSES) dco_loss_count <= '0;
      else if (dco_loss_event && dco_loss_count != '1) dco_loss_count <= dco_loss_count + 1'b1;
    end

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) reg_rdata <= '0;
    else if (!reg_sel) reg_rdata <= '0;
    else begin
      reg_rdata <= '0;
      case (reg_addr)
        ADDR_CONTROL: reg_rdata <= {30'd0, hold_request, 1'b0};
        ADDR_STATUS: reg_rdata <= {24'd0, state_code, fco_error, slip, aligned, dco_present, adc_up};
        ADDR_FCO: reg_rdata <= {28'd0, fco_word};
        ADDR_FAULTS: reg_rdata <= {16'd0, fault_count};
        ADDR_RETRAINS: reg_rdata <= {16'd0, retrain_count};
        ADDR_DCO_LOSSES: reg_rdata <= {16'd0, dco_loss_count};
        ADDR_LEVEL: reg_rdata <= {26'd0, fifo_level};
        ADDR_SPI: reg_rdata <= {spi_busy, 23'd0, spi_read_byte};
        default:
          if (at_least(32'(reg_addr), 32'(ADDR_DELAY))
              && !at_least(32'(reg_addr), 32'(ADDR_DELAY) + LANES))
            reg_rdata <= {25'd0, delay_taps[4'(reg_addr - ADDR_DELAY)]};
      endcase
    end

endmodule
