// Crossing fraction inside the bracketing quarter sample and the edge time in Q16.16 samples.
module timestamper_fraction (
  input  logic        clk,
  input  logic        rst,

  input  logic        bracket_valid,
  input  logic [1:0]  bracket_quarter,
  input  logic        bracket_whole,
  input  logic [14:0] bracket_numerator,
  input  logic [14:0] bracket_denominator,
  input  logic [15:0] bracket_base,
  input  logic [8:0]  bracket_address,

  output logic        edge_valid,
  output logic [31:0] edge_time
);

  localparam int STEPS = 14;               // fraction bits
  localparam int WIDTH = 15;
  localparam longint CURVATURE_SCALE = 64'd3532469011;   // round(pi^2 2^33 / 24)
  localparam longint CLAMP_INDEX = 96;     // period of 3 samples
  localparam logic signed [35:0] PRODUCT_HALF = 36'sd1 <<< 26;   // product in Q0.41, correction in Q0.14

  // DIVIDER
  // Restoring division. The bracket flags the one ratio of 1 and hands over a numerator below the
  // divisor, so twice the remainder minus the divisor always fits a 16-bit signed difference.
  logic [STEPS-1:0] step_valid;
  logic [WIDTH-1:0] remainder [STEPS];
  logic [WIDTH-1:0] divisor [STEPS];
  logic [STEPS:0]   quotient [STEPS];
  logic [1:0]       quarter [STEPS];
  logic [15:0]      base [STEPS];
  logic [8:0]       address [STEPS];

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= '0;
    end else begin
      step_valid <= {step_valid[STEPS-2:0], bracket_valid};
    end
  end

  for (genvar s = 0; s < STEPS; s++) begin : step
    logic [WIDTH-1:0] partial;
    logic [WIDTH-1:0] trial_divisor;
    logic [STEPS-1:0] trial_quotient;
    logic [WIDTH:0]   difference;

    if (s == 0) begin : first
      assign partial = bracket_numerator;
      assign trial_divisor = bracket_denominator;
      assign trial_quotient = STEPS'(bracket_whole);
      always_ff @(posedge clk) begin
        quarter[s] <= bracket_quarter;
        base[s] <= bracket_base;
        address[s] <= bracket_address;
      end
    end else begin : next
      assign partial = remainder[s - 1];
      assign trial_divisor = divisor[s - 1];
      assign trial_quotient = quotient[s - 1][STEPS-1:0];
      always_ff @(posedge clk) begin
        quarter[s] <= quarter[s - 1];
        base[s] <= base[s - 1];
        address[s] <= address[s - 1];
      end
    end

    assign difference = {partial, 1'b0} - {1'b0, trial_divisor};

    always_ff @(posedge clk) begin
      remainder[s] <= difference[WIDTH] ? {partial[WIDTH-2:0], 1'b0} : difference[WIDTH-1:0];
      quotient[s] <= {trial_quotient, !difference[WIDTH]};
      divisor[s] <= trial_divisor;
    end
  end

  // CORRECTION TABLE
  // Entries 0-511 hold r (1 - r)(1 - 2 r) in Q0.20, entries 512-1023 (pi / 2P)^2 / 6 in Q0.21.
  function automatic logic [17:0] table_entry(input int index);
    longint entry;
    longint root;
    entry = longint'(index);
    if (entry < 512) begin
      return 18'((entry * (512 - entry) * (512 - 2 * entry) + 64) >>> 7);
    end
    root = 2 * ((entry < 512 + CLAMP_INDEX) ? CLAMP_INDEX : entry - 512) + 1;
    return 18'((CURVATURE_SCALE + root * root / 2) / (root * root));
  endfunction

  logic [17:0] correction_table [1024];

  initial begin
    for (int i = 0; i < 1024; i++) correction_table[i] = table_entry(i);
  end

  logic [8:0]  shape_address;
  logic [17:0] shape_read;
  logic [17:0] curvature_read;

  // A ratio of 1 rounds to address 512 and wraps to 0. Both ends of the shape are zero.
  assign shape_address = 9'((quotient[STEPS-1] + 15'(16)) >> 5);

  always_ff @(posedge clk) begin
    shape_read <= correction_table[{1'b0, shape_address}];
    curvature_read <= correction_table[{1'b1, address[STEPS-1]}];
  end

  // PRODUCT AND EDGE TIME
  logic [3:0]          valid;
  logic [STEPS:0]      ratio [3];
  logic [1:0]          quarter_late [3];
  logic [15:0]         base_late [3];
  logic signed [17:0]  shape;
  logic signed [17:0]  curvature;
  logic signed [35:0]  product;
  logic signed [15:0]  fraction;
  logic [1:0]          fraction_quarter;
  logic [15:0]         fraction_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:0], step_valid[STEPS-1]};
    end
  end

  always_ff @(posedge clk) begin
    ratio[0] <= quotient[STEPS-1];
    quarter_late[0] <= quarter[STEPS-1];
    base_late[0] <= base[STEPS-1];
    for (int s = 1; s < 3; s++) begin
      ratio[s] <= ratio[s - 1];
      quarter_late[s] <= quarter_late[s - 1];
      base_late[s] <= base_late[s - 1];
    end

    shape <= signed'(shape_read);
    curvature <= signed'(curvature_read);
    product <= shape * curvature;

    fraction <= signed'(16'(ratio[2])) - 16'((product + PRODUCT_HALF) >>> 27);
    fraction_quarter <= quarter_late[2];
    fraction_base <= base_late[2];
  end

  always_ff @(posedge clk) begin
    edge_valid <= valid[3] && !rst;
    edge_time <= {fraction_base, fraction_quarter, 14'd0} + 32'(unsigned'(fraction));
  end

endmodule
