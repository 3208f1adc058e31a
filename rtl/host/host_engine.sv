// Host command engine and the clk_usb half of the clk_proc crossing.
module host_engine
  import jta_pkg::at_least, jta_pkg::ripple_difference, jta_pkg::ripple_increment;
#(
  parameter int FFT_LOG2N = 12,
  parameter int HEARTBEAT_LIMIT = 64,           // clk_usb cycles without a heartbeat change
  parameter int ANSWER_LIMIT = 4096,            // clk_usb cycles without progress
  parameter int FIRST_LIMIT = 64 << FFT_LOG2N,  // clk_usb cycles to the first spectrum word
  parameter int RESET_PULSE = 16
) (
  input  logic clk,
  input  logic rst,

  // from and to host_port
  input  logic command_valid,
  input  logic [31:0] command_data,
  output logic command_ready,
  input  logic partial_word,
  output logic response_valid,
  output logic [31:0] response_data,
  input  logic response_ready,

  // status and resets
  input  logic pll_lock,
  input  logic [1:0] dco_present,
  input  logic [1:0] adc_up,
  input  logic rst_proc,
  input  logic heartbeat,
  output logic [4:0] soft_reset,

  // request to clk_proc, held stable while request_valid is high
  output logic request_valid,
  output logic [3:0] request_tag,
  output logic [1:0] request_kind,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  output logic [1:0] request_source,
  output logic [FFT_LOG2N-2:0] request_first,
  output logic [FFT_LOG2N-2:0] request_count,

  // answer from clk_proc, fields stable while answer_valid is high
  input  logic answer_valid,
  input  logic [3:0] answer_tag,
  input  logic answer_error,
  input  logic [31:0] answer_data,

  // spectrum words from clk_proc
  input  logic word_valid,
  input  logic [35:0] word_data,
  output logic word_pop,

  // SDRAM read port, fields stable while read_request is high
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

  localparam int BINS = 1 << (FFT_LOG2N - 2);
  localparam int BIN_BITS = FFT_LOG2N;             // holds BINS + BINS
  localparam logic [31:0] SYNC_WORD = 32'h0053_594E;
  localparam logic [31:0] NOTICE_WORD = 32'h0006_0000;
  localparam int SDRAM_READ_LIMIT = 32768;

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_SDRAM = 4'd3;
  localparam logic [3:0] OP_SPECTRUM = 4'd4;

  localparam logic [7:0] STATUS_OK = 8'd0;
  localparam logic [7:0] STATUS_REFUSED = 8'd1;
  localparam logic [7:0] STATUS_BAD = 8'd2;
  localparam logic [7:0] STATUS_BUSY = 8'd3;
  localparam logic [7:0] STATUS_ABORTED = 8'd4;
  localparam logic [7:0] STATUS_TIMEOUT = 8'd5;

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_SPECTRUM = 2'd2;

  // ENGINE STATE
  typedef enum logic [3:0] {
    NOTICE, HUNT, IDLE, ARGUMENT, CHECK, DECIDE, WAIT_ANSWER, FIRST, HEADER, DATA, STREAM, PAD, TRAILER
  } state_t;

  state_t state;
  logic [31:0] header;
  logic [31:0] argument;
  logic last_sync;
  logic [7:0] reply_status;
  logic [15:0] reply_length;
  logic [31:0] reply_data;
  logic reply_streams;
  logic [15:0] words_left;
  logic [15:0] words_real;
  logic [$clog2(FIRST_LIMIT)-1:0] wait_count;
  logic long_wait;
  logic timed_out;
  logic proc_cut;
  logic sdram_cut;
  logic cut_short;

  logic [3:0] opcode;
  logic [15:0] address;
  logic address_high;
  logic [19:0] bin_count;
  logic [3:0] source;
  logic spectrum_bad;
  logic [BIN_BITS-1:0] spectrum_end;
  logic spectrum_refused;
  logic [15:0] spectrum_words;
  logic word_current;
  logic sdram_bad;
  logic sdram_refused;
  logic [15:0] sdram_words;
  logic stream_sdram;
  logic spectrum_streaming;
  logic sdram_streaming;
  logic entry_current;

  logic reply_start;
  logic answer_last;

  // CLK_PROC WATCH
  logic pll_lock_sync;
  logic proc_reset_sync;
  logic heartbeat_sync;
  logic heartbeat_last;
  logic [$clog2(HEARTBEAT_LIMIT):0] heartbeat_age;
  logic heartbeat_alive;
  logic proc_live;
  logic proc_live_last;
  logic needs_reset;
  logic proc_up;
  logic proc_fell;
  // zero from configuration on, like the soft resets
  /* verilator lint_off PROCASSINIT */
  logic [$clog2(RESET_PULSE):0] reset_pulse = '0;
  /* verilator lint_on PROCASSINIT */
  logic answer_sync;

  sync_level #(.WIDTH(3)) proc_sync (
    .clk(clk), .rst(rst),
    .d({answer_valid, heartbeat, pll_lock}),
    .q({answer_sync, heartbeat_sync, pll_lock_sync})
  );

  // set at once by rst_proc, so no reset of clk_proc goes unseen
  reset_sync proc_reset_watch (.clk(clk), .rst_in(rst_proc), .rst_out(proc_reset_sync));

  assign proc_live = pll_lock_sync && !proc_reset_sync && heartbeat_alive;
  assign proc_up = proc_live && !needs_reset;
  assign proc_fell = proc_live_last && !proc_live;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      heartbeat_last <= 1'b0;
      heartbeat_age <= '1;
      heartbeat_alive <= 1'b0;
      proc_live_last <= 1'b0;
      needs_reset <= 1'b0;
      reset_pulse <= '0;
    end else begin
      heartbeat_last <= heartbeat_sync;
      if (heartbeat_sync != heartbeat_last) heartbeat_age <= '0;
      else if (heartbeat_alive) heartbeat_age <= $bits(heartbeat_age)'(ripple_increment(32'(heartbeat_age)));
      heartbeat_alive <= !at_least(32'(heartbeat_age), HEARTBEAT_LIMIT - 1);

      proc_live_last <= proc_live;

      // a domain that fell comes back only through a reset
      if (proc_reset_sync) needs_reset <= 1'b0;
      else if (proc_fell || proc_cut) needs_reset <= 1'b1;

      if (proc_reset_sync) reset_pulse <= '0;
      else if ((proc_fell || proc_cut) && reset_pulse == 0) reset_pulse <= ($clog2(RESET_PULSE)+1)'(RESET_PULSE);
      else if (reset_pulse != 0) reset_pulse <= $bits(reset_pulse)'(ripple_difference(32'(reset_pulse), 1));
    end

  // GLOBAL REGISTERS
  logic global_access;
  logic global_write;
  logic [31:0] global_data;
  logic [4:0] control;
  logic event_refused, event_aborted, event_timeout, event_late, event_bad;

  global_regs globals (
    .clk(clk), .rst(rst),
    .access(global_access), .write(global_write), .address(header[5:0]), .write_data(argument),
    .read_data(global_data),
    .pll_lock(pll_lock), .dco_present(dco_present), .adc_up(adc_up),
    .heartbeat_alive(heartbeat_alive), .proc_reset(proc_reset_sync), .proc_up(proc_up),
    .sdram_ready(sdram_ready),
    .event_refused(event_refused), .event_aborted(event_aborted), .event_timeout(event_timeout),
    .event_late(event_late), .event_proc_loss(proc_fell), .event_partial_word(partial_word),
    .event_bad_request(event_bad),
    .control(control)
  );

  assign soft_reset = {control[4:1], control[0] || reset_pulse != 0};

  // COMMAND ENGINE
  assign opcode = header[31:28];
  assign address = header[15:0];
  assign address_high = header[23:16] != 0;
  assign source = header[23:20];
  assign bin_count = header[19:0];
  // The end of the span is checked on the low bits alone, because a count or a start above BINS is
  // refused by its own term.
  assign spectrum_end = BIN_BITS'(argument) + BIN_BITS'(bin_count);
  assign spectrum_bad = source > 3 || bin_count == 0 || at_least(32'(bin_count), BINS + 1) || argument == 0
                        || at_least(argument, BINS + 1) || at_least(32'(spectrum_end), BINS + 2);
  assign sdram_bad = at_least(32'(header[23:0]), SDRAM_READ_LIMIT) || argument[31:24] != 0;
  assign word_current = word_data[35:32] == request_tag;
  assign entry_current = read_request && read_word_tag == read_tag;
  assign spectrum_streaming = state == STREAM && !stream_sdram;
  assign sdram_streaming = state == STREAM && stream_sdram;

  // The wait for the first spectrum word covers the accumulator hold, which
  // can last a whole FFT latency, so it has a limit of its own. Both limits
  // are compared a cycle late to keep the compares out of the decision path.
  logic answer_expired;
  logic first_expired;

  always_ff @(posedge clk) begin
    answer_expired <= at_least(32'(wait_count), ANSWER_LIMIT - 1);
    first_expired <= at_least(32'(wait_count), FIRST_LIMIT - 1);
  end

  assign long_wait = state == FIRST && !stream_sdram;
  assign timed_out = long_wait ? first_expired : answer_expired;
  assign proc_cut = (state == WAIT_ANSWER || ((state == FIRST || state == STREAM) && !stream_sdram))
                    && (!proc_up || timed_out);
  assign sdram_cut = (state == FIRST || state == STREAM) && stream_sdram && (!sdram_ready || timed_out);
  assign cut_short = proc_cut || sdram_cut;

  // range checks and word counts, registered in CHECK
  always_ff @(posedge clk) begin
    spectrum_refused <= spectrum_bad;
    spectrum_words <= 16'({bin_count, 1'b0} + bin_count);
    sdram_refused <= sdram_bad;
    sdram_words <= header[15:0] + 16'd1;
  end

  assign command_ready = state == HUNT || state == IDLE || state == ARGUMENT;

  always_comb begin
    case (state)
      NOTICE: response_data = NOTICE_WORD;
      HEADER: response_data = {opcode, header[27:24], reply_status, reply_length};
      DATA: response_data = reply_data;
      STREAM: response_data = stream_sdram ? read_word_data : word_data[31:0];
      TRAILER: response_data = {opcode, header[27:24], reply_status, words_real};
      default: response_data = '0;
    endcase
  end

  always_comb begin
    response_valid = 1'b0;
    word_pop = 1'b0;
    read_word_pop = 1'b0;
    case (state)
      NOTICE, HEADER, DATA, TRAILER: response_valid = 1'b1;
      FIRST:
        if (!cut_short && stream_sdram && read_word_valid && entry_current && read_word_end) read_word_pop = 1'b1;
      STREAM:
        if (!cut_short && stream_sdram && read_word_valid) begin
          if (entry_current && !read_word_end && words_left != 0) begin
            response_valid = 1'b1;
            read_word_pop = response_ready;
          end else begin
            read_word_pop = 1'b1;
          end
        end else if (!cut_short && !stream_sdram && word_valid) begin
          if (word_current && words_left != 0) begin
            response_valid = 1'b1;
            word_pop = response_ready;
          end else begin
            word_pop = 1'b1;
          end
        end
      PAD: response_valid = words_left != 0;
      default: ;
    endcase
    // Words of the outstanding access can arrive while its header still
    // waits, so outside its stream only words of ended accesses are dropped.
    if (!spectrum_streaming && word_valid && !(word_current && request_valid)) word_pop = 1'b1;
    if (!sdram_streaming && read_word_valid && !entry_current) read_word_pop = 1'b1;
  end

  // The header is loaded at least one cycle before DECIDE, so its decodes are registered for the decision
  // and for the states after it.
  logic decide_spectrum;
  logic decide_high;
  logic global_target;

  always_ff @(posedge clk) begin
    stream_sdram <= opcode == OP_SDRAM;
    decide_spectrum <= opcode == OP_SPECTRUM;
    decide_high <= address_high;
    global_target <= (opcode == OP_WRITE || opcode == OP_READ) && !address_high && address[15:6] == '0;
  end

  assign global_access = state == DECIDE && global_target;
  assign global_write = opcode == OP_WRITE;

  assign event_late = (word_pop && !(spectrum_streaming && word_current && words_left != 0))
                      || (read_word_pop && !entry_current)
                      || (answer_sync && !answer_last && answer_tag != request_tag);
  assign event_refused = reply_start && reply_status == STATUS_REFUSED;
  assign event_aborted = cut_short && !timed_out;
  assign event_timeout = cut_short && timed_out;
  assign event_bad = reply_start && reply_status == STATUS_BAD;

  task automatic reply(input logic [7:0] status, input logic [15:0] length);
    reply_status <= status;
    reply_length <= length;
    reply_start <= 1'b1;
    state <= HEADER;
  endtask

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= NOTICE;
      header <= '0;
      argument <= '0;
      last_sync <= 1'b0;
      reply_status <= '0;
      reply_length <= '0;
      reply_data <= '0;
      reply_streams <= 1'b0;
      words_left <= '0;
      words_real <= '0;
      wait_count <= '0;
      request_valid <= 1'b0;
      request_tag <= '0;
      request_kind <= '0;
      request_address <= '0;
      request_data <= '0;
      request_source <= '0;
      request_first <= '0;
      request_count <= '0;
      read_request <= 1'b0;
      read_tag <= '0;
      read_address <= '0;
      read_count <= '0;
      reply_start <= 1'b0;
      answer_last <= 1'b0;
    end else begin
      reply_start <= 1'b0;
      answer_last <= answer_sync;

      // progress is any entry of the current access
      if ((state == WAIT_ANSWER || state == FIRST || state == STREAM)
          && (stream_sdram ? sdram_ready && !(read_word_valid && entry_current)
                           : proc_up && !(word_valid && word_current)))
        wait_count <= wait_count + 1'b1;
      else
        wait_count <= '0;

      case (state)
        NOTICE:
          if (response_ready) state <= HUNT;

        HUNT:
          if (command_valid) begin
            last_sync <= command_data == SYNC_WORD;
            if (command_data == SYNC_WORD && last_sync) state <= IDLE;
          end

        IDLE:
          if (command_valid) begin
            header <= command_data;
            reply_streams <= 1'b0;
            reply_status <= STATUS_OK;
            if (command_data == SYNC_WORD)
              state <= IDLE;
            else if (command_data[31:28] == OP_WRITE || command_data[31:28] == OP_SDRAM
                     || command_data[31:28] == OP_SPECTRUM)
              state <= ARGUMENT;
            else if (command_data[31:28] == OP_READ)
              state <= CHECK;
            else begin
              reply_status <= STATUS_BAD;
              state <= CHECK;
            end
          end

        ARGUMENT:
          if (command_valid) begin
            argument <= command_data;
            state <= CHECK;
          end

        CHECK:
          state <= DECIDE;

        DECIDE:
          if (reply_status == STATUS_BAD) reply(STATUS_BAD, 16'd0);
          else if (stream_sdram) begin
            if (sdram_refused) reply(STATUS_BAD, 16'd0);
            else if (!sdram_ready) reply(STATUS_REFUSED, 16'd0);
            else begin
              read_request <= 1'b1;
              read_tag <= read_tag + 1'b1;
              read_address <= argument[23:0];
              read_count <= header[23:0];
              words_left <= sdram_words;
              words_real <= '0;
              reply_streams <= 1'b1;
              state <= FIRST;
            end
          end else if (decide_spectrum) begin
            if (spectrum_refused) reply(STATUS_BAD, 16'd0);
            else if (!proc_up) reply(STATUS_REFUSED, 16'd0);
            else if (!answer_sync) begin
              request_valid <= 1'b1;
              request_tag <= request_tag + 1'b1;
              request_kind <= KIND_SPECTRUM;
              request_source <= source[1:0];
              request_first <= (FFT_LOG2N-1)'(argument);
              request_count <= (FFT_LOG2N-1)'(bin_count);
              words_left <= spectrum_words;
              words_real <= '0;
              reply_streams <= 1'b1;
              state <= FIRST;
            end
          end else if (decide_high) reply(STATUS_BAD, 16'd0);
          else if (global_access) begin
            reply_data <= global_data;
            reply(STATUS_OK, opcode == OP_READ ? 16'd1 : 16'd0);
          end else if (!proc_up) reply(STATUS_REFUSED, 16'd0);
          else if (!answer_sync) begin
            // the previous answer has fallen, so clk_proc sees a new request
            request_valid <= 1'b1;
            request_tag <= request_tag + 1'b1;
            request_kind <= opcode == OP_WRITE ? KIND_WRITE : KIND_READ;
            request_address <= address;
            request_data <= argument;
            state <= WAIT_ANSWER;
          end

        WAIT_ANSWER:
          if (cut_short) begin
            request_valid <= 1'b0;
            reply(timed_out ? STATUS_TIMEOUT : STATUS_ABORTED, 16'd0);
          end else if (answer_sync && answer_tag == request_tag) begin
            request_valid <= 1'b0;
            reply_data <= answer_data;
            if (answer_error) reply(STATUS_BAD, 16'd0);
            else reply(STATUS_OK, opcode == OP_READ ? 16'd1 : 16'd0);
          end

        // A streamed read announces its length only when its first word is
        // there. An end before any word is a refusal and carries no data.
        FIRST:
          if (cut_short) begin
            request_valid <= 1'b0;
            read_request <= 1'b0;
            reply(timed_out ? STATUS_TIMEOUT : STATUS_ABORTED, 16'd0);
          end else if (stream_sdram) begin
            if (read_word_valid && entry_current) begin
              if (read_word_end) begin
                read_request <= 1'b0;
                reply(STATUS_BUSY, 16'd0);
              end else begin
                reply(STATUS_OK, words_left);
              end
            end
          end else if (word_valid && word_current) begin
            reply(STATUS_OK, words_left);
          end else if (answer_sync && answer_tag == request_tag && answer_error) begin
            request_valid <= 1'b0;
            reply(STATUS_BUSY, 16'd0);
          end

        HEADER:
          if (response_ready) begin
            if (reply_streams && reply_status == STATUS_OK) state <= STREAM;
            else if (reply_length != 0 && !reply_streams) state <= DATA;
            else state <= IDLE;
          end

        DATA:
          if (response_ready) state <= IDLE;

        STREAM:
          if (cut_short) begin
            request_valid <= 1'b0;
            read_request <= 1'b0;
            reply_status <= timed_out ? STATUS_TIMEOUT : STATUS_ABORTED;
            state <= PAD;
          end else if (stream_sdram) begin
            if (read_word_valid && entry_current) begin
              if (read_word_end) begin
                read_request <= 1'b0;
                reply_status <= read_word_data[7:0];
                state <= PAD;
              end else if (words_left != 0 && response_ready) begin
                words_left <= words_left - 1'b1;
                words_real <= words_real + 1'b1;
              end
            end
          end else if (word_valid && word_current && words_left != 0) begin
            if (response_ready) begin
              words_left <= words_left - 1'b1;
              words_real <= words_real + 1'b1;
            end
          end else if (words_left == 0 && answer_sync && answer_tag == request_tag) begin
            request_valid <= 1'b0;
            reply_status <= answer_error ? STATUS_ABORTED : STATUS_OK;
            state <= TRAILER;
          end

        PAD:
          if (words_left == 0) state <= TRAILER;
          else if (response_ready) words_left <= words_left - 1'b1;

        TRAILER:
          if (response_ready) state <= IDLE;

        default: state <= IDLE;
      endcase
    end

endmodule
