// Double-buffered sums of X*conj(J) and |X|^2 per bin for one channel.
module cross_accumulator #(
  parameter int FFT_LOG2N = 12
) (
  input  logic                     clk_proc,
  input  logic                     rst_proc,

  input  logic [15:0]              avg_frames,       // 0 acts as 1

  input  logic                     bin_valid,
  input  logic                     bin_first,
  input  logic                     bin_last,
  input  logic [7:0]               bin_tag,
  input  logic [FFT_LOG2N-3:0]     bin_index,        // bin N/4 arrives as 0
  input  logic signed [17:0]       x_re,
  input  logic signed [17:0]       x_im,
  input  logic signed [17:0]       j_re,
  input  logic signed [17:0]       j_im,

  input  logic                     keep_valid,
  input  logic [7:0]               keep_tag,
  input  logic                     keep,
  input  logic                     acc_restart,

  input  logic                     spectrum_hold,    // same level to both channels of the lane
  output logic                     spectrum_hold_ack,

  input  logic                     xfer_rd_en,
  input  logic [FFT_LOG2N-3:0]     xfer_rd_bin,
  output logic                     xfer_rd_valid,
  output logic signed [35:0]       xfer_rd_cross_re,
  output logic signed [35:0]       xfer_rd_cross_im,
  output logic signed [35:0]       xfer_rd_power,
  output logic [15:0]              xfer_rd_seq,

  input  logic                     host_rd_en,
  input  logic [FFT_LOG2N-3:0]     host_rd_bin,
  output logic                     host_rd_valid,
  output logic signed [35:0]       host_rd_cross_re,
  output logic signed [35:0]       host_rd_cross_im,
  output logic signed [35:0]       host_rd_power,
  output logic [15:0]              host_rd_seq,

  output logic                     result_valid,
  output logic [15:0]              result_seq,
  output logic [15:0]              result_frames,
  output logic [4:0]               result_shift,
  output logic [15:0]              open_frames,
  output logic [15:0]              dropped_frames,
  output logic                     queue_overflow
);

  localparam int BIN_BITS = FFT_LOG2N - 2;
  localparam int QUEUE_DEPTH = 4;
  localparam int WORD_WIDTH = 108;

  function automatic logic [4:0] bit_length(input logic [15:0] value);
    bit_length = 0;
    for (int i = 0; i < 16; i++)
      if (value[i])
        bit_length = 5'(i + 1);
  endfunction

  // DECISION REGISTER
  // Decisions, restarts and the average length are planned in the cycle after they arrive. Bins are
  // registered as well, so a keep decision must come at least one cycle before the first bin of its frame.

  logic        decision_kept;
  logic [7:0]  decision_tag;
  logic        decision_restart;
  logic        length_one;                               // avg_frames is 0 or 1
  logic        length_two;
  logic [15:0] length_all;
  logic [4:0]  length_shift;

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      decision_kept <= 0;
      decision_restart <= 0;
    end else begin
      decision_kept <= keep_valid && keep;
      decision_restart <= acc_restart;
    end
    decision_tag <= keep_tag;
    length_one <= avg_frames[15:1] == '0;
    length_two <= avg_frames == 16'd2;
    length_all <= avg_frames;
    length_shift <= bit_length((avg_frames == 0) ? 16'd1 : avg_frames);
  end

  // DECISION QUEUE

  logic [7:0]             queue_tag [QUEUE_DEPTH];
  logic [4:0]             queue_shift [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_first;
  logic [QUEUE_DEPTH-1:0] queue_last;
  logic [QUEUE_DEPTH-1:0] queue_held;                    // occupied entries, from entry 0 up
  logic                   push;
  logic                   pop;
  logic                   push_first;
  logic                   push_last;
  logic [4:0]             push_shift;
  logic [QUEUE_DEPTH-1:0] push_here;

  // The new entry goes to the first free entry, or to the last occupied one when the head leaves in the same
  // cycle. A push is refused when the queue is full.
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (pop)
        push_here[i] = queue_held[i] && (i == QUEUE_DEPTH - 1 || !queue_held[(i + 1) % QUEUE_DEPTH]);
      else
        push_here[i] = !queue_held[i] && (i == 0 || queue_held[(i + QUEUE_DEPTH - 1) % QUEUE_DEPTH]);
    end
  end

  always_ff @(posedge clk_proc) begin
    if (pop) begin
      for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
        queue_tag[i] <= queue_tag[i + 1];
        queue_shift[i] <= queue_shift[i + 1];
        queue_first[i] <= queue_first[i + 1];
        queue_last[i] <= queue_last[i + 1];
      end
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (push && push_here[i]) begin
        queue_tag[i] <= decision_tag;
        queue_shift[i] <= push_shift;
        queue_first[i] <= push_first;
        queue_last[i] <= push_last;
      end
    end
  end

  always_ff @(posedge clk_proc) begin
    if (rst_proc)
      queue_held <= '0;
    else if (push && !pop)
      queue_held <= {queue_held[QUEUE_DEPTH-2:0], 1'b1};
    else if (pop && !push)
      queue_held <= {1'b0, queue_held[QUEUE_DEPTH-1:1]};
  end

  // PLANNER
  // Every decision about an average is taken here, because both channels of the lane plan in the
  // same cycle while their bins arrive apart. The test for the last frame is kept in a register
  // beside the countdown, so a restart only selects between two flags.

  logic        open;                                     // an average has frames planned
  logic [15:0] remaining;                                // kept frames the open average still needs, plus one
  logic        remaining_one;
  logic [4:0]  planner_shift;
  logic        result_planned;
  logic        drop_hold;
  logic        drop_full;

  assign push_first = decision_restart || !open;
  assign push_last = push_first ? length_one : remaining_one;
  assign push_shift = push_first ? length_shift : planner_shift;

  assign drop_hold = decision_kept && spectrum_hold && result_planned && push_last;
  assign drop_full = decision_kept && !drop_hold && queue_held[QUEUE_DEPTH-1];
  assign push = decision_kept && !drop_hold && !drop_full;

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      open <= 0;
      result_planned <= 0;
    end else if (push) begin
      open <= !push_last;
      if (push_last)
        result_planned <= 1;
    end else if (decision_restart) begin
      open <= 0;
    end
    if (push) begin
      remaining <= push_first ? length_all : remaining - 16'd1;
      remaining_one <= push_first ? length_two : remaining == 16'd3;
      planner_shift <= push_shift;
    end
  end

  // BIN REGISTER
  // The frame control works on registered bin flags and tag, so the route from the FFT engine ends in a
  // flip-flop. The products take the bin data one cycle earlier, which keeps the write in cycle t+5.

  logic       in_valid;
  logic       in_first;
  logic       in_last;
  logic [7:0] in_tag;

  always_ff @(posedge clk_proc) begin
    if (rst_proc)
      in_valid <= 0;
    else
      in_valid <= bin_valid;
    in_first <= bin_first;
    in_last <= bin_last;
    in_tag <= bin_tag;
  end

  // FRAME CONTROL

  logic       frame_active;
  logic       frame_first;
  logic       frame_last;
  logic [4:0] frame_shift;
  logic       start;
  logic       head_match;
  logic       head_stale;
  logic [7:0] tag_distance;
  logic       bin_active;
  logic       bin_swap;
  logic       current_first;
  logic       current_last;
  logic [4:0] current_shift;
  logic [15:0] closing_frames;
  logic [4:0]  closing_shift;

  assign start = in_valid && in_first;
  assign tag_distance = in_tag - queue_tag[0];
  assign head_match = queue_held[0] && tag_distance == 0;
  assign head_stale = queue_held[0] && tag_distance != 0 && !tag_distance[7];
  assign pop = start && (head_match || head_stale);

  assign current_first = start ? queue_first[0] : frame_first;
  assign current_last = start ? queue_last[0] : frame_last;
  assign current_shift = start ? queue_shift[0] : frame_shift;
  assign bin_active = in_valid && (start ? head_match : frame_active);
  assign bin_swap = bin_active && in_last && current_last;

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      frame_active <= 0;
    end else begin
      if (start)
        frame_active <= head_match;
      if (in_valid && in_last)
        frame_active <= 0;
    end
    if (start && head_match) begin
      frame_first <= queue_first[0];
      frame_last <= queue_last[0];
      frame_shift <= queue_shift[0];
    end
    if (bin_swap) begin
      closing_frames <= open_frames;
      closing_shift <= current_shift;
    end
  end

  // PRODUCT PIPELINE

  logic [3:0]          stage_valid;
  logic [2:0]          stage_first;
  logic [3:0]          stage_swap;
  logic [BIN_BITS-1:0] stage_address [5];
  logic [4:0]          stage_shift;
  logic [3:0]          s3_shift;                         // s - 1

  logic signed [17:0]  s1_x_re, s1_x_im, s1_j_re, s1_j_im;
  logic signed [35:0]  s2_rr, s2_ii, s2_ir, s2_ri;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0]  s2_xr, s2_xi;                     // squares, bit 35 always clear
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [36:0]  s3_cross_re, s3_cross_im;
  logic [35:0]         s3_power;
  logic signed [36:0]  s4_cross_re, s4_cross_im;         // shifted by s - 1, round bit at 0
  logic [35:0]         s4_power;
  logic signed [35:0]  s5_cross_re, s5_cross_im, s5_power;
  logic [2:0]          s5_round;

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      stage_valid <= 0;
    end else begin
      stage_valid <= {stage_valid[2:0], bin_active};
    end
    stage_first <= {stage_first[1:0], current_first};
    stage_swap <= {stage_swap[2:0], bin_swap};
    stage_address[0] <= bin_index;
    for (int i = 1; i < 5; i++)
      stage_address[i] <= stage_address[i - 1];
    stage_shift <= current_shift;
    s3_shift <= 4'(stage_shift - 5'd1);

    s1_x_re <= x_re;
    s1_x_im <= x_im;
    s1_j_re <= j_re;
    s1_j_im <= j_im;

    s2_rr <= s1_x_re * s1_j_re;
    s2_ii <= s1_x_im * s1_j_im;
    s2_ir <= s1_x_im * s1_j_re;
    s2_ri <= s1_x_re * s1_j_im;
    s2_xr <= s1_x_re * s1_x_re;
    s2_xi <= s1_x_im * s1_x_im;

    s3_cross_re <= 37'(s2_rr) + 37'(s2_ii);
    s3_cross_im <= 37'(s2_ir) - 37'(s2_ri);
    // a square is at most 2^34, so the power is an unsigned 36-bit sum
    s3_power <= 36'(s2_xr[34:0]) + 36'(s2_xi[34:0]);

    // s is 1 .. 16, so the shifters take s - 1 on four bits and the rounding bit drops out at bit 0
    s4_cross_re <= s3_cross_re >>> s3_shift;
    s4_cross_im <= s3_cross_im >>> s3_shift;
    s4_power <= s3_power >> s3_shift;

    s5_cross_re <= s4_cross_re[36:1];
    s5_cross_im <= s4_cross_im[36:1];
    s5_power <= {1'b0, s4_power[35:1]};
    s5_round <= {s4_power[0], s4_cross_im[0], s4_cross_re[0]};
  end

  // BUFFERS
  // The write buffer uses port A to write and port B for the read half of the update.
  // The result buffer serves the transfer reads on port A and the host reads on port B.

  logic                  write_buffer;
  logic                  old_select;
  logic [WORD_WIDTH-1:0] a_rdata [2];
  logic [WORD_WIDTH-1:0] b_rdata [2];
  logic [WORD_WIDTH-1:0] old_word;
  logic [WORD_WIDTH-1:0] new_word;

  // The rounding bit enters as the carry in of the field's add, below a constant 1.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [35:0] field_sum(input logic [35:0] old, input logic [35:0] term, input logic round);
    logic [36:0] sum;
    sum = {old, 1'b1} + {term, round};
    return sum[36:1];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  assign new_word = {field_sum(old_word[107:72], s5_power, s5_round[2]),
                     field_sum(old_word[71:36], s5_cross_im, s5_round[1]),
                     field_sum(old_word[35:0], s5_cross_re, s5_round[0])};

  for (genvar buffer = 0; buffer < 2; buffer++) begin : gen_buffer
    logic writing;

    assign writing = write_buffer == 1'(buffer);

    accumulator_ram #(
      .ADDRESS_BITS(BIN_BITS),
      .WIDTH(WORD_WIDTH)
    ) ram (
      .clk(clk_proc),
      .a_address(writing ? stage_address[4] : xfer_rd_bin),
      .a_write(writing && stage_valid[3]),
      .a_wdata(new_word),
      .a_rdata(a_rdata[buffer]),
      .b_address(writing ? stage_address[2] : host_rd_bin),
      .b_rdata(b_rdata[buffer])
    );
  end

  // A first frame ignores the old word, which the register clears with its synchronous reset.
  always_ff @(posedge clk_proc) begin
    old_select <= write_buffer;
    if (stage_first[2])
      old_word <= '0;
    else
      old_word <= old_select ? b_rdata[1] : b_rdata[0];
  end

  // SWAP

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      write_buffer <= 0;
      result_valid <= 0;
      result_seq <= 0;
      result_frames <= 0;
      result_shift <= 0;
      open_frames <= 0;
    end else begin
      if (start && head_match)
        open_frames <= queue_first[0] ? 16'd1 : open_frames + 16'd1;
      else if (stage_valid[3] && stage_swap[3])
        open_frames <= 0;
      if (stage_valid[3] && stage_swap[3]) begin
        write_buffer <= !write_buffer;
        result_valid <= 1;
        result_seq <= result_seq + 16'd1;
        result_frames <= closing_frames;
        result_shift <= closing_shift;
      end
    end
  end

  // HOLD AND COUNTERS

  logic last_in_flight;
  logic dropped_both, dropped_one;

  assign dropped_both = (drop_hold || drop_full) && start && head_stale;
  assign dropped_one = (drop_hold || drop_full) != (start && head_stale);

  always_comb begin
    last_in_flight = (frame_active && frame_last) || |(stage_valid & stage_swap) || |(queue_held & queue_last);
  end

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      spectrum_hold_ack <= 0;
      dropped_frames <= 0;
      queue_overflow <= 0;
    end else begin
      spectrum_hold_ack <= spectrum_hold && result_valid && !last_in_flight;
      dropped_frames <= dropped_frames + {14'd0, dropped_both, dropped_one};
      if (drop_full)
        queue_overflow <= 1;
    end
  end

  // READ PORTS

  logic        xfer_pending, host_pending;
  logic        xfer_buffer, host_buffer;
  logic [15:0] xfer_seq, host_seq;

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      xfer_pending <= 0;
      host_pending <= 0;
      xfer_rd_valid <= 0;
      host_rd_valid <= 0;
    end else begin
      xfer_pending <= xfer_rd_en;
      host_pending <= host_rd_en;
      xfer_rd_valid <= xfer_pending;
      host_rd_valid <= host_pending;
    end
    xfer_buffer <= !write_buffer;
    host_buffer <= !write_buffer;
    xfer_seq <= result_seq;
    host_seq <= result_seq;
    {xfer_rd_power, xfer_rd_cross_im, xfer_rd_cross_re} <= xfer_buffer ? a_rdata[1] : a_rdata[0];
    {host_rd_power, host_rd_cross_im, host_rd_cross_re} <= host_buffer ? b_rdata[1] : b_rdata[0];
    xfer_rd_seq <= xfer_seq;
    host_rd_seq <= host_seq;
  end

endmodule
