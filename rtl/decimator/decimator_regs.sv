// Range and decimator registers, shared by both lanes.
module decimator_regs (
  input  logic                 clk_proc,
  input  logic                 rst_proc,

  input  logic                 reg_sel,
  input  logic                 reg_we,
  input  logic [5:0]           reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]          reg_wdata,          // no register is wider than 16 bits
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]          reg_rdata,

  // SETTINGS TO BOTH LANES
  output logic [1:0]           range_code,         // 3 is passed on as 2
  output logic [1:0]           tie_shift,
  output logic [15:0]          align_gap,

  // STATUS, INDEX = LANE
  input  logic [1:0][1:0]      lane_align_state,
  input  logic [1:0][1:0]      lane_running,
  input  logic [1:0][1:0]      lane_tie_overflow,
  input  logic [1:0][15:0]     lane_seeks
);

  localparam logic [31:0] FORM = 32'h0240_0410;   // 2 stages, 64 inputs discarded, order 4, decimation 16

  logic [1:0] range_field;
  logic [3:0] overflow;
  logic       write;

  assign write = reg_sel && reg_we;

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      range_field <= '0;
      tie_shift <= '0;
      align_gap <= 16'd64;
      overflow <= '0;
    end else begin
      if (write && reg_addr == 6'h00) begin
        range_field <= reg_wdata[1:0];
        tie_shift <= reg_wdata[5:4];
      end
      if (write && reg_addr == 6'h01) align_gap <= reg_wdata[15:0];
      overflow <= (overflow & ~(write && reg_addr == 6'h03 ? reg_wdata[3:0] : 4'h0)) | lane_tie_overflow;
    end
  end

  assign range_code = {range_field[1], range_field[0] && !range_field[1]};

  // READ
  always_ff @(posedge clk_proc) begin
    reg_rdata <= '0;
    if (reg_sel && !reg_we) begin
      case (reg_addr)
        6'h00: reg_rdata <= {26'd0, tie_shift, 2'd0, range_field};
        6'h01: reg_rdata <= {16'd0, align_gap};
        6'h02: reg_rdata <= {24'd0, lane_running, lane_align_state};
        6'h03: reg_rdata <= {28'd0, overflow};
        6'h04: reg_rdata <= lane_seeks;
        6'h05: reg_rdata <= FORM;
        default: ;
      endcase
    end
  end

endmodule
