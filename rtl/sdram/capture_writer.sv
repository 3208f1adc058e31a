// Capture registers and edge pairing of one lane's raw TIE in clk_proc.
module capture_writer #(
  parameter int QUEUE_DEPTH = 16,               // pairing queue per channel
  parameter int FIFO_DEPTH = 32
) (
  input  logic clk,
  input  logic rst,

  // register port, region 0x0400
  input  logic reg_sel,
  input  logic reg_we,
  input  logic [5:0] reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,                // bits above the length field are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata,

  // raw TIE records of both lanes, index [lane][channel], channel 0 = input
  input  logic [1:0][1:0] lane_valid,
  input  logic [1:0][1:0][15:0] lane_tie,
  input  logic [1:0][1:0][39:0] lane_ideal,
  input  logic [1:0][1:0] lane_ok,
  input  logic [1:0][1:0] chan_ok,
  input  logic [1:0] frame_arm,
  input  logic [1:0][15:0] frame_start,

  // pairs toward the capture FIFO
  output logic pair_valid,
  output logic [31:0] pair_word,
  input  logic pair_full,
  input  logic [$clog2(FIFO_DEPTH):0] pair_level, // capture FIFO level seen by the writer

  // ownership handshake with clk_sdram
  output logic arm_request,
  input  logic grant,                         // synchronized
  input  logic sdram_reset,                   // rst_sdram seen in clk_proc, asserted at once
  input  logic sdram_ready                    // synchronized
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] ARMING = 3'd1;
  localparam logic [2:0] WAITING = 3'd2;
  localparam logic [2:0] RUNNING = 3'd3;
  localparam logic [2:0] ENDING = 3'd4;
  localparam logic [2:0] DONE = 3'd5;
  localparam logic [2:0] ABORTED = 3'd6;

  localparam logic [3:0] CAUSE_NONE = 4'd0;
  localparam logic [3:0] CAUSE_DISARM = 4'd1;
  localparam logic [3:0] CAUSE_INPUT = 4'd2;
  localparam logic [3:0] CAUSE_OUTPUT = 4'd3;
  localparam logic [3:0] CAUSE_PAIRING = 4'd4;
  localparam logic [3:0] CAUSE_SDRAM = 4'd5;
  localparam logic [3:0] CAUSE_RESET = 4'd6;
  localparam logic [3:0] CAUSE_FIFO = 4'd7;

  localparam int QUEUE_ADDR = $clog2(QUEUE_DEPTH);

  // CONTROL REGISTERS
  logic lane_setting;
  logic [23:0] length_setting;
  logic arm_write;
  logic disarm_write;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lane_setting <= 1'b0;
      length_setting <= '1;
      arm_write <= 1'b0;
      disarm_write <= 1'b0;
    end else begin
      arm_write <= reg_sel && reg_we && reg_addr == 6'h00 && reg_wdata[4];
      disarm_write <= reg_sel && reg_we && reg_addr == 6'h00 && reg_wdata[5];
      if (reg_sel && reg_we && reg_addr == 6'h00) lane_setting <= reg_wdata[0];
      if (reg_sel && reg_we && reg_addr == 6'h01) length_setting <= reg_wdata[23:0];
    end

  // CAPTURE STATUS
  // The status survives rst_proc, so a capture cut by a reset or a lost
  // sample clock still reads back as aborted with its pair count. A reset
  // turns an active state into ABORTED on the first clock edge that sees it.
  /* verilator lint_off PROCASSINIT */
  logic [2:0] state = IDLE;
  logic [3:0] cause = CAUSE_NONE;
  logic record_valid = 1'b0;
  logic capture_lane = 1'b0;
  logic [24:0] pairs = '0;
  logic [15:0] start_index = '0;
  logic [1:0] seen = '0;                        // first record of each channel taken
  logic [39:0] first_input = '0;
  logic [31:0] first_output = '0;
  logic [1:0] full_scale = '0;
  logic [23:0] length_last = '1;
  /* verilator lint_on PROCASSINIT */

  logic active;
  assign active = state == ARMING || state == WAITING || state == RUNNING || state == ENDING;

  // LANE INPUT STAGE
  logic [1:0] in_valid;
  logic [1:0][15:0] in_tie;
  logic [1:0][39:0] in_ideal;
  logic [1:0] in_ok;
  logic [1:0] in_chan_ok;
  logic in_arm;
  logic [15:0] in_start;

  always_ff @(posedge clk) begin
    in_tie <= lane_tie[capture_lane];
    in_ideal <= lane_ideal[capture_lane];
    in_ok <= lane_ok[capture_lane];
    in_start <= frame_start[capture_lane];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_valid <= '0;
      in_chan_ok <= '0;
      in_arm <= 1'b0;
    end else begin
      in_valid <= lane_valid[capture_lane];
      in_chan_ok <= chan_ok[capture_lane];
      in_arm <= frame_arm[capture_lane];
    end

  // PAIRING QUEUES
  logic [15:0] queue_input [QUEUE_DEPTH];
  logic [15:0] queue_output [QUEUE_DEPTH];
  logic [1:0][QUEUE_ADDR-1:0] queue_write;
  logic [1:0][QUEUE_ADDR-1:0] queue_read;
  logic [1:0][QUEUE_ADDR:0] queue_count;
  logic [1:0] after_start;
  logic [1:0] accept;
  logic [1:0] overflow;
  logic [1:0] bad;
  logic fault;
  logic take;
  logic take_ready;
  logic length_reached;                         // taken equals length_pairs
  logic [24:0] taken;
  logic [24:0] length_pairs;

  // Records before the start index are dropped, with the same half-range
  // comparison of the integer sample part as the lane framer.
  for (genvar c = 0; c < 2; c++) begin : gen_channel
    logic [15:0] distance;
    assign distance = in_ideal[c][39:24] - start_index;
    assign after_start[c] = seen[c] || distance < 16'h8000;
    assign accept[c] = state == RUNNING && in_valid[c] && after_start[c];
    assign overflow[c] = accept[c] && queue_count[c] == (QUEUE_ADDR+1)'(QUEUE_DEPTH);
    assign bad[c] = state == RUNNING && (!in_chan_ok[c] || (accept[c] && !in_ok[c]));
  end

  // A fault always ends RUNNING, and the queues are cleared after it, so the read side may move in a
  // fault cycle. Only the pushed pair waits for the fault, which keeps the start compare and the lane
  // checks off the queue read enables.
  assign length_pairs = {1'b0, length_last} + 25'd1;
  assign fault = bad[0] || bad[1] || overflow[0] || overflow[1];
  assign take_ready = state == RUNNING && queue_count[0] != 0 && queue_count[1] != 0 && !length_reached;
  assign take = take_ready && !fault;

  always_ff @(posedge clk or posedge rst)
    if (rst) length_reached <= 1'b0;
    else length_reached <= state == RUNNING && (take_ready ? taken == {1'b0, length_last} : taken == length_pairs);

  always_ff @(posedge clk) begin
    if (accept[0]) queue_input[queue_write[0]] <= in_tie[0];
    if (accept[1]) queue_output[queue_write[1]] <= in_tie[1];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      taken <= '0;
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= take;
      if (state != RUNNING) begin
        queue_write <= '0;
        queue_read <= '0;
        queue_count <= '0;
        taken <= '0;
      end else begin
        if (take_ready) taken <= taken + 1'b1;
        for (int c = 0; c < 2; c++) begin
          if (accept[c]) queue_write[c] <= queue_write[c] + 1'b1;
          if (take_ready) queue_read[c] <= queue_read[c] + 1'b1;
          queue_count[c] <= queue_count[c] + (QUEUE_ADDR+1)'(accept[c] && !overflow[c])
                            - (QUEUE_ADDR+1)'(take_ready);
        end
      end
    end

  always_ff @(posedge clk)
    if (take_ready) pair_word <= {queue_output[queue_read[1]], queue_input[queue_read[0]]};

  // STATE MACHINE
  logic pushed;
  logic overrun;

  assign pushed = pair_valid && !pair_full;
  assign overrun = pair_valid && pair_full;

  logic reset_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst) reset_seen <= 1'b1;
    else reset_seen <= 1'b0;

  always_ff @(posedge clk)
    if (reset_seen) begin
      if (active) begin
        state <= ABORTED;
        cause <= CAUSE_RESET;
        record_valid <= 1'b0;
      end
    end else if (sdram_reset && (active || record_valid)) begin
      // the SDRAM contents are gone once its refresh stops
      if (active) begin
        state <= ABORTED;
        cause <= CAUSE_SDRAM;
      end
      record_valid <= 1'b0;
    end else begin
      if (pushed) begin
        pairs <= pairs + 1'b1;
        if (pair_word[15:0] == 16'h7FFF || pair_word[15:0] == 16'h8000) full_scale[0] <= 1'b1;
        if (pair_word[31:16] == 16'h7FFF || pair_word[31:16] == 16'h8000) full_scale[1] <= 1'b1;
      end

      if (state == RUNNING) begin
        if (accept[0] && !seen[0]) first_input <= in_ideal[0];
        if (accept[1] && !seen[1]) first_output <= in_ideal[1][31:0];
        seen <= seen | accept;
      end

      case (state)
        IDLE, DONE, ABORTED:
          if (arm_write) begin
            state <= ARMING;
            cause <= CAUSE_NONE;
            record_valid <= 1'b0;
            capture_lane <= lane_setting;
            length_last <= length_setting;
            pairs <= '0;
            start_index <= '0;
            seen <= '0;
            first_input <= '0;
            first_output <= '0;
            full_scale <= '0;
          end

        ARMING:
          if (disarm_write) begin
            state <= ENDING;
            cause <= CAUSE_DISARM;
          end else if (arm_request && grant) state <= WAITING;

        WAITING:
          if (disarm_write) begin
            state <= ENDING;
            cause <= CAUSE_DISARM;
          end else if (in_arm) begin
            start_index <= in_start;
            state <= RUNNING;
          end

        RUNNING:
          if (disarm_write) begin
            state <= ENDING;
            cause <= CAUSE_DISARM;
          end else if (bad[0]) begin
            state <= ENDING;
            cause <= CAUSE_INPUT;
          end else if (bad[1]) begin
            state <= ENDING;
            cause <= CAUSE_OUTPUT;
          end else if (overflow[0] || overflow[1]) begin
            state <= ENDING;
            cause <= CAUSE_PAIRING;
          end else if (overrun) begin
            state <= ENDING;
            cause <= CAUSE_FIFO;
          end else if (length_reached) state <= ENDING;

        ENDING:
          if (!pair_valid && !arm_request && !grant) begin
            state <= cause == CAUSE_NONE ? DONE : ABORTED;
            record_valid <= 1'b1;
          end

        default: state <= IDLE;
      endcase
    end

  // The capture drops its request only once the FIFO is empty, so every word
  // it pushed has been written before the grant falls.
  // A new request waits for four cycles of grant low. The grant synchronizer
  // restarts at 0 after rst_proc and would otherwise hide a grant that the
  // controller still holds for the capture cut by that reset.
  logic [2:0] grant_low;

  always_ff @(posedge clk or posedge rst)
    if (rst) grant_low <= '0;
    else if (grant) grant_low <= '0;
    else if (grant_low != 3'd4) grant_low <= grant_low + 1'b1;

  always_ff @(posedge clk or posedge rst)
    if (rst) arm_request <= 1'b0;
    else if (sdram_reset || !active) arm_request <= 1'b0;
    else if (state == ARMING && !arm_request) arm_request <= grant_low == 3'd4 && !grant && sdram_ready;
    else if (state == ENDING && !pair_valid && pair_level == 0) arm_request <= 1'b0;

  // REGISTER READS
  always_ff @(posedge clk)
    if (reg_sel && !reg_we)
      case (reg_addr)
        6'h00: reg_rdata <= {31'd0, lane_setting};
        6'h01: reg_rdata <= {8'd0, length_setting};
        6'h02: reg_rdata <= {17'd0, seen, capture_lane, full_scale, sdram_ready, record_valid, cause, 1'b0, state};
        6'h03: reg_rdata <= {7'd0, pairs};
        6'h04: reg_rdata <= {16'd0, start_index};
        6'h05: reg_rdata <= &seen ? first_output - first_input[31:0] : 32'd0;
        6'h06: reg_rdata <= first_input[39:8];
        default: reg_rdata <= '0;
      endcase
    else
      reg_rdata <= '0;

endmodule
