// Simple dual-port RAM with a registered read for the FFT delay lines and buffers.
module fft_ram #(
  parameter int DEPTH = 512,
  parameter int WIDTH = 36,
  parameter bit BLOCK = DEPTH >= 128
) (
  input  logic                     clk,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  // No user takes a word read in the cycle it is written, so collisions need no bypass.
  generate
    if (BLOCK) begin : g_block
      (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

      always_ff @(posedge clk)
        if (write_enable)
          memory[write_address] <= write_data;

      always_ff @(posedge clk)
        read_data <= memory[read_address];
    end else begin : g_distributed
      (* ram_style = "distributed", no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

      always_ff @(posedge clk)
        if (write_enable)
          memory[write_address] <= write_data;

      always_ff @(posedge clk)
        read_data <= memory[read_address];
    end
  endgenerate

endmodule
