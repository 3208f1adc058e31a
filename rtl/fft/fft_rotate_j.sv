// Rotation by -j on the positions where both butterfly bits of a radix-2^2 step are set.
module fft_rotate_j #(
  parameter int LOG2N = 12,
  parameter int RANK = 0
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

  localparam int LOW = LOG2N - 1 - RANK;

  logic rotate;

  assign rotate = in_position[LOW] && in_position[LOW-1];

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
    out_re <= rotate ? in_im : in_re;
    out_im <= rotate ? -in_re : in_im;
  end

endmodule
