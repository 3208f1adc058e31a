// Constant rotation by a power of W16 in shift-add logic, between the two radix-2^2 halves of a group.
module fft_rotate_w16 #(
  parameter int LOG2N = 12,
  parameter int RANK = 1
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               in_valid,
  input  logic signed [17:0] in_re,
  input  logic signed [17:0] in_im,
  input  logic [LOG2N-1:0]   in_position,

  output logic               out_valid,
  output logic signed [17:0] out_re,
  output logic signed [17:0] out_im
);

  localparam int LOW = LOG2N - 1 - RANK;
  localparam int GROUP = LOG2N - RANK + 1 >= 4 ? 4 : LOG2N - RANK + 1;

  // EXPONENT
  logic [1:0] k1a;
  logic [3:0] exponent;

  assign k1a = {in_position[LOW], in_position[LOW+1]};

  generate
    if (GROUP == 4) begin : g_radix16
      logic [1:0] n1b;

      assign n1b = {in_position[LOW-1], in_position[LOW-2]};
      assign exponent = (n1b[0] ? {2'b00, k1a} : 4'd0) + (n1b[1] ? {1'b0, k1a, 1'b0} : 4'd0);
    end else begin : g_radix8
      // W8^m is taken as W16^2m.
      assign exponent = in_position[LOW-1] ? {1'b0, k1a, 1'b0} : 4'd0;
    end
  endgenerate

  // STAGE 1: OPERANDS
  // W16^3 is -j swap(swap(x) W16^1), so residue 3 swaps the input and negates v at the end.
  logic               swap, diagonal;
  logic signed [17:0] a_1, b_1;
  logic signed [18:0] sum_1, difference_1;
  logic [1:0]         residue_1, residue_2, residue_3, residue_4;
  logic [1:0]         quadrant_1, quadrant_2, quadrant_3, quadrant_4, quadrant_5;
  logic               negate_5;

  assign swap = exponent[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    a_1 <= swap ? in_im : in_re;
    b_1 <= swap ? in_re : in_im;
    sum_1 <= 19'(in_re) + 19'(in_im);
    difference_1 <= 19'(in_im) - 19'(in_re);
    residue_1 <= exponent[1:0];
    quadrant_1 <= exponent[3:2];
  end

  // STAGE 2: PARTIAL SUMS
  // cos pi/8 = 7568, sin pi/8 = 3135 and cos pi/4 = 5793, all over 2^13.
  logic signed [31:0] a_wide, b_wide, cos_a_high, cos_a_low, cos_b_high, cos_b_low;
  logic signed [31:0] sin_a_high, sin_a_low, sin_b_high, sin_b_low;
  logic signed [31:0] sum_wide, difference_wide, diagonal_sum_high, diagonal_sum_middle, diagonal_sum_low;
  logic signed [31:0] diagonal_difference_high, diagonal_difference_middle, diagonal_difference_low;
  logic signed [30:0] a_pass, b_pass;

  assign a_wide = 32'(a_1);
  assign b_wide = 32'(b_1);
  assign sum_wide = 32'(sum_1);
  assign difference_wide = 32'(difference_1);

  always_ff @(posedge clk) begin
    cos_a_high <= (a_wide <<< 13) - (a_wide <<< 9);
    cos_a_low <= (a_wide <<< 4) - (a_wide <<< 7);
    cos_b_high <= (b_wide <<< 13) - (b_wide <<< 9);
    cos_b_low <= (b_wide <<< 4) - (b_wide <<< 7);
    sin_a_high <= (a_wide <<< 11) + (a_wide <<< 10);
    sin_a_low <= (a_wide <<< 6) - a_wide;
    sin_b_high <= (b_wide <<< 11) + (b_wide <<< 10);
    sin_b_low <= (b_wide <<< 6) - b_wide;
    diagonal_sum_high <= (sum_wide <<< 12) + (sum_wide <<< 11);
    diagonal_sum_middle <= (sum_wide <<< 7) - (sum_wide <<< 9);
    diagonal_sum_low <= (sum_wide <<< 5) + sum_wide;
    diagonal_difference_high <= (difference_wide <<< 12) + (difference_wide <<< 11);
    diagonal_difference_middle <= (difference_wide <<< 7) - (difference_wide <<< 9);
    diagonal_difference_low <= (difference_wide <<< 5) + difference_wide;
    a_pass <= 31'(a_wide <<< 13);
    b_pass <= 31'(b_wide <<< 13);
    residue_2 <= residue_1;
    quadrant_2 <= quadrant_1;
  end

  // STAGE 3: PRODUCTS
  logic signed [31:0] cos_a, cos_b, sin_a, sin_b, diagonal_sum_partial, diagonal_difference_partial;
  logic signed [31:0] diagonal_sum_low_3, diagonal_difference_low_3;
  logic signed [30:0] a_pass_3, b_pass_3;

  always_ff @(posedge clk) begin
    cos_a <= cos_a_high + cos_a_low;
    cos_b <= cos_b_high + cos_b_low;
    sin_a <= sin_a_high + sin_a_low;
    sin_b <= sin_b_high + sin_b_low;
    diagonal_sum_partial <= diagonal_sum_high + diagonal_sum_middle;
    diagonal_difference_partial <= diagonal_difference_high + diagonal_difference_middle;
    diagonal_sum_low_3 <= diagonal_sum_low;
    diagonal_difference_low_3 <= diagonal_difference_low;
    a_pass_3 <= a_pass;
    b_pass_3 <= b_pass;
    residue_3 <= residue_2;
    quadrant_3 <= quadrant_2;
  end

  // STAGE 4: ROTATED PAIR, 13 FRACTIONAL BITS
  logic signed [30:0] u_4, v_4;

  assign diagonal = residue_3 == 2'd2;

  always_ff @(posedge clk) begin
    if (residue_3 == 2'd0) begin
      u_4 <= a_pass_3;
      v_4 <= b_pass_3;
    end else if (diagonal) begin
      u_4 <= 31'(diagonal_sum_partial + diagonal_sum_low_3);
      v_4 <= 31'(diagonal_difference_partial + diagonal_difference_low_3);
    end else begin
      u_4 <= 31'(cos_a + sin_b);
      v_4 <= 31'(cos_b - sin_a);
    end
    residue_4 <= residue_3;
    quadrant_4 <= quadrant_3;
  end

  // STAGE 5: JAMMED SHIFT
  // The dropped fraction is ORed into the LSB, which rounds without bias and needs no adder.
  logic signed [17:0] u_5, v_5;

  always_ff @(posedge clk) begin
    u_5 <= {u_4[30:14], u_4[13] | (u_4[12:0] != 0)};
    v_5 <= {v_4[30:14], v_4[13] | (v_4[12:0] != 0)};
    negate_5 <= residue_4 == 2'd3;
    quadrant_5 <= quadrant_4;
  end

  // STAGE 6: QUADRANT
  logic signed [17:0] v_signed;

  assign v_signed = negate_5 ? -v_5 : v_5;

  always_ff @(posedge clk) begin
    case (quadrant_5)
      2'd0: begin
        out_re <= u_5;
        out_im <= v_signed;
      end
      2'd1: begin
        out_re <= v_signed;
        out_im <= -u_5;
      end
      default: begin
        out_re <= -u_5;
        out_im <= -v_signed;
      end
    endcase
  end

  // VALID
  logic [5:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (rst)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[4:0], in_valid};
  end

  assign out_valid = valid_pipe[5];

endmodule
