// Register bus decoder of clk_proc.
module reg_bus #(
  parameter int UNIT_STAGES = 0                 // registers the top level puts on the bus, out and back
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
  input  logic [12:0][31:0] reg_rdata,

  // sweep tables
  output logic offset_sel,                      // 0x1000-0x13FF
  output logic mask_sel,                        // 0x2000-0x20FF
  output logic [9:0] table_addr,
  input  logic [31:0] table_rdata,

  output logic bus_active                       // any strobe of this bus
);

  // REGION MAP
  // Index by the 64-word block of the address: ADC0, ADC1, channels 0-3,
  // lanes 0-1, stimulus, transfer, sweep, capture, range.
  function automatic logic [3:0] region_of(input logic [9:0] block);
    case (block)
      10'h001: return 4'd0;
      10'h002: return 4'd1;
      10'h004: return 4'd2;
      10'h005: return 4'd3;
      10'h006: return 4'd4;
      10'h007: return 4'd5;
      10'h008: return 4'd6;
      10'h009: return 4'd7;
      10'h00C: return 4'd8;
      10'h00D: return 4'd9;
      10'h00E: return 4'd10;
      10'h010: return 4'd11;
      10'h011: return 4'd12;
      default: return 4'd15;
    endcase
  endfunction

  logic [3:0] region;
  logic region_hit;
  logic offset_hit;
  logic mask_hit;
  logic hit;

  assign region = region_of(bus_address[15:6]);
  assign region_hit = region != 4'd15;
  assign offset_hit = bus_address[15:10] == 6'b000100;
  assign mask_hit = bus_address[15:8] == 8'h20;
  assign hit = region_hit || offset_hit || mask_hit;

  // STROBE
  logic [3:0] selected;
  logic table_selected;
  logic pending;
  logic pending_miss;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reg_sel <= '0;
      offset_sel <= 1'b0;
      mask_sel <= 1'b0;
      bus_active <= 1'b0;
      pending <= 1'b0;
      pending_miss <= 1'b0;
    end else begin
      reg_sel <= '0;
      if (bus_valid && region_hit) reg_sel[region] <= 1'b1;
      offset_sel <= bus_valid && offset_hit;
      mask_sel <= bus_valid && mask_hit;
      bus_active <= bus_valid && hit;
      pending <= bus_valid;
      pending_miss <= bus_valid && !hit;
    end

  always_ff @(posedge clk)
    if (bus_valid) begin
      selected <= region;
      table_selected <= !region_hit;
      reg_we <= bus_write;
      reg_addr <= bus_address[5:0];
      reg_wdata <= bus_write_data;
      table_addr <= bus_address[9:0];
    end

  // GATHER
  // The answer is taken UNIT_STAGES cycles later than the units give it, because the
  // top level registers the strobes on their way out and the read data on its way back.
  logic [UNIT_STAGES:0] waiting, waiting_miss;
  logic gather;
  logic gather_miss;

  assign gather = waiting[UNIT_STAGES];
  assign gather_miss = waiting_miss[UNIT_STAGES];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      waiting <= '0;
      waiting_miss <= '0;
      bus_done <= 1'b0;
      bus_error <= 1'b0;
    end else begin
      waiting <= (UNIT_STAGES + 1)'({waiting, pending});
      waiting_miss <= (UNIT_STAGES + 1)'({waiting_miss, pending_miss});
      bus_done <= gather;
      bus_error <= gather && gather_miss;
    end

  always_ff @(posedge clk)
    if (gather) begin
      if (gather_miss) bus_read_data <= '0;
      else if (table_selected) bus_read_data <= table_rdata;
      else bus_read_data <= reg_rdata[selected];
    end

endmodule
