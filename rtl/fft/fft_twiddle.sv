// Twiddle rotator with three real products per word on two multipliers, for a general twiddle or the first W16.
module fft_twiddle #(
  parameter int LOG2N = 12,
  parameter int RANK = 3,
  parameter bit W16 = 1'b0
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

  localparam int SIZE_BITS = W16 ? 4 : LOG2N - RANK + 3;    // twiddles of W_M, M = 2^SIZE_BITS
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
  logic [SIZE_BITS-1:0] exponent;

  generate
    if (W16) begin : g_w16
      localparam int LOW = LOG2N - 1 - RANK;
      logic [1:0] k1a, n1b;

      assign k1a = {in_position[LOW], in_position[LOW+1]};
      assign n1b = {in_position[LOW-1], in_position[LOW-2]};
      assign exponent = (n1b[0] ? {2'b00, k1a} : 4'd0) + (n1b[1] ? {1'b0, k1a, 1'b0} : 4'd0);
    end else begin : g_general
      // W_M^(n2 k1), with k1 the top four bits of the position in reversed order.
      logic [3:0]           k1;
      logic [SIZE_BITS-5:0] n2;

      assign k1 = {in_position[SIZE_BITS-4], in_position[SIZE_BITS-3], in_position[SIZE_BITS-2],
                   in_position[SIZE_BITS-1]};
      assign n2 = in_position[SIZE_BITS-5:0];
      assign exponent = (k1[0] ? SIZE_BITS'(n2) : '0) + (k1[1] ? SIZE_BITS'(n2) << 1 : '0)
                      + (k1[2] ? SIZE_BITS'(n2) << 2 : '0) + (k1[3] ? SIZE_BITS'(n2) << 3 : '0);
    end
  endgenerate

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

  // STAGE 4: TWIDDLE, W = C - jS
  logic signed [17:0] c_3, s_3;
  logic signed [18:0] pair;
  logic               valid_4;
  logic signed [17:0] big_c, big_s, a_4, b_4, pair_4;

  assign c_3 = diagonal_3 ? DIAGONAL : mirrored_3 ? sin_3 : cos_3;
  assign s_3 = diagonal_3 ? DIAGONAL : mirrored_3 ? cos_3 : sin_3;
  assign pair = 19'(a_3) + 19'(b_3);

  always_ff @(posedge clk) begin
    case (quadrant_3)
      2'd0: begin
        big_c <= c_3;
        big_s <= s_3;
      end
      2'd1: begin
        big_c <= -s_3;
        big_s <= c_3;
      end
      2'd2: begin
        big_c <= -c_3;
        big_s <= -s_3;
      end
      default: begin
        big_c <= s_3;
        big_s <= -c_3;
      end
    endcase
    pair_4 <= pair > 19'sd131071 ? 18'sd131071 : pair < -19'sd131072 ? -18'sd131072 : pair[17:0];
    a_4 <= a_3;
    b_4 <= b_3;
  end

  // STAGE 5: MULTIPLIER OPERANDS
  // re = C (a + b) - b (C - S) and im = C (a + b) - a (C + S). Every word is held for two cycles, so the shared
  // product is formed twice and the second multiplier takes b (C - S) in the first cycle and a (C + S) in the
  // second.
  logic               valid_5, second_5;
  logic signed [17:0] c_5, pair_5, factor_5, data_5;

  always_ff @(posedge clk) begin
    c_5 <= big_c;
    pair_5 <= pair_4;
    factor_5 <= valid_4 ? big_c - big_s : big_c + big_s;
    data_5 <= valid_4 ? b_4 : a_4;
  end

  // STAGE 6: PRODUCTS
  logic               valid_6, second_6;
  logic signed [35:0] shared_6, term_6;

  always_ff @(posedge clk) begin
    shared_6 <= c_5 * pair_5;
    term_6 <= data_5 * factor_5;
  end

  // STAGE 7: DIFFERENCE AND JAMMED SHIFT
  // The dropped fraction is ORed into the LSB, which rounds without bias and needs no adder. The real part
  // is loaded in the first cycle and the imaginary part with the valid in the second.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] difference;             // top bits repeat the sign
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] rounded;

  assign difference = shared_6 - term_6;
  assign rounded = {difference[33:17], difference[16] | (difference[15:0] != 0)};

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
      second_5 <= valid_5;
      second_6 <= second_5;
      out_valid <= second_6;
    end
  end

endmodule
