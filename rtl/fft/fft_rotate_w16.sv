// Constant rotation by a power of W16 on two multipliers, one part of the result per cycle.
module fft_rotate_w16 #(
  parameter int LOG2N = 12,
  parameter int RANK = 5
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

  // COEFFICIENTS
  // W16^s for s = 0 .. 3 is (P - jQ) / 8192 with (P, Q) = (8192, 0), (7568, 3135), (5793, 5793) and
  // (3135, 7568), the constants of the shift-add rotator, and (-j)^q follows as a swap and sign of the pair.
  // The first cycle of a word takes the coefficients of the real part and the second those of the imaginary
  // part. Products and sums are exact, and jamming commutes with negation, so the result matches the shift-add
  // rotator bit for bit.
  function automatic logic [29:0] coefficients(input logic [3:0] power, input logic imaginary);
    logic signed [14:0] p, q, for_re, for_im;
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
    return {for_re, for_im};
  endfunction

  // STAGE 1: OPERANDS
  logic               valid_1, second_1;
  logic signed [17:0] re_1, im_1;
  logic signed [14:0] factor_re_1, factor_im_1;

  always_ff @(posedge clk) begin
    re_1 <= in_re;
    im_1 <= in_im;
    {factor_re_1, factor_im_1} <= coefficients(exponent, !in_valid);
  end

  // STAGE 2: PRODUCTS
  logic               valid_2, second_2;
  logic signed [32:0] product_re_2, product_im_2;

  always_ff @(posedge clk) begin
    product_re_2 <= re_1 * factor_re_1;
    product_im_2 <= im_1 * factor_im_1;
  end

  // STAGE 3: SUM AND JAMMED SHIFT
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] sum;                    // top bits repeat the sign
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] rounded;

  assign sum = product_re_2 + product_im_2;
  assign rounded = {sum[30:14], sum[13] | (sum[12:0] != 0)};

  always_ff @(posedge clk) begin
    if (valid_2)
      out_re <= rounded;
    if (second_2)
      out_im <= rounded;
  end

  // VALID
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      second_1 <= 1'b0;
      valid_2 <= 1'b0;
      second_2 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      second_1 <= valid_1;
      valid_2 <= valid_1;
      second_2 <= second_1;
      out_valid <= second_2;
    end
  end

endmodule
