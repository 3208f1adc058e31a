// clk_proc half of the host crossing: register accesses and spectrum reads.
module host_proc
  import jta_pkg::at_least;
#(
  parameter int FFT_LOG2N = 12,
  parameter int FIFO_DEPTH = 16,
  parameter int BUS_STAGES = 0,                   // registers on the register bus outside this unit
  parameter int HOLD_LIMIT = 16 << FFT_LOG2N    // clk_proc cycles to wait for spectrum_hold_ack
) (
  input  logic clk,
  input  logic rst,

  // request from clk_usb, stable while request_valid is high
  input  logic request_valid,
  input  logic [3:0] request_tag,
  input  logic [1:0] request_kind,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  input  logic [1:0] request_source,
  input  logic [FFT_LOG2N-2:0] request_first,
  input  logic [FFT_LOG2N-2:0] request_count,

  // answer, held until the request falls
  output logic answer_valid,
  output logic [3:0] answer_tag,
  output logic answer_error,
  output logic [31:0] answer_data,

  output logic heartbeat,

  // spectrum words to clk_usb
  output logic word_write,
  output logic [35:0] word_data,
  input  logic word_ready,
  input  logic [$clog2(FIFO_DEPTH):0] word_level,

  // register ports of the units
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

  // accumulator read ports, one per channel, and the hold of each lane
  output logic [3:0] spectrum_rd_en,
  output logic [FFT_LOG2N-3:0] spectrum_bin,
  input  logic [3:0] spectrum_valid,
  input  logic [3:0][35:0] spectrum_cross_re,
  input  logic [3:0][35:0] spectrum_cross_im,
  input  logic [3:0][35:0] spectrum_power,
  output logic [1:0] spectrum_hold,
  input  logic [3:0] spectrum_hold_ack
);

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_SPECTRUM = 2'd2;

  // HEARTBEAT
  logic [1:0] beat_count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      beat_count <= '0;
      heartbeat <= 1'b0;
    end else begin
      beat_count <= beat_count + 1'b1;
      if (beat_count == 0) heartbeat <= ~heartbeat;
    end

  // REQUEST SYNCHRONIZER
  logic request_seen;

  sync_level request_sync (.clk(clk), .rst(rst), .d(request_valid), .q(request_seen));

  // REGISTER BUS
  logic bus_valid;
  logic bus_done;
  logic bus_error;
  logic [31:0] bus_read_data;

  reg_bus #(.UNIT_STAGES(BUS_STAGES)) bus (
    .clk(clk), .rst(rst),
    .bus_valid(bus_valid), .bus_write(request_kind == KIND_WRITE), .bus_address(request_address),
    .bus_write_data(request_data),
    .bus_done(bus_done), .bus_error(bus_error), .bus_read_data(bus_read_data),
    .reg_sel(reg_sel), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_rdata(reg_rdata),
    .offset_sel(offset_sel), .mask_sel(mask_sel), .table_addr(table_addr), .table_rdata(table_rdata),
    .bus_active(bus_active)
  );

  // SEQUENCER
  // A spectrum read holds the lane of its source and reads only after that
  // accumulator has acknowledged, so no buffer swap lands inside the burst.
  typedef enum logic [2:0] {IDLE, BUS, HOLD, ISSUE, FETCH, PUSH, ANSWER} state_t;
  state_t state;
  logic [FFT_LOG2N-2:0] bins_left;
  logic [FFT_LOG2N-2:0] bin;
  logic [1:0] source;
  logic [1:0] field;
  logic [35:0] fields [3];
  logic [$clog2(HOLD_LIMIT)-1:0] hold_count;
  logic room;

  // wait for room for a whole bin before reading it
  assign room = word_ready && !at_least(32'(word_level), FIFO_DEPTH - 2);
  assign bus_valid = state == IDLE && request_seen && !answer_valid && request_kind != KIND_SPECTRUM;
  assign spectrum_bin = bin[FFT_LOG2N-3:0];
  assign word_write = state == PUSH;
  assign word_data = {answer_tag, fields[field][35:4]};

  always_ff @(posedge clk)
    if (state == FETCH && spectrum_valid[source]) begin
      fields[0] <= spectrum_cross_re[source];
      fields[1] <= spectrum_cross_im[source];
      fields[2] <= spectrum_power[source];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= IDLE;
      answer_valid <= 1'b0;
      answer_tag <= '0;
      answer_error <= 1'b0;
      answer_data <= '0;
      bins_left <= '0;
      bin <= '0;
      source <= '0;
      field <= '0;
      hold_count <= '0;
      spectrum_rd_en <= '0;
      spectrum_hold <= '0;
    end else begin
      spectrum_rd_en <= '0;
      if (!request_seen) spectrum_hold <= '0;
      case (state)
        IDLE:
          if (request_seen && !answer_valid) begin
            answer_tag <= request_tag;
            if (request_kind == KIND_SPECTRUM) begin
              source <= request_source;
              bin <= request_first;
              bins_left <= request_count;
              hold_count <= '0;
              spectrum_hold[request_source[1]] <= 1'b1;
              state <= HOLD;
            end else begin
              state <= BUS;
            end
          end

        BUS:
          if (bus_done) begin
            answer_error <= bus_error;
            answer_data <= bus_read_data;
            answer_valid <= 1'b1;
            state <= ANSWER;
          end

        // no acknowledge within the limit means no result, answered as an error
        HOLD:
          if (!request_seen) state <= IDLE;
          else if (spectrum_hold_ack[source]) state <= ISSUE;
          else if (hold_count == $clog2(HOLD_LIMIT)'(HOLD_LIMIT - 1)) begin
            spectrum_hold <= '0;
            answer_error <= 1'b1;
            answer_valid <= 1'b1;
            state <= ANSWER;
          end else begin
            hold_count <= hold_count + 1'b1;
          end

        ISSUE:
          if (!request_seen) state <= IDLE;
          else if (bins_left == 0) begin
            spectrum_hold <= '0;
            answer_error <= 1'b0;
            answer_valid <= 1'b1;
            state <= ANSWER;
          end else if (room) begin
            spectrum_rd_en[source] <= 1'b1;
            state <= FETCH;
          end

        FETCH:
          if (!request_seen) state <= IDLE;
          else if (spectrum_valid[source]) begin
            field <= '0;
            state <= PUSH;
          end

        PUSH: begin
          field <= field + 1'b1;
          if (field == 2) begin
            bin <= bin + 1'b1;
            bins_left <= bins_left - 1'b1;
            state <= ISSUE;
          end
        end

        ANSWER:
          if (!request_seen) begin
            answer_valid <= 1'b0;
            state <= IDLE;
          end

        default: state <= IDLE;
      endcase
    end

endmodule
