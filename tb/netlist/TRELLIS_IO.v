// I/O buffer of the synthesized netlist, in a form Verilator accepts.
module TRELLIS_IO (
  inout  B,
  input  I,
  input  T,
  output O
);
  parameter DIR = "INPUT";

  generate
    if (DIR == "INPUT") begin : input_buffer
      assign O = B;
    end else if (DIR == "OUTPUT") begin : output_buffer
      assign B = T ? 1'bz : I;
      assign O = 1'b0;
    end else begin : bidirectional_buffer
      assign B = T ? 1'bz : I;
      assign O = B;
    end
  endgenerate

endmodule
