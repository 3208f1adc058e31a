// Constant rotation by a power of W16 on one multiplier and one shift-add product, one part per cycle.
module fft_rotate_w16 #(
  parameter int LOG2N = 12,
  parameter int RANK = 9
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               in_valid,        // word held for two cycles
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

  // PRODUCT PLAN
  // Each part of the result is P x + Q y with (P, Q) from the constants of W16^s (8192, 7568, 5793, 3135 and
  // 0) and x, y the two input parts. The multiplier takes the product by 8192 or 7568, or the real one when
  // both constants are 5793, and the shift-add takes the other, by 0, 3135 or 5793. Products and sums are
  // exact and jamming commutes with negation, so the numbers match the plain rotation bit for bit.
  typedef struct packed {
    logic               multiply_im;    // multiplier operand is the imaginary part
    logic signed [14:0] factor;
    logic               shift_5793;     // shift-add constant 5793, else 3135
    logic               shift_zero;
    logic               shift_negate;
  } plan_t;

  function automatic plan_t plan(input logic [3:0] power, input logic imaginary);
    logic signed [14:0] p, q, for_re, for_im, other;
    plan_t result;
    case (power[1:0])
      2'd0: {p, q} = {15'sd8192, 15'sd0};
      2'd1: {p, q} = {15'sd7568, 15'sd3135};
      2'd2: {p, q} = {15'sd5793, 15'sd5793};
      default: {p, q} = {15'sd3135, 15'sd7568};
    endcase
    case ({power[3:2], imaginary})
      3'b000: {for_re, for_im} = {p, q};
      3'b001: {for_re, for_im} = {-q, p};
      3'b010: {for_re, for_im} = {-q, p};
      3'b011: {for_re, for_im} = {-p, -q};
      3'b100: {for_re, for_im} = {-p, -q};
      default: {for_re, for_im} = {q, -p};
    endcase
    result.multiply_im = !(power[1:0] == 2'd2 || for_re == 15'sd8192 || for_re == -15'sd8192
                           || for_re == 15'sd7568 || for_re == -15'sd7568);
    result.factor = result.multiply_im ? for_im : for_re;
    other = result.multiply_im ? for_re : for_im;
    result.shift_zero = other == 15'sd0;
    result.shift_5793 = other == 15'sd5793 || other == -15'sd5793;
    result.shift_negate = other < 0;
    return result;
  endfunction

  // STAGE 1: OPERANDS
  // The first cycle of a word forms the real part and the second the imaginary part.
  plan_t              part;
  logic signed [17:0] multiply_1, shift_1;
  logic signed [14:0] factor_1;
  logic               shift_5793_1, shift_zero_1, shift_negate_1;

  assign part = plan(exponent, !in_valid);

  always_ff @(posedge clk) begin
    multiply_1 <= part.multiply_im ? in_im : in_re;
    shift_1 <= part.multiply_im ? in_re : in_im;
    factor_1 <= part.factor;
    shift_5793_1 <= part.shift_5793;
    shift_zero_1 <= part.shift_zero;
    shift_negate_1 <= part.shift_negate;
  end

  // STAGE 2: PRODUCT AND SHIFTED TERMS
  // 3135 = 2^11 + 2^10 + 2^6 - 1 and 5793 = 2^12 + 2^11 - 2^9 + 2^7 + 2^5 + 1.
  logic signed [31:0] product_2, wide_1;
  logic signed [31:0] low_3135_2, high_3135_2, high_5793_2, middle_5793_2, low_5793_2;
  logic               shift_5793_2, shift_zero_2, shift_negate_2;

  assign wide_1 = 32'(shift_1);

  always_ff @(posedge clk) begin
    product_2 <= 32'(multiply_1 * factor_1);
    high_3135_2 <= (wide_1 <<< 11) + (wide_1 <<< 10);
    low_3135_2 <= (wide_1 <<< 6) - wide_1;
    high_5793_2 <= (wide_1 <<< 12) + (wide_1 <<< 11);
    middle_5793_2 <= (wide_1 <<< 7) - (wide_1 <<< 9);
    low_5793_2 <= (wide_1 <<< 5) + wide_1;
    shift_5793_2 <= shift_5793_1;
    shift_zero_2 <= shift_zero_1;
    shift_negate_2 <= shift_negate_1;
  end

  // STAGE 3: SHIFT-ADD PRODUCT
  logic signed [31:0] product_3, shifted_3, partial_5793_3, low_5793_3;
  logic               shift_5793_3, shift_zero_3, shift_negate_3;

  always_ff @(posedge clk) begin
    product_3 <= product_2;
    shifted_3 <= high_3135_2 + low_3135_2;
    partial_5793_3 <= high_5793_2 + middle_5793_2;
    low_5793_3 <= low_5793_2;
    shift_5793_3 <= shift_5793_2;
    shift_zero_3 <= shift_zero_2;
    shift_negate_3 <= shift_negate_2;
  end

  // STAGE 4: SELECTED TERM
  // A negative term is inverted here and its carry added in the sum, which keeps the inversion in the select
  // LUT.
  logic signed [31:0] product_4, term_4, magnitude_3;
  logic               carry_4;

  assign magnitude_3 = shift_zero_3 ? '0 : shift_5793_3 ? partial_5793_3 + low_5793_3 : shifted_3;

  always_ff @(posedge clk) begin
    product_4 <= product_3;
    term_4 <= magnitude_3 ^ {32{shift_negate_3}};
    carry_4 <= shift_negate_3;
  end

  // STAGE 5: SUM AND JAMMED SHIFT
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [31:0] sum;                    // top bit repeats the sign
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] rounded;

  assign sum = product_4 + term_4 + 32'(carry_4);
  assign rounded = {sum[30:14], sum[13] | (sum[12:0] != 0)};

  // VALID
  // The real part leaves the sum four cycles after the slot and the imaginary part one cycle later.
  logic [4:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      out_valid <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[3:0], in_valid};
      out_valid <= valid_pipe[4];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_pipe[3])
      out_re <= rounded;
    if (valid_pipe[4])
      out_im <= rounded;
  end

endmodule
