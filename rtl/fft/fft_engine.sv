// Radix-2^4 FFT of one channel with the Hann window, TIE and reference packed as one complex stream.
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

  output logic                    frame_error       // pulse, first marker out of place
);

  localparam int L = FFT_LOG2N;

  // ROTATION KINDS
  localparam int NONE = 0;
  localparam int MINUS_J = 1;
  localparam int W16 = 2;
  localparam int GENERAL = 3;
  localparam int W16_MULTIPLIER = 4;

  function automatic int rotation_after(input int rank);
    if (rank == L - 1)
      return NONE;
    case (rank % 4)
      0, 2: return MINUS_J;
      1: return rank == 1 ? W16_MULTIPLIER : W16;
      default: return GENERAL;
    endcase
  endfunction

  generate
    if (L < 4 || L > 14) begin : g_size_check
      $error("fft_engine: FFT_LOG2N must be 4 to 14");
    end
  endgenerate

  // SAMPLE COUNT AND TAGS
  logic [L-1:0] count;
  logic [7:0]   tags [4];
  logic [1:0]   tag_write, tag_read;
  logic         frame_start;

  assign frame_start = fft_in_valid && count == 0;

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      count <= '0;
      tag_write <= '0;
      frame_error <= 1'b0;
      for (int slot = 0; slot < 4; slot++)
        tags[slot] <= '0;
    end else begin
      count <= count + L'(fft_in_valid);
      if (frame_start) begin
        tag_write <= tag_write + 1'b1;
        tags[tag_write] <= fft_in_tag;
      end
      frame_error <= fft_in_valid && fft_in_first != (count == 0);
    end
  end

  // INPUT REGISTER
  // The samples enter the transform doubled, which with one halving per rank scales Z by 2 / N.
  logic               stage_valid [L+1];
  logic signed [17:0] stage_re [L+1];
  logic signed [17:0] stage_im [L+1];

  always_ff @(posedge clk_proc) begin
    if (rst_proc)
      stage_valid[0] <= 1'b0;
    else
      stage_valid[0] <= fft_in_valid;
    stage_re[0] <= 18'(fft_in_re) <<< 1;
    stage_im[0] <= 18'(fft_in_im) <<< 1;
  end

  // RANKS AND ROTATIONS
  logic [L-1:0] last_position;

  generate
    for (genvar rank = 0; rank < L; rank++) begin : g_rank
      logic               rank_valid;
      logic signed [17:0] rank_re, rank_im;
      logic [L-1:0]       rank_position;

      fft_rank #(.LOG2N(L), .RANK(rank)) u_rank (
        .clk          (clk_proc),
        .rst          (rst_proc),
        .in_valid     (stage_valid[rank]),
        .in_re        (stage_re[rank]),
        .in_im        (stage_im[rank]),
        .out_valid    (rank_valid),
        .out_re       (rank_re),
        .out_im       (rank_im),
        .out_position (rank_position)
      );

      if (rotation_after(rank) == MINUS_J) begin : g_minus_j
        fft_rotate_j #(.LOG2N(L), .RANK(rank)) u_rotate (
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
      end else if (rotation_after(rank) == W16_MULTIPLIER) begin : g_w16_multiplier
        fft_twiddle #(.LOG2N(L), .RANK(rank), .W16(1'b1)) u_rotate (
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
  fft_reorder #(.LOG2N(L)) u_reorder (
    .clk         (clk_proc),
    .rst         (rst_proc),
    .in_valid    (stage_valid[L]),
    .in_re       (stage_re[L]),
    .in_im       (stage_im[L]),
    .in_position (last_position),
    .bin_valid   (bin_valid),
    .bin_first   (bin_first),
    .bin_last    (bin_last),
    .bin_index   (bin_index),
    .x_re        (x_re),
    .x_im        (x_im),
    .j_re        (j_re),
    .j_im        (j_im)
  );

  // The oldest frame in flight owns the head of the tag queue until its last bin has left.
  assign bin_tag = tags[tag_read];

  always_ff @(posedge clk_proc) begin
    if (rst_proc)
      tag_read <= '0;
    else if (bin_valid && bin_last)
      tag_read <= tag_read + 1'b1;
  end

endmodule
