// Radix-2 SDF rank at one word per two cycles, whose delay line drains on idle slots.
module fft_rank #(
  parameter int LOG2N = 12,
  parameter int RANK = 0,
  parameter int WIDTH = 18,           // top bits kept of each part, the engine drops zero LSBs
  parameter bit ROTATE = 1'b0         // the input takes the -j rotation of the previous rank
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    in_valid,       // never in two adjacent cycles
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,

  output logic                    out_valid,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im,
  output logic [LOG2N-1:0]        out_position    // position of the word in the frame
);

  localparam int SPAN_BITS = LOG2N - 1 - RANK;
  localparam int SPAN = 1 << SPAN_BITS;
  localparam int ADDER_BITS = (WIDTH + 3) / 2 * 2;        // even, at least two bits above the words

  function automatic logic signed [WIDTH-1:0] halve(input logic signed [WIDTH:0] value);
    return {value[WIDTH:2], value[1] | value[0]};
  endfunction

  // SLOTS
  // Inputs arrive on one parity of cycles only. The rank follows that parity from its inputs, and a drain
  // before the first input after a reset cannot happen, because the output count starts at a sum.
  logic slot, last_slot;

  assign slot = in_valid || !last_slot;

  always_ff @(posedge clk) begin
    if (rst)
      last_slot <= 1'b0;
    else
      last_slot <= slot;
  end

  // CONTROL
  // Each block of 2 D outputs is D sums followed by D differences, so the next word to send is a difference
  // exactly when bit SPAN_BITS of the output count is set. The D first-half inputs of the next block pop at
  // least D words, so the differences are gone before its second half starts.
  logic [SPAN_BITS+1:0] in_count;     // input position in the block of four spans
  logic [LOG2N-1:0]     sent;
  logic                 butterfly, drain, pop;

  assign butterfly = in_valid && in_count[SPAN_BITS];
  assign drain = sent[SPAN_BITS];
  assign pop = slot && (butterfly || drain);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_count <= '0;
      sent <= '0;
    end else begin
      in_count <= in_count + (SPAN_BITS + 2)'(in_valid);
      sent <= sent + LOG2N'(pop);
    end
  end

  // ROTATION BY -j
  // The -j of the previous rank applies where both top bits of the input position are set, which is always in
  // the second half of a block here. The input is taken as (im, ~re) and the missing 1 of the negation enters
  // as a carry, so the rotation costs no adder. A rotated word is never pushed as it is.
  logic               rotate;
  logic signed [WIDTH-1:0] x_re, x_im;

  assign rotate = ROTATE && in_count[SPAN_BITS+1] && in_count[SPAN_BITS];
  assign x_re = rotate ? in_im : in_re;
  assign x_im = rotate ? ~in_re : in_im;

  generate
    if (SPAN == 1) begin : g_pair
      // LAST RANK
      // The single word of delay is a register, so the butterfly is done in one cycle with two adder pairs.
      logic signed [WIDTH-1:0] head_re, head_im;
      logic signed [WIDTH:0]   sum_re, sum_im, difference_re, difference_im, carry;

      assign carry = (WIDTH + 1)'(rotate);

      assign sum_re = head_re + x_re;
      assign sum_im = head_im + x_im + carry;
      assign difference_re = head_re - x_re;
      assign difference_im = head_im - x_im - carry;

      always_ff @(posedge clk)
        if (in_valid)
          {head_re, head_im} <= butterfly ? {halve(difference_re), halve(difference_im)} : {in_re, in_im};

      always_ff @(posedge clk) begin
        if (rst)
          out_valid <= 1'b0;
        else
          out_valid <= pop;
        if (pop) begin
          out_re <= butterfly ? halve(sum_re) : head_re;
          out_im <= butterfly ? halve(sum_im) : head_im;
          out_position <= sent;
        end
      end
    end else begin : g_shared
      // OPERANDS
      // The head and the input are held for the two cycles after the slot. The first cycle forms the output,
      // (h + x) / 2 or h itself as (h + h) / 2, and the second forms the difference (h - x) / 2 to push.
      logic signed [WIDTH-1:0] head_re, head_im, held_re, held_im, input_re, input_im;
      logic                 first_pop, first_butterfly, second_push, second_butterfly, first_push, rotated;
      logic [LOG2N-1:0]     first_position;
      logic [SPAN_BITS-1:0] first_address, second_address;

      always_ff @(posedge clk) begin
        if (slot) begin
          {held_re, held_im} <= {head_re, head_im};
          rotated <= in_valid && rotate;
        end
        if (in_valid)
          {input_re, input_im} <= {x_re, x_im};
        first_butterfly <= butterfly;
        second_butterfly <= first_butterfly;
        first_position <= sent;
        first_address <= in_count[SPAN_BITS-1:0];
        second_address <= first_address;
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          first_pop <= 1'b0;
          first_push <= 1'b0;
          second_push <= 1'b0;
        end else begin
          first_pop <= pop;
          first_push <= in_valid;
          second_push <= first_push;
        end
      end

      // SHARED ADDERS
      // A slot cycle is always the second cycle of the previous slot, so it subtracts.
      /* verilator lint_off UNUSEDSIGNAL */
      logic [ADDER_BITS-1:0]   result_re, result_im;  // the carry chain is even, the top bits repeat the sign
      /* verilator lint_on UNUSEDSIGNAL */
      logic signed [WIDTH-1:0] half_re, half_im;

      fft_add_select #(.WIDTH(ADDER_BITS)) u_add_re (
        .subtract (slot),
        .double   (!first_butterfly),
        .plus_one (1'b0),
        .a        (ADDER_BITS'(held_re)),
        .b        (ADDER_BITS'(input_re)),
        .y        (result_re)
      );

      fft_add_select #(.WIDTH(ADDER_BITS)) u_add_im (
        .subtract (slot),
        .double   (!first_butterfly),
        .plus_one (rotated),
        .a        (ADDER_BITS'(held_im)),
        .b        (ADDER_BITS'(input_im)),
        .y        (result_im)
      );

      assign half_re = halve(result_re[WIDTH:0]);
      assign half_im = halve(result_im[WIDTH:0]);

      always_ff @(posedge clk) begin
        if (rst)
          out_valid <= 1'b0;
        else
          out_valid <= first_pop;
        if (first_pop) begin
          out_re <= half_re;
          out_im <= half_im;
          out_position <= first_position;
        end
      end

      // DELAY LINE
      // Every input is pushed two cycles after its slot, and the head is read in the cycle before a slot. A
      // word is needed as head no earlier than two slots after its push, so it is always written in time, and
      // reads and writes never fall in the same cycle.
      logic [2*WIDTH-1:0] head;

      fft_ram #(.DEPTH(SPAN), .WIDTH(2 * WIDTH)) u_line (
        .clk           (clk),
        .write_enable  (second_push),
        .write_address (second_address),
        .write_data    (second_butterfly ? {half_re, half_im} : {input_re, input_im}),
        .read_address  (sent[SPAN_BITS-1:0]),
        .read_data     (head)
      );

      assign {head_re, head_im} = head;
    end
  endgenerate

endmodule
