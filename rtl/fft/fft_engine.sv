// Radix-2^4 FFT of one channel at one sample per two cycles, with the Hann window applied afterwards.
module fft_engine #(
  parameter int FFT_LOG2N = 12
) (
  input  logic                    clk_proc,
  input  logic                    rst_proc,

  // FRAMED SAMPLES
  input  logic                    fft_in_valid,
  input  logic                    fft_in_first,
  input  logic [7:0]              fft_in_tag,
  input  logic signed [15:0]      fft_in_re,        // raw TIE word
  input  logic signed [15:0]      fft_in_im,        // reference

  // BINS
  output logic                    bin_valid,
  output logic                    bin_first,
  output logic                    bin_last,
  output logic [7:0]              bin_tag,
  output logic [FFT_LOG2N-3:0]    bin_index,
  output logic signed [17:0]      x_re,
  output logic signed [17:0]      x_im,
  output logic signed [17:0]      j_re,
  output logic signed [17:0]      j_im,

  output logic                    frame_error       // pulse: marker out of place, frame dropped
);

  localparam int L = FFT_LOG2N;

  // ROTATION KINDS
  localparam int NONE = 0;
  localparam int MINUS_J = 1;
  localparam int W16 = 2;                 // two multipliers and a constant table
  localparam int GENERAL = 3;             // two multipliers and an octant table

  function automatic int rotation_after(input int rank);
    if (rank == L - 1)
      return NONE;
    case (rank % 4)
      0, 2: return MINUS_J;
      1: return W16;
      default: return GENERAL;
    endcase
  endfunction

  // RANGE OF THE TRANSFORM
  // The words enter as 11-bit TIE and reference shifted up by 6. Ranks 0 and 1 come before the first rotation
  // that rounds, and each halves exactly, so their words keep 5 and 4 zero LSBs, which they do not store.
  localparam int TIE_BITS = jta_pkg::TIE_BITS;
  localparam int INPUT_SHIFT = 17 - TIE_BITS;

  function automatic int zero_bits(input int rank);
    return rank < 2 ? INPUT_SHIFT - 1 - rank : 0;
  endfunction

  generate
    if (L < 4 || L > 14) begin : g_size_check
      $error("fft_engine: FFT_LOG2N must be 4 to 14");
    end
  endgenerate

  // INPUT FIFO
  // The FIFO holds the worst burst of a tone in range plus the excess of one frame at the shortest period that
  // the loop accepts (3.9375 samples): 5 words and N/64 words, rounded up to whole LUT RAM blocks.
  localparam int FIFO_DEPTH = ((1 << L) / 64 + 5 + 15) / 16 * 16;

  logic                        paced_valid, frame_taken, frame_cut;
  logic signed [TIE_BITS-1:0]  paced_re, paced_im;

  fft_input #(.LOG2N(L), .DEPTH(FIFO_DEPTH), .WIDTH(TIE_BITS)) u_input (
    .clk         (clk_proc),
    .rst         (rst_proc),
    .in_valid    (fft_in_valid),
    .in_first    (fft_in_first),
    .in_re       (fft_in_re),
    .in_im       (fft_in_im),
    .frame_taken (frame_taken),
    .frame_cut   (frame_cut),
    .frame_error (frame_error),
    .out_valid   (paced_valid),
    .out_re      (paced_re),
    .out_im      (paced_im)
  );

  // TAG QUEUE
  // Every frame written to the FIFO queues its tag, and a cut frame is marked so that its bins are suppressed.
  localparam int TAG_SLOTS = 8;

  logic [7:0]                   tags [TAG_SLOTS];
  logic [TAG_SLOTS-1:0]         dropped;
  logic [$clog2(TAG_SLOTS)-1:0] tag_write, tag_read;

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      tag_write <= '0;
      dropped <= '0;
      for (int slot = 0; slot < TAG_SLOTS; slot++)
        tags[slot] <= '0;
    end else begin
      if (frame_taken) begin
        tag_write <= tag_write + 1'b1;
        tags[tag_write] <= fft_in_tag;
        dropped[tag_write] <= 1'b0;
      end
      if (frame_cut)
        dropped[tag_write - 1'b1] <= 1'b1;
    end
  end

  // INPUT REGISTER
  logic               stage_valid [L+1];
  logic signed [17:0] stage_re [L+1];
  logic signed [17:0] stage_im [L+1];

  always_ff @(posedge clk_proc) begin
    if (rst_proc)
      stage_valid[0] <= 1'b0;
    else
      stage_valid[0] <= paced_valid;
    stage_re[0] <= 18'(paced_re) <<< INPUT_SHIFT;
    stage_im[0] <= 18'(paced_im) <<< INPUT_SHIFT;
  end

  // RANKS AND ROTATIONS
  logic [L-1:0] last_position;

  generate
    for (genvar rank = 0; rank < L; rank++) begin : g_rank
      localparam int ZEROS = zero_bits(rank);

      logic                     rank_valid;
      logic signed [17-ZEROS:0] rank_words_re, rank_words_im;
      logic signed [17:0]       rank_re, rank_im;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [L-1:0]             rank_position;      // unused ahead of a -j, which the next rank applies
      /* verilator lint_on UNUSEDSIGNAL */

      fft_rank #(
        .LOG2N  (L),
        .RANK   (rank),
        .WIDTH  (18 - ZEROS),
        .ROTATE (rank > 0 && rotation_after(rank - 1) == MINUS_J)
      ) u_rank (
        .clk          (clk_proc),
        .rst          (rst_proc),
        .in_valid     (stage_valid[rank]),
        .in_re        (stage_re[rank][17:ZEROS]),
        .in_im        (stage_im[rank][17:ZEROS]),
        .out_valid    (rank_valid),
        .out_re       (rank_words_re),
        .out_im       (rank_words_im),
        .out_position (rank_position)
      );

      assign rank_re = 18'(rank_words_re) <<< ZEROS;
      assign rank_im = 18'(rank_words_im) <<< ZEROS;

      if (rotation_after(rank) == MINUS_J) begin : g_minus_j
        // The next rank applies -j to its input.
        assign stage_valid[rank+1] = rank_valid;
        assign stage_re[rank+1] = rank_re;
        assign stage_im[rank+1] = rank_im;
      end else if (rotation_after(rank) == W16) begin : g_w16
        fft_rotate_w16 #(.LOG2N(L), .RANK(rank)) u_rotate (
          .clk         (clk_proc),
          .rst         (rst_proc),
          .in_valid    (rank_valid),
          .in_re       (rank_re),
          .in_im       (rank_im),
          .in_position (rank_position),
          .out_valid   (stage_valid[rank+1]),
          .out_re      (stage_re[rank+1]),
          .out_im      (stage_im[rank+1])
        );
      end else if (rotation_after(rank) == GENERAL) begin : g_general
        fft_twiddle #(.LOG2N(L), .RANK(rank)) u_rotate (
          .clk         (clk_proc),
          .rst         (rst_proc),
          .in_valid    (rank_valid),
          .in_re       (rank_re),
          .in_im       (rank_im),
          .in_position (rank_position),
          .out_valid   (stage_valid[rank+1]),
          .out_re      (stage_re[rank+1]),
          .out_im      (stage_im[rank+1])
        );
      end else begin : g_none
        assign stage_valid[rank+1] = rank_valid;
        assign stage_re[rank+1] = rank_re;
        assign stage_im[rank+1] = rank_im;
        assign last_position = rank_position;
      end
    end
  endgenerate

  // REORDER AND SEPARATION
  logic bins_valid, bins_first, bins_last;

  fft_reorder #(.LOG2N(L)) u_reorder (
    .clk         (clk_proc),
    .rst         (rst_proc),
    .in_valid    (stage_valid[L]),
    .in_re       (stage_re[L]),
    .in_im       (stage_im[L]),
    .in_position (last_position),
    .bin_valid   (bins_valid),
    .bin_first   (bins_first),
    .bin_last    (bins_last),
    .bin_index   (bin_index),
    .x_re        (x_re),
    .x_im        (x_im),
    .j_re        (j_re),
    .j_im        (j_im)
  );

  // The oldest frame in flight owns the head of the tag queue until its last bin has left.
  assign bin_tag = tags[tag_read];
  assign bin_valid = bins_valid && !dropped[tag_read];
  assign bin_first = bins_first && !dropped[tag_read];
  assign bin_last = bins_last && !dropped[tag_read];

  always_ff @(posedge clk_proc) begin
    if (rst_proc)
      tag_read <= '0;
    else if (bins_valid && bins_last)
      tag_read <= tag_read + 1'b1;
  end

endmodule
