// Output buffer that turns bit-reversed Z into windowed X[k] and J[k] for k = 1 .. N/4 in natural order.
module fft_reorder #(
  parameter int LOG2N = 12
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    in_valid,
  input  logic signed [17:0]      in_re,
  input  logic signed [17:0]      in_im,
  input  logic [LOG2N-1:0]        in_position,

  output logic                    bin_valid,
  output logic                    bin_first,
  output logic                    bin_last,
  output logic [LOG2N-3:0]        bin_index,
  output logic signed [17:0]      x_re,
  output logic signed [17:0]      x_im,
  output logic signed [17:0]      j_re,
  output logic signed [17:0]      j_im
);

  localparam int BINS_BITS = LOG2N - 2;
  localparam int BINS = 1 << BINS_BITS;

  function automatic logic [BINS_BITS-1:0] reverse(input logic [BINS_BITS-1:0] value);
    for (int i = 0; i < BINS_BITS; i++)
      reverse[i] = value[BINS_BITS-1-i];
  endfunction

  // WRITE SIDE
  // Position t holds Z at the bit-reverse of t. Positions 0 mod 4 and position 2 hold the bins up to N/4, and
  // positions 3 mod 4 their mirrors. Bin N/4 and its mirror share address 0 with the unused DC.
  logic [BINS_BITS-1:0] upper, reversed, bin_low, bin_high, slot_low, slot_high;
  logic                 keep_low, keep_high, frame_end;
  logic                 write_odd;      // frames alternate between the natural and the bit-reversed map

  assign upper = in_position[LOG2N-1:2];
  assign reversed = reverse(upper);
  assign bin_low = reversed;
  assign bin_high = -reversed;
  assign keep_low = in_valid && (in_position[1:0] == 2'd0 && upper != 0 || in_position == LOG2N'(2));
  assign keep_high = in_valid && in_position[1:0] == 2'd3;
  assign frame_end = in_valid && &in_position;
  assign slot_low = write_odd ? upper : bin_low;
  assign slot_high = write_odd ? reverse(bin_high) : bin_high;

  always_ff @(posedge clk) begin
    if (rst)
      write_odd <= 1'b0;
    else if (frame_end)
      write_odd <= !write_odd;
  end

  // SPECIAL BINS
  // Z[0], Z[N/4 + 1] and Z[3N/4 - 1] only feed the window taps. They are copied when the frame ends, because
  // the next frame starts to overwrite them while this frame is still read.
  logic [35:0] zero_word, above_word, below_word, zero_frame, above_frame, below_frame;

  always_ff @(posedge clk) begin
    if (in_valid && in_position == 0)
      zero_word <= {in_re, in_im};
    if (in_valid && in_position == LOG2N'(1 << (LOG2N - 1)) + LOG2N'(2))
      above_word <= {in_re, in_im};
    if (in_valid && in_position == LOG2N'(-3))
      below_word <= {in_re, in_im};
    if (frame_end) begin
      zero_frame <= zero_word;
      above_frame <= above_word;
      below_frame <= below_word;
    end
  end

  // READ SEQUENCE
  // Step s gives the unwindowed pair for bin s, s = 0 .. N/4 + 1. Step 0 also fetches address 0 into the
  // holding register for step N/4, and steps 1 .. N/4 - 1 read the buffers.
  localparam int LAST_STEP = BINS + 1;

  logic                 reading, read_odd;
  logic [BINS_BITS:0]   step;
  logic [BINS_BITS-1:0] read_slot;

  assign read_slot = step == 0 ? '0 : read_odd ? reverse(step[BINS_BITS-1:0]) : step[BINS_BITS-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      step <= '0;
      read_odd <= 1'b0;
    end else if (frame_end) begin
      reading <= 1'b1;
      step <= '0;
      read_odd <= write_odd;
    end else if (reading) begin
      step <= step + 1'b1;
      if (step == (BINS_BITS + 1)'(LAST_STEP))
        reading <= 1'b0;
    end
  end

  // BUFFERS
  logic [35:0] low_word, high_word;

  fft_ram #(.DEPTH(BINS), .WIDTH(36)) u_low (
    .clk           (clk),
    .write_enable  (keep_low),
    .write_address (slot_low),
    .write_data    ({in_re, in_im}),
    .read_address  (read_slot),
    .read_data     (low_word)
  );

  fft_ram #(.DEPTH(BINS), .WIDTH(36)) u_high (
    .clk           (clk),
    .write_enable  (keep_high),
    .write_address (slot_high),
    .write_data    ({in_re, in_im}),
    .read_address  (read_slot),
    .read_data     (high_word)
  );

  // READ REGISTER
  // The words pass one register before any logic, which synthesis places in the EBR output register.
  logic               read_valid;
  logic [BINS_BITS:0] read_step;

  always_ff @(posedge clk) begin
    if (rst)
      read_valid <= 1'b0;
    else
      read_valid <= reading;
    read_step <= step;
  end

  // DATA STAGE
  logic               data_valid;
  logic [BINS_BITS:0] data_step;
  logic [35:0]        data_low, data_high, held_low, held_high;

  always_ff @(posedge clk) begin
    if (rst)
      data_valid <= 1'b0;
    else
      data_valid <= read_valid;
    data_step <= read_step;
    data_low <= low_word;
    data_high <= high_word;
  end

  always_ff @(posedge clk)
    if (data_valid && data_step == 0) begin
      held_low <= data_low;
      held_high <= data_high;
    end

  // UNWINDOWED X AND J
  logic signed [17:0] zk_re, zk_im, zm_re, zm_im;

  always_comb begin
    if (data_step == 0) begin
      {zk_re, zk_im} = zero_frame;
      {zm_re, zm_im} = zero_frame;
    end else if (data_step == (BINS_BITS + 1)'(BINS)) begin
      {zk_re, zk_im} = held_low;
      {zm_re, zm_im} = held_high;
    end else if (data_step == (BINS_BITS + 1)'(LAST_STEP)) begin
      {zk_re, zk_im} = above_frame;
      {zm_re, zm_im} = below_frame;
    end else begin
      {zk_re, zk_im} = data_low;
      {zm_re, zm_im} = data_high;
    end
  end

  logic               tap_valid;
  logic [BINS_BITS:0] tap_step;
  logic signed [18:0] tap_0 [4];          // newest, U[s]
  logic signed [18:0] tap_1 [4];
  logic signed [18:0] tap_2 [4];

  always_ff @(posedge clk) begin
    if (rst)
      tap_valid <= 1'b0;
    else
      tap_valid <= data_valid;
    tap_step <= data_step;
    tap_0[0] <= 19'(zk_re) + 19'(zm_re);
    tap_0[1] <= 19'(zk_im) - 19'(zm_im);
    tap_0[2] <= 19'(zk_im) + 19'(zm_im);
    tap_0[3] <= 19'(zm_re) - 19'(zk_re);
    for (int part = 0; part < 4; part++) begin
      tap_1[part] <= tap_0[part];
      tap_2[part] <= tap_1[part];
    end
  end

  // WINDOW TAPS
  // Hann after the transform: (2 U[k] - U[k-1] - U[k+1]) / 2 with k = s - 1.
  logic               outer_valid, outer_first, outer_last;
  logic [BINS_BITS-1:0] outer_index;
  logic signed [19:0] outer [4];
  logic signed [19:0] centre [4];

  always_ff @(posedge clk) begin
    if (rst)
      outer_valid <= 1'b0;
    else
      outer_valid <= tap_valid && tap_step >= 2;
    outer_first <= tap_step == 2;
    outer_last <= tap_step == (BINS_BITS + 1)'(LAST_STEP);
    outer_index <= BINS_BITS'(tap_step - 1'b1);
    for (int part = 0; part < 4; part++) begin
      outer[part] <= 20'(tap_2[part]) + 20'(tap_0[part]);
      centre[part] <= 20'(tap_1[part]) <<< 1;
    end
  end

  function automatic logic signed [17:0] window_tap(input logic signed [19:0] centre_value,
                                                    input logic signed [19:0] outer_value);
    logic signed [20:0] taps;
    logic signed [19:0] shifted;
    taps = 21'(centre_value) - 21'(outer_value);
    // Jam the dropped bit into the LSB, then clamp.
    shifted = {taps[20:2], taps[1] | taps[0]};
    if (shifted > 20'sd131071)
      return 18'sd131071;
    if (shifted < -20'sd131072)
      return -18'sd131072;
    return shifted[17:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_valid <= 1'b0;
      bin_index <= '0;
    end else begin
      bin_valid <= outer_valid;
      if (outer_valid)
        bin_index <= outer_index;
    end
    bin_first <= outer_valid && outer_first;
    bin_last <= outer_valid && outer_last;
    x_re <= window_tap(centre[0], outer[0]);
    x_im <= window_tap(centre[1], outer[1]);
    j_re <= window_tap(centre[2], outer[2]);
    j_im <= window_tap(centre[3], outer[3]);
  end

endmodule
