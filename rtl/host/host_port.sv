// Pin sequencing of the FT601-style FIFO bridge in 245 mode.
module host_port
  import jta_pkg::at_least, jta_pkg::ripple_difference, jta_pkg::ripple_increment;
(
  input  logic clk,
  input  logic rst,

  // pins, through one I/O register each way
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

  // received words
  output logic command_valid,
  output logic [31:0] command_data,
  input  logic command_ready,
  output logic partial_word,

  // words to send
  input  logic response_valid,
  input  logic [31:0] response_data,
  output logic response_ready
);

  localparam int COMMAND_DEPTH = 16;
  localparam int RESPONSE_DEPTH = 32;
  localparam int READ_LIMIT = COMMAND_DEPTH - 5;   // free room for the words in flight

  // COMMAND BUFFER
  logic [31:0] command_memory [COMMAND_DEPTH];
  logic [4:0] command_write;
  logic [4:0] command_read;
  logic [4:0] command_level;
  logic [1:0] read_history;                     // rd_n low one and two edges ago
  logic word_arrives;

  assign command_level = 5'(ripple_difference(32'(command_write), 32'(command_read)));
  assign command_valid = command_level != 0;
  assign command_data = command_memory[command_read[3:0]];
  assign word_arrives = read_history[1] && !usb_rxf_n;

  always_ff @(posedge clk)
    if (word_arrives && usb_be_in == 4'hF) command_memory[command_write[3:0]] <= usb_data_in;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      command_write <= '0;
      command_read <= '0;
      partial_word <= 1'b0;
    end else begin
      if (word_arrives && usb_be_in == 4'hF) command_write <= 5'(ripple_increment(32'(command_write)));
      if (command_valid && command_ready) command_read <= 5'(ripple_increment(32'(command_read)));
      partial_word <= word_arrives && usb_be_in != 4'hF;
    end

  // RESPONSE BUFFER
  // Words stay until the chip is known to have taken them. send_point runs
  // ahead of commit_point and falls back to it when a word is refused.
  logic [31:0] response_memory [RESPONSE_DEPTH];
  logic [5:0] response_write;
  logic [5:0] send_point;
  logic [5:0] commit_point;
  logic [2:0] write_history;                    // wr_n low at the last three edges
  logic word_taken;
  logic word_refused;
  logic send;

  assign word_taken = write_history[2] && !usb_txe_n;
  assign word_refused = write_history[2] && usb_txe_n;

  // The slot at response_write is free whenever response_ready is high, so it is written in every such
  // cycle and only the pointer waits for response_valid. This keeps the engine's decision off the
  // write enable of the memory.
  always_ff @(posedge clk)
    if (response_ready) response_memory[response_write[4:0]] <= response_data;

  // BUS DIRECTION
  typedef enum logic [2:0] {IDLE, READ_ENABLE, READ, TURN, WRITE} mode_t;
  mode_t mode;
  logic [1:0] turn_count;
  logic want_write;
  logic want_read;
  logic read_more;

  assign want_write = send_point != response_write && !usb_txe_n;
  // A read burst starts on a low usb_rxf_n and then holds usb_rd_n low whatever the flag does, until a
  // response waits or the buffer is nearly full. Ending it on the registered flag would put the strobe three
  // cycles behind a chip that opens the flag for a few cycles at a time, out of phase with it.
  assign want_read = !usb_rxf_n && command_level <= 5'(READ_LIMIT);
  assign read_more = command_level <= 5'(READ_LIMIT) && !want_write;

  // A word may follow one whose fate is still open only if usb_txe_n was low three cycles before its own edge.
  // The flag then rose at most two cycles ahead of it, so with the chip's three-cycle minimum it is still high
  // and refuses the later word too. Any other word goes alone, in a cycle picked by an LFSR. A fixed rule for
  // the lone word locks onto the phase of a chip that opens its flag for a cycle or two at a time, and then
  // every word is refused.
  logic [15:0] backoff;

  always_ff @(posedge clk or posedge rst)
    if (rst) backoff <= 16'hACE1;
    else backoff <= {backoff[0] ^ backoff[2] ^ backoff[3] ^ backoff[5], backoff[15:1]};

  assign send = mode == WRITE && !word_refused && send_point != response_write
                && (write_history[1:0] != '0 ? !usb_txe_n : backoff[0]);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mode <= IDLE;
      turn_count <= '0;
      usb_data_oe <= 1'b0;
      usb_oe_n <= 1'b1;
      usb_rd_n <= 1'b1;
      usb_wr_n <= 1'b1;
      read_history <= '0;
      write_history <= '0;
      response_write <= '0;
      send_point <= '0;
      commit_point <= '0;
      response_ready <= 1'b0;
    end else begin
      if (response_valid && response_ready) response_write <= 6'(ripple_increment(32'(response_write)));

      // Registered, so it leaves one word of margin for the word written in
      // the cycle it is computed.
      response_ready <= !at_least(ripple_difference(32'(response_write), 32'(commit_point)) & 32'h3F, RESPONSE_DEPTH - 1);

      // resend after a refused word
      if (word_taken) commit_point <= 6'(ripple_increment(32'(commit_point)));
      if (word_refused) begin
        send_point <= commit_point;
        write_history <= '0;
      end else begin
        write_history <= {write_history[1:0], send};
        if (send) send_point <= 6'(ripple_increment(32'(send_point)));
      end
      usb_wr_n <= !send;

      read_history <= {read_history[0], !usb_rd_n};

      case (mode)
        IDLE:
          if (want_write) begin
            mode <= WRITE;
            usb_data_oe <= 1'b1;
          end else if (want_read) begin
            mode <= READ_ENABLE;
            usb_oe_n <= 1'b0;
          end
        READ_ENABLE: begin
          mode <= READ;
          usb_rd_n <= 1'b0;
        end
        READ:
          if (!read_more) begin
            mode <= TURN;
            usb_rd_n <= 1'b1;
            usb_oe_n <= 1'b1;
            turn_count <= 2'd2;
          end
        TURN: begin
          turn_count <= turn_count - 1'b1;
          if (turn_count == 0) mode <= IDLE;
        end
        WRITE:
          if (send_point == response_write && commit_point == response_write && write_history == 0) begin
            mode <= IDLE;
            usb_data_oe <= 1'b0;
          end
        default: mode <= IDLE;
      endcase
    end

  // OUTPUT WORD
  always_ff @(posedge clk) begin
    usb_data_out <= response_memory[send_point[4:0]];
    usb_be_out <= 4'hF;
  end

endmodule
