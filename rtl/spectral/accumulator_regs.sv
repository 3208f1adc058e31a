// Accumulator registers of one lane, word offsets 0x20-0x3F of the lane region.
module accumulator_regs (
  input  logic        clk_proc,
  input  logic        rst_proc,

  input  logic        reg_sel,              // lane region strobe
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */  // only AVG_FRAMES takes data, from the low half
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata,

  input  logic        framer_restart,       // acc_restart of the lane framer
  output logic        acc_restart,          // to both accumulators
  output logic [15:0] avg_frames,

  input  logic        spectrum_hold,
  input  logic [1:0]  spectrum_hold_ack,    // index 0 is the input channel, 1 the output
  input  logic [1:0]  result_valid,
  input  logic [1:0]  queue_overflow,
  input  logic [15:0] result_seq [2],
  input  logic [15:0] result_frames [2],
  input  logic [4:0]  result_shift [2],
  input  logic [15:0] open_frames [2],
  input  logic [15:0] dropped_frames [2]
);

  localparam logic [5:0] AVG_FRAMES = 6'h20;
  localparam logic [5:0] RESTART = 6'h21;
  localparam logic [5:0] STATUS = 6'h22;
  localparam logic [5:0] RESULT_SEQ = 6'h24;
  localparam logic [5:0] RESULT_FRAMES = 6'h25;
  localparam logic [5:0] SCALING = 6'h26;
  localparam logic [5:0] OPEN_FRAMES = 6'h27;
  localparam logic [5:0] DROPPED_FRAMES = 6'h28;

  logic write_strobe;
  logic register_restart;

  assign write_strobe = reg_sel && reg_we;
  assign acc_restart = framer_restart || register_restart;

  // SETTINGS
  // A new average length restarts the accumulation, so no result mixes two lengths.

  always_ff @(posedge clk_proc) begin
    if (rst_proc) begin
      avg_frames <= 16'd1;
      register_restart <= 0;
    end else begin
      register_restart <= write_strobe && (reg_addr == AVG_FRAMES || reg_addr == RESTART);
      if (write_strobe && reg_addr == AVG_FRAMES)
        avg_frames <= reg_wdata[15:0];
    end
  end

  // READ BACK

  logic [31:0] read_value;

  always_comb begin
    case (reg_addr)
      AVG_FRAMES:     read_value = {16'd0, avg_frames};
      STATUS:         read_value = {24'd0, result_seq[0] == result_seq[1], queue_overflow,
                                    spectrum_hold_ack, spectrum_hold, result_valid};
      RESULT_SEQ:     read_value = {result_seq[1], result_seq[0]};
      RESULT_FRAMES:  read_value = {result_frames[1], result_frames[0]};
      SCALING:        read_value = {11'd0, result_shift[1], 11'd0, result_shift[0]};
      OPEN_FRAMES:    read_value = {open_frames[1], open_frames[0]};
      DROPPED_FRAMES: read_value = {dropped_frames[1], dropped_frames[0]};
      default:        read_value = 0;
    endcase
  end

  always_ff @(posedge clk_proc) begin
    if (rst_proc)
      reg_rdata <= 0;
    else
      reg_rdata <= (reg_sel && !reg_we) ? read_value : 32'd0;
  end

endmodule
