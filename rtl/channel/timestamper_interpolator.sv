// Band-limited reconstruction at the quarter points of a crossing and the quarter that brackets zero.
module timestamper_interpolator (
  input  logic               clk,
  input  logic               rst,

  input  logic               window_valid,
  input  logic signed [9:0]  window [10],
  input  logic signed [13:0] window_offset,
  input  logic [15:0]        window_base,
  input  logic [8:0]         window_address,

  output logic               bracket_valid,
  output logic [1:0]         bracket_quarter,
  output logic [14:0]        bracket_numerator,
  output logic [14:0]        bracket_denominator,
  output logic [15:0]        bracket_base,
  output logic [8:0]         bracket_address
);

  localparam int PAIR_WIDTH = 11;
  localparam int PRODUCT_WIDTH = 24;
  localparam int TOTAL_WIDTH = 28;
  localparam int POINT_WIDTH = 19;
  localparam int SHIFT = 10;               // weights 2^-12, dc 2^-4, points 2^-6
  localparam int STAGES = 5;
  localparam int HALF_GAIN = 4132;         // twice the sum of the weights
  localparam int EVEN_GAIN = 4120;
  localparam logic signed [TOTAL_WIDTH-1:0] ROUNDING = TOTAL_WIDTH'(2 ** (SHIFT - 1));

  // WEIGHTS
  // Pair j + 1 of the half point, and of the even and odd parts of the quarter points.
  function automatic int half_weight(input int j);
    case (j)
      0: return 2546;
      1: return -685;
      2: return 271;
      3: return -90;
      default: return 24;
    endcase
  endfunction

  function automatic int even_weight(input int j);
    case (j)
      0: return 2415;
      1: return -502;
      2: return 194;
      3: return -64;
      default: return 17;
    endcase
  endfunction

  function automatic int odd_weight(input int j);
    case (j)
      0: return -1204;
      1: return 82;
      2: return -18;
      3: return 4;
      default: return -1;
    endcase
  endfunction

  // Constant products are built from signed digits. A plain multiply would be mapped to a MULT18X18D.
  function automatic logic signed [TOTAL_WIDTH-1:0] weighted(
      input logic signed [13:0] value, input int weight);
    logic signed [TOTAL_WIDTH-1:0] total;
    int remaining;
    total = '0;
    remaining = weight;
    for (int position = 0; position < 13; position++) begin
      if (remaining[0]) begin
        if (remaining[1]) begin
          total = total - (TOTAL_WIDTH'(value) <<< position);
          remaining = remaining + 1;
        end else begin
          total = total + (TOTAL_WIDTH'(value) <<< position);
          remaining = remaining - 1;
        end
      end
      remaining = remaining >>> 1;
    end
    return total;
  endfunction

  // The pair sums are in codes and the offset in 2^-4 code, so the sums are scaled by 16.
  function automatic logic signed [TOTAL_WIDTH-1:0] pair_total(
      input logic signed [PRODUCT_WIDTH-1:0] first, input logic signed [PRODUCT_WIDTH-1:0] second);
    return (TOTAL_WIDTH'(first) + TOTAL_WIDTH'(second)) <<< 4;
  endfunction

  // SIDE FIELDS
  logic [STAGES-1:0] valid;
  logic [15:0]       base [STAGES];
  logic [8:0]        address [STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], window_valid};
    end
  end

  always_ff @(posedge clk) begin
    base[0] <= window_base;
    address[0] <= window_address;
    for (int s = 1; s < STAGES; s++) begin
      base[s] <= base[s - 1];
      address[s] <= address[s - 1];
    end
  end

  // PAIRS
  logic signed [PAIR_WIDTH-1:0] pair_sum [5];
  logic signed [PAIR_WIDTH-1:0] pair_difference [5];
  logic signed [14:0]           end_first [4];
  logic signed [14:0]           end_last [4];
  logic signed [13:0]           offset [2];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 5; j++) begin
      pair_sum[j] <= PAIR_WIDTH'(window[4 - j]) + PAIR_WIDTH'(window[5 + j]);
      pair_difference[j] <= PAIR_WIDTH'(window[5 + j]) - PAIR_WIDTH'(window[4 - j]);
    end
    end_first[0] <= (15'(window[4]) <<< 4) - 15'(window_offset);
    end_last[0] <= (15'(window[5]) <<< 4) - 15'(window_offset);
    offset[0] <= window_offset;
    offset[1] <= offset[0];
    for (int s = 1; s < 4; s++) begin
      end_first[s] <= end_first[s - 1];
      end_last[s] <= end_last[s - 1];
    end
  end

  // PRODUCTS
  logic signed [PRODUCT_WIDTH-1:0] half_product [5];
  logic signed [PRODUCT_WIDTH-1:0] even_product [5];
  logic signed [PRODUCT_WIDTH-1:0] odd_product [5];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 5; j++) begin
      half_product[j] <= PRODUCT_WIDTH'(weighted(14'(pair_sum[j]), half_weight(j)));
      even_product[j] <= PRODUCT_WIDTH'(weighted(14'(pair_sum[j]), even_weight(j)));
      odd_product[j] <= PRODUCT_WIDTH'(weighted(14'(pair_difference[j]), odd_weight(j)));
    end
  end

  // SUMS
  logic signed [PRODUCT_WIDTH-1:0] half_partial [2];
  logic signed [PRODUCT_WIDTH-1:0] even_partial [2];
  logic signed [PRODUCT_WIDTH-1:0] odd_partial [2];
  logic signed [TOTAL_WIDTH-1:0]   half_offset;
  logic signed [TOTAL_WIDTH-1:0]   even_offset;
  logic signed [POINT_WIDTH-1:0]   half_point;
  logic signed [POINT_WIDTH-1:0]   even_part;
  logic signed [POINT_WIDTH-1:0]   odd_part;

  always_ff @(posedge clk) begin
    half_partial[0] <= half_product[0] + half_product[1];
    half_partial[1] <= half_product[2] + half_product[3] + half_product[4];
    even_partial[0] <= even_product[0] + even_product[1];
    even_partial[1] <= even_product[2] + even_product[3] + even_product[4];
    odd_partial[0] <= odd_product[0] + odd_product[1];
    odd_partial[1] <= odd_product[2] + odd_product[3] + odd_product[4];
    half_offset <= weighted(offset[1], HALF_GAIN) - ROUNDING;
    even_offset <= weighted(offset[1], EVEN_GAIN) - ROUNDING;

    half_point <= POINT_WIDTH'((pair_total(half_partial[0], half_partial[1]) - half_offset) >>> SHIFT);
    even_part <= POINT_WIDTH'((pair_total(even_partial[0], even_partial[1]) - even_offset) >>> SHIFT);
    odd_part <= POINT_WIDTH'((pair_total(odd_partial[0], odd_partial[1]) + ROUNDING) >>> SHIFT);
  end

  // QUARTER POINTS
  logic signed [POINT_WIDTH-1:0] point [5];

  always_ff @(posedge clk) begin
    point[0] <= POINT_WIDTH'(end_first[3]) <<< 2;
    point[1] <= even_part + odd_part;
    point[2] <= half_point;
    point[3] <= even_part - odd_part;
    point[4] <= POINT_WIDTH'(end_last[3]) <<< 2;
  end

  // BRACKET
  logic [1:0]                    quarter;
  logic signed [POINT_WIDTH-1:0] low;
  logic signed [POINT_WIDTH-1:0] high;

  always_comb begin
    if (!point[1][POINT_WIDTH-1]) quarter = 2'd0;
    else if (!point[2][POINT_WIDTH-1]) quarter = 2'd1;
    else if (!point[3][POINT_WIDTH-1]) quarter = 2'd2;
    else quarter = 2'd3;
    low = point[3'(quarter)];
    high = point[3'(quarter) + 3'd1];
  end

  always_ff @(posedge clk) begin
    bracket_valid <= valid[STAGES-1] && !rst;
    bracket_quarter <= quarter;
    // n0 may belong to the previous word, whose dc differed, so the low point can be positive.
    // Codes of 10 bits keep every bracket below 26,300, so 15 bits hold it.
    bracket_numerator <= low[POINT_WIDTH-1] ? 15'(-low) : 15'd0;
    bracket_denominator <= low[POINT_WIDTH-1] ? 15'(high - low) : 15'd1;
    bracket_base <= base[STAGES-1];
    bracket_address <= address[STAGES-1];
  end

endmodule
