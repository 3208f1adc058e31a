// Result buffer of the cross-spectral accumulator, one read-write and one read port.
module accumulator_ram #(
  parameter int ADDRESS_BITS = 10,
  parameter int WIDTH = 108
) (
  input  logic                    clk,
  input  logic [ADDRESS_BITS-1:0] a_address,
  input  logic                    a_write,
  input  logic [WIDTH-1:0]        a_wdata,
  output logic [WIDTH-1:0]        a_rdata,
  input  logic [ADDRESS_BITS-1:0] b_address,
  output logic [WIDTH-1:0]        b_rdata
);

  // Port B never reads the address that port A writes in the same cycle, so the collision
  // check is dropped. Without it yosys duplicates the blocks and adds bypass logic.
  (* no_rw_check *)
  logic [WIDTH-1:0] memory [2**ADDRESS_BITS];

  always_ff @(posedge clk) begin
    if (a_write)
      memory[a_address] <= a_wdata;
    a_rdata <= memory[a_address];
  end

  always_ff @(posedge clk)
    b_rdata <= memory[b_address];

endmodule
