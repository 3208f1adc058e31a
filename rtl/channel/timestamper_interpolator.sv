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
  output logic               bracket_whole,
  output logic [14:0]        bracket_numerator,
  output logic [14:0]        bracket_denominator,
  output logic [15:0]        bracket_base,
  output logic [8:0]         bracket_address
);

  localparam int PAIR_WIDTH = 11;
  localparam int END_WIDTH = 15;           // 16 s - d, LSB 2^-4 code
  localparam int SUM_WIDTH = 26;
  localparam int POINT_WIDTH = 18;         // LSB 2^-6 code
  localparam int STAGES = 7;
  localparam int ENDS = 6;                 // end points wait for the filters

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
  // Sums S_j and differences D_j of the codes j - 1 samples before n0 and j samples after it.
  logic signed [PAIR_WIDTH-1:0] s1, s2, s3, s4, s5;
  logic signed [PAIR_WIDTH-1:0] d1, d2, d3, d4, d5;
  logic signed [13:0]           offset;
  logic signed [END_WIDTH-1:0]  end_first [ENDS];
  logic signed [END_WIDTH-1:0]  end_last [ENDS];

  always_ff @(posedge clk) begin
    s1 <= PAIR_WIDTH'(window[4]) + PAIR_WIDTH'(window[5]);
    s2 <= PAIR_WIDTH'(window[3]) + PAIR_WIDTH'(window[6]);
    s3 <= PAIR_WIDTH'(window[2]) + PAIR_WIDTH'(window[7]);
    s4 <= PAIR_WIDTH'(window[1]) + PAIR_WIDTH'(window[8]);
    s5 <= PAIR_WIDTH'(window[0]) + PAIR_WIDTH'(window[9]);
    d1 <= PAIR_WIDTH'(window[5]) - PAIR_WIDTH'(window[4]);
    d2 <= PAIR_WIDTH'(window[6]) - PAIR_WIDTH'(window[3]);
    d3 <= PAIR_WIDTH'(window[7]) - PAIR_WIDTH'(window[2]);
    d4 <= PAIR_WIDTH'(window[8]) - PAIR_WIDTH'(window[1]);
    d5 <= PAIR_WIDTH'(window[9]) - PAIR_WIDTH'(window[0]);
    offset <= window_offset;
    end_first[0] <= (END_WIDTH'(window[4]) <<< 4) - END_WIDTH'(window_offset);
    end_last[0] <= (END_WIDTH'(window[5]) <<< 4) - END_WIDTH'(window_offset);
    for (int s = 1; s < ENDS; s++) begin
      end_first[s] <= end_first[s - 1];
      end_last[s] <= end_last[s - 1];
    end
  end

  // FILTER TERMS
  // The half point and the even part of the quarter points share a common filter F, which holds
  // the dc term and the rounding constant of both:
  //   F  = 2544 S1 - 502 S2 + 256 S3 - 64 S4 + 16 S5 - 256 d + 32
  //   Gh = 4 (2 S1 - 183 S2 + 15 S3 - 26 S4 + 8 S5) - 9 d
  //   Ge = 2 (-129 S1 - 62 S3 + S5) - 3 d
  //   A  = -1204 D1 + 82 D2 - 18 D3 + 4 D4 - D5 + 32
  // Every adder is followed by a register. Two chained adders without one are merged by yosys into
  // a multi-operand adder built from full adders in logic, which takes half as many LUTs again.
  // The largest odd weight takes the channel's second multiplier, which saves about 40 LUTs.
  localparam int W = SUM_WIDTH;

  logic signed [W-1:0] common_s1x5, common_s2x5, common_s3s2, common_s5s1, common_s4d;
  logic signed [W-1:0] half_s1s5, half_s2x3, half_s2x9, half_s3x15, half_s4x3, half_dx9;
  logic signed [W-1:0] even_s1x129, even_s3x62, even_dx3;
  logic signed [W-1:0] odd_d2x5, odd_d3x9, odd_d4d5;
  logic signed [PAIR_WIDTH-1:0] s4_late, s5_late, d1_late, d2_late;

  // Rounding constants are set in bits that a shifted term leaves at zero.
  always_ff @(posedge clk) begin
    common_s1x5 <= W'(s1) + (W'(s1) <<< 2);
    common_s2x5 <= W'(s2) + (W'(s2) <<< 2);
    common_s3s2 <= W'(s3) - (W'(s2) <<< 1);
    common_s5s1 <= W'(s5) - W'(s1);
    common_s4d <= W'(s4) + (W'(offset) <<< 2);

    half_s1s5 <= W'(s1) + (W'(s5) <<< 2);
    half_s2x3 <= W'(s2) + (W'(s2) <<< 1);
    half_s2x9 <= W'(s2) + (W'(s2) <<< 3);
    half_s3x15 <= (W'(s3) <<< 4) - W'(s3);
    half_s4x3 <= W'(s4) + (W'(s4) <<< 1);
    half_dx9 <= W'(offset) + (W'(offset) <<< 3);

    even_s1x129 <= W'(s1) + (W'(s1) <<< 7);
    even_s3x62 <= (W'(s3) <<< 6) - (W'(s3) <<< 1);
    even_dx3 <= W'(offset) + (W'(offset) <<< 1);

    odd_d2x5 <= ((W'(d2) <<< 2) | W'(2)) + W'(d2);
    odd_d3x9 <= W'(d3) + (W'(d3) <<< 3);
    odd_d4d5 <= (W'(d4) <<< 2) - W'(d5);

    s4_late <= s4;
    s5_late <= s5;
    d1_late <= d1;
    d2_late <= d2;
  end

  logic signed [W-1:0] common_upper, common_lower, common_rest;
  logic signed [W-1:0] half_s2, half_s1s3s5, half_s4x13, half_dc;
  logic signed [W-1:0] even_s1s3, even_s5dc;
  logic signed [W-1:0] odd_d1, odd_d2, odd_d3d4d5;

  always_ff @(posedge clk) begin
    common_upper <= ((common_s1x5 <<< 9) | W'(32)) + (common_s3s2 <<< 8);
    common_lower <= (common_s5s1 <<< 4) + (common_s2x5 <<< 1);
    common_rest <= common_s4d;

    half_s2 <= half_s2x9 - (half_s2x3 <<< 6);
    half_s1s3s5 <= (half_s1s5 <<< 1) + half_s3x15;
    half_s4x13 <= (W'(s4_late) <<< 4) - half_s4x3;
    half_dc <= half_dx9;

    even_s1s3 <= even_s1x129 + even_s3x62;
    even_s5dc <= (W'(s5_late) <<< 1) - even_dx3;

    odd_d1 <= W'(d1_late) * W'(-1204);
    odd_d2 <= (odd_d2x5 <<< 4) + (W'(d2_late) <<< 1);
    odd_d3d4d5 <= odd_d4d5 - (odd_d3x9 <<< 1);
  end

  // FILTER SUMS
  logic signed [W-1:0] common_partial, common_offset, half_partial, half_partial_rest, even_sum;
  logic signed [W-1:0] odd_partial, odd_partial_rest;
  logic signed [W-1:0] common_sum, half_sum, even_sum_late, odd_sum;

  always_ff @(posedge clk) begin
    common_partial <= common_upper + common_lower;
    common_offset <= common_rest;
    half_partial <= half_s2 + half_s1s3s5;
    half_partial_rest <= (half_s4x13 <<< 3) + half_dc;
    even_sum <= even_s5dc - (even_s1s3 <<< 1);
    odd_partial <= odd_d1 + odd_d2;
    odd_partial_rest <= odd_d3d4d5;

    common_sum <= common_partial - (common_offset <<< 6);
    half_sum <= (half_partial <<< 2) - half_partial_rest;
    even_sum_late <= even_sum;
    odd_sum <= odd_partial + odd_partial_rest;
  end

  // QUARTER POINTS
  // half = (4 F + Gh) >> 8, even = (2 F + Ge) >> 7, odd = A >> 6, rounded by the constants above
  logic signed [W-1:0]           half_total, even_total;
  logic signed [POINT_WIDTH-1:0] odd_point;
  logic signed [POINT_WIDTH-1:0] point [5];

  always_ff @(posedge clk) begin
    half_total <= (common_sum <<< 2) + half_sum;
    even_total <= (common_sum <<< 1) + even_sum_late;
    odd_point <= POINT_WIDTH'(odd_sum >>> 6);

    point[0] <= POINT_WIDTH'(end_first[ENDS-1]) <<< 2;
    point[1] <= POINT_WIDTH'(even_total >>> 7) + odd_point;
    point[2] <= POINT_WIDTH'(half_total >>> 8);
    point[3] <= POINT_WIDTH'(even_total >>> 7) - odd_point;
    point[4] <= POINT_WIDTH'(end_last[ENDS-1]) <<< 2;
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
    // A ratio of 1, with the high point exactly zero, is flagged here and never divided.
    // Codes of 10 bits keep every bracket below 26,300, so 15 bits hold it.
    bracket_whole <= low[POINT_WIDTH-1] && high == '0;
    bracket_numerator <= (low[POINT_WIDTH-1] && high != '0) ? 15'(-low) : 15'd0;
    bracket_denominator <= low[POINT_WIDTH-1] ? 15'(high - low) : 15'd1;
    bracket_base <= base[STAGES-1];
    bracket_address <= address[STAGES-1];
  end

endmodule
