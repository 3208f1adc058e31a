// Radix-2 SDF rank whose delay line drains on idle cycles, so a frame never waits for the next one.
module fft_rank #(
  parameter int LOG2N = 12,
  parameter int RANK = 0
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    in_valid,
  input  logic signed [17:0]      in_re,
  input  logic signed [17:0]      in_im,

  output logic                    out_valid,
  output logic signed [17:0]      out_re,
  output logic signed [17:0]      out_im,
  output logic [LOG2N-1:0]        out_position    // position of the word in the frame
);

  localparam int SPAN_BITS = LOG2N - 1 - RANK;
  localparam int SPAN = 1 << SPAN_BITS;

  logic [SPAN_BITS:0] in_count;       // input position in the block of two spans
  logic [SPAN_BITS:0] pending;        // differences at the head of the delay line
  logic [LOG2N-1:0]   sent;
  logic signed [17:0] head_re, head_im;

  // CONTROL
  logic butterfly, drain, pop;

  assign butterfly = in_valid && in_count[SPAN_BITS];
  assign drain = pending != 0;
  assign pop = butterfly || drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_count <= '0;
      pending <= '0;
      sent <= '0;
    end else begin
      in_count <= in_count + (SPAN_BITS + 1)'(in_valid);
      if (butterfly && &in_count)
        pending <= (SPAN_BITS + 1)'(SPAN);
      else
        pending <= pending - (SPAN_BITS + 1)'(drain);
      sent <= sent + LOG2N'(pop);
    end
  end

  // BUTTERFLY
  function automatic logic signed [17:0] halve(input logic signed [18:0] value);
    return {value[18:2], value[1] | value[0]};
  endfunction

  logic signed [18:0] sum_re, sum_im, difference_re, difference_im;
  logic [35:0] push_data;

  assign sum_re = head_re + in_re;
  assign sum_im = head_im + in_im;
  assign difference_re = head_re - in_re;
  assign difference_im = head_im - in_im;
  assign push_data = butterfly ? {halve(difference_re), halve(difference_im)} : {in_re, in_im};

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

  // DELAY LINE
  generate
    if (SPAN == 1) begin : g_register
      logic [35:0] slot;

      always_ff @(posedge clk)
        if (in_valid)
          slot <= push_data;

      assign {head_re, head_im} = slot;
    end else begin : g_memory
      logic [SPAN_BITS-1:0] read_next;
      logic [35:0] head;

      // Every input is pushed and every output popped, so the input count and the output count are the
      // write and read pointers. The head is read again every cycle at the pointer after this cycle's pop.
      assign read_next = sent[SPAN_BITS-1:0] + SPAN_BITS'(pop);

      fft_ram #(.DEPTH(SPAN), .WIDTH(36)) u_line (
        .clk           (clk),
        .write_enable  (in_valid),
        .write_address (in_count[SPAN_BITS-1:0]),
        .write_data    (push_data),
        .read_address  (read_next),
        .read_data     (head)
      );

      assign {head_re, head_im} = head;
    end
  endgenerate

endmodule
