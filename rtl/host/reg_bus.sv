// Register bus decoder of clk_proc.
module reg_bus #(
  parameter logic [12:0] REGIONS_BUILT = 13'h03FF  // sweep, capture and range come later
) (
  input  logic clk,
  input  logic rst,

  // master
  input  logic bus_valid,
  input  logic bus_write,
  input  logic [15:0] bus_address,
  input  logic [31:0] bus_write_data,
  output logic bus_done,
  output logic bus_error,
  output logic [31:0] bus_read_data,

  // units
  output logic [12:0] reg_sel,
  output logic reg_we,
  output logic [5:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [12:0][31:0] reg_rdata
);

  // REGION MAP
  // Index by the 64-word block of the address: ADC0, ADC1, channels 0-3,
  // lanes 0-1, stimulus, transfer, sweep, capture, range.
  function automatic logic [4:0] region_of(input logic [9:0] block);
    case (block)
      10'h001: return 5'd0;
      10'h002: return 5'd1;
      10'h004: return 5'd2;
      10'h005: return 5'd3;
      10'h006: return 5'd4;
      10'h007: return 5'd5;
      10'h008: return 5'd6;
      10'h009: return 5'd7;
      10'h00C: return 5'd8;
      10'h00D: return 5'd9;
      10'h00E: return 5'd10;
      10'h010: return 5'd11;
      10'h011: return 5'd12;
      default: return 5'd31;
    endcase
  endfunction

  logic [4:0] region;
  logic hit;

  assign region = region_of(bus_address[15:6]);
  assign hit = region != 5'd31 && REGIONS_BUILT[region[3:0]];

  // STROBE
  logic [3:0] selected;
  logic pending;
  logic pending_miss;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reg_sel <= '0;
      pending <= 1'b0;
      pending_miss <= 1'b0;
    end else begin
      reg_sel <= '0;
      if (bus_valid && hit) reg_sel[region[3:0]] <= 1'b1;
      pending <= bus_valid;
      pending_miss <= bus_valid && !hit;
    end

  always_ff @(posedge clk)
    if (bus_valid) begin
      selected <= region[3:0];
      reg_we <= bus_write;
      reg_addr <= bus_address[5:0];
      reg_wdata <= bus_write_data;
    end

  // GATHER
  logic gather;
  logic gather_miss;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      gather <= 1'b0;
      gather_miss <= 1'b0;
      bus_done <= 1'b0;
      bus_error <= 1'b0;
    end else begin
      gather <= pending;
      gather_miss <= pending_miss;
      bus_done <= gather;
      bus_error <= gather && gather_miss;
    end

  always_ff @(posedge clk)
    if (gather) bus_read_data <= gather_miss ? 32'd0 : reg_rdata[selected];

endmodule
