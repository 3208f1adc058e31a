// Twiddle rotator from an octant table on two multipliers, one part of the result per cycle.
module fft_twiddle #(
  parameter int LOG2N = 12,
  parameter int RANK = 3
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

  localparam int SIZE_BITS = LOG2N - RANK + 3;    // twiddles of W_M, M = 2^SIZE_BITS
  localparam int OCTANT_BITS = SIZE_BITS - 3;
  localparam int OCTANT = 1 << OCTANT_BITS;
  localparam logic signed [17:0] DIAGONAL = 18'sd46341;

  // OCTANT TABLE
  function automatic logic [35:0] octant_entry(input int index);
    real angle;
    logic [17:0] cos_value, sin_value;
    angle = 2.0 * 3.141592653589793 * index / (8.0 * OCTANT);
    cos_value = 18'($rtoi(65536.0 * $cos(angle) + 0.5));
    sin_value = 18'($rtoi(65536.0 * $sin(angle) + 0.5));
    return {cos_value, sin_value};
  endfunction

  logic [35:0] entry_2;
  logic [OCTANT_BITS-1:0] address;

  generate
    if (OCTANT >= 256) begin : g_block
      (* ram_style = "block" *) logic [35:0] rom [OCTANT];

      for (genvar index = 0; index < OCTANT; index++) begin : g_entry
        localparam logic [35:0] ENTRY = octant_entry(index);
        initial rom[index] = ENTRY;
      end

      always_ff @(posedge clk)
        entry_2 <= rom[address];
    end else begin : g_logic
      (* ram_style = "logic" *) logic [35:0] rom [OCTANT];

      for (genvar index = 0; index < OCTANT; index++) begin : g_entry
        localparam logic [35:0] ENTRY = octant_entry(index);
        initial rom[index] = ENTRY;
      end

      always_ff @(posedge clk)
        entry_2 <= rom[address];
    end
  endgenerate

  // STAGE 1: EXPONENT
  // W_M^(n2 k1), with k1 the top four bits of the position in reversed order.
  logic [SIZE_BITS-1:0] exponent;
  logic [3:0]           k1;
  logic [SIZE_BITS-5:0] n2;

  assign k1 = {in_position[SIZE_BITS-4], in_position[SIZE_BITS-3], in_position[SIZE_BITS-2],
               in_position[SIZE_BITS-1]};
  assign n2 = in_position[SIZE_BITS-5:0];
  assign exponent = (k1[0] ? SIZE_BITS'(n2) : '0) + (k1[1] ? SIZE_BITS'(n2) << 1 : '0)
                  + (k1[2] ? SIZE_BITS'(n2) << 2 : '0) + (k1[3] ? SIZE_BITS'(n2) << 3 : '0);

  logic                 valid_1;
  logic signed [17:0]   a_1, b_1;
  logic [SIZE_BITS-1:0] exponent_1;

  always_ff @(posedge clk) begin
    a_1 <= in_re;
    b_1 <= in_im;
    exponent_1 <= exponent;
  end

  // STAGE 2: TABLE READ
  logic [1:0]             quadrant;
  logic [SIZE_BITS-3:0]   rest;
  logic                   mirrored, diagonal;

  assign quadrant = exponent_1[SIZE_BITS-1:SIZE_BITS-2];
  assign rest = exponent_1[SIZE_BITS-3:0];
  assign mirrored = rest > (SIZE_BITS-2)'(OCTANT);
  assign diagonal = rest == (SIZE_BITS-2)'(OCTANT);
  assign address = mirrored ? OCTANT_BITS'(-rest) : rest[OCTANT_BITS-1:0];

  logic               valid_2;
  logic signed [17:0] a_2, b_2;
  logic [1:0]         quadrant_2;
  logic               mirrored_2, diagonal_2;

  always_ff @(posedge clk) begin
    a_2 <= a_1;
    b_2 <= b_1;
    quadrant_2 <= quadrant;
    mirrored_2 <= mirrored;
    diagonal_2 <= diagonal;
  end

  // STAGE 3: TABLE OUTPUT REGISTER
  logic               valid_3;
  logic signed [17:0] a_3, b_3, cos_3, sin_3;
  logic [1:0]         quadrant_3;
  logic               mirrored_3, diagonal_3;

  always_ff @(posedge clk) begin
    {cos_3, sin_3} <= entry_2;
    a_3 <= a_2;
    b_3 <= b_2;
    quadrant_3 <= quadrant_2;
    mirrored_3 <= mirrored_2;
    diagonal_3 <= diagonal_2;
  end

  // STAGE 4: OPERANDS OF ONE PART
  // With W = C - jS, re = a C + b S and im = b C - a S. The quadrant turns (C, S) into (c, s), (-s, c),
  // (-c, -s) or (s, -c), and a mirrored entry swaps c and s. So each part is the table cosine times one of a
  // and b plus the table sine times the other, each with a sign. The first cycle of a word forms the real part
  // and the second the imaginary part.
  logic               valid_4, second_4, imaginary, a_sine, a_negative, b_negative, a_on_cosine;
  logic signed [17:0] cosine_4, sine_4, cosine_data_4, sine_data_4;
  logic               cosine_negative_4, sine_negative_4;

  assign imaginary = !valid_3;
  assign a_sine = quadrant_3[0] ^ imaginary;
  assign a_negative = imaginary ? !quadrant_3[1] : ^quadrant_3;
  assign b_negative = imaginary ? ^quadrant_3 : quadrant_3[1];
  assign a_on_cosine = a_sine == mirrored_3;

  always_ff @(posedge clk) begin
    cosine_4 <= diagonal_3 ? DIAGONAL : cos_3;
    sine_4 <= diagonal_3 ? DIAGONAL : sin_3;
    cosine_data_4 <= a_on_cosine ? a_3 : b_3;
    sine_data_4 <= a_on_cosine ? b_3 : a_3;
    cosine_negative_4 <= a_on_cosine ? a_negative : b_negative;
    sine_negative_4 <= a_on_cosine ? b_negative : a_negative;
  end

  // STAGE 5: SIGNED COSINE
  logic               valid_5, second_5, sine_negative_5;
  logic signed [17:0] cosine_5, sine_5, cosine_data_5, sine_data_5;
  logic [17:0]        signed_cosine;

  fft_add_select #(.WIDTH(18)) u_negate (
    .subtract (cosine_negative_4),
    .double   (1'b0),
    .plus_one (1'b0),
    .a        ('0),
    .b        (cosine_4),
    .y        (signed_cosine)
  );

  always_ff @(posedge clk) begin
    cosine_5 <= signed_cosine;
    sine_5 <= sine_4;
    cosine_data_5 <= cosine_data_4;
    sine_data_5 <= sine_data_4;
    sine_negative_5 <= sine_negative_4;
  end

  // STAGE 6: PRODUCTS
  logic               valid_6, second_6, sine_negative_6;
  logic signed [35:0] cosine_product_6, sine_product_6;

  always_ff @(posedge clk) begin
    cosine_product_6 <= cosine_data_5 * cosine_5;
    sine_product_6 <= sine_data_5 * sine_5;
    sine_negative_6 <= sine_negative_5;
  end

  // STAGE 7: SUM AND JAMMED SHIFT
  // The dropped fraction is ORed into the LSB, which rounds without bias and needs no adder. The real part
  // is loaded in the first cycle and the imaginary part with the valid in the second.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0]        sum;                    // top bits repeat the sign
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] rounded;

  fft_add_select #(.WIDTH(36)) u_sum (
    .subtract (sine_negative_6),
    .double   (1'b0),
    .plus_one (1'b0),
    .a        (cosine_product_6),
    .b        (sine_product_6),
    .y        (sum)
  );

  assign rounded = {sum[33:17], sum[16] | (sum[15:0] != 0)};

  always_ff @(posedge clk) begin
    if (valid_6)
      out_re <= rounded;
    if (second_6)
      out_im <= rounded;
  end

  // VALID
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      second_4 <= 1'b0;
      second_5 <= 1'b0;
      second_6 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
      second_4 <= valid_4;
      second_5 <= second_4;
      second_6 <= second_5;
      out_valid <= second_6;
    end
  end

endmodule
