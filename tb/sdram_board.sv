// Board traces between the image's SDRAM pins and the SDRAM device.
`timescale 1ps / 1ps
module sdram_board #(
  parameter int STORED_BITS = 24
) (
  input  logic sdram_clk,
  input  logic sdram_cke,
  input  logic sdram_csn,
  input  logic sdram_rasn,
  input  logic sdram_casn,
  input  logic sdram_wen,
  input  logic [1:0] sdram_ba,
  input  logic [12:0] sdram_a,
  input  logic [3:0] sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // The delays are those of the capture unit's own testbench: 3 ns from each
  // output register to the device and 0.5 ns back. Each direction of the data
  // bus has its own delayed copy, because Verilator resolves a tristate net
  // only through plain conditional drivers. The device takes the data pins
  // only in a write burst, when the image drives them.
  localparam int OUT_PS = 3000;
  localparam int BACK_PS = 500;

  int conflicts = 0;

  wire m_clk, m_cke, m_csn, m_rasn, m_casn, m_wen;
  wire [1:0] m_ba;
  wire [12:0] m_a;
  wire [3:0] m_dqm;
  logic [31:0] image_dq_late, memory_dq, memory_dq_late;
  logic memory_drive, memory_drive_late = 0;

  assign #(OUT_PS) {m_clk, m_cke, m_csn, m_rasn, m_casn, m_wen, m_ba, m_a, m_dqm}
    = {sdram_clk, sdram_cke, sdram_csn, sdram_rasn, sdram_casn, sdram_wen, sdram_ba, sdram_a, sdram_dqm};

  always @(sdram_dq) image_dq_late <= #(OUT_PS) sdram_dq;

  always @(memory_dq or memory_drive) begin
    memory_dq_late <= #(BACK_PS) memory_dq;
    memory_drive_late <= #(BACK_PS) memory_drive;
  end

  assign sdram_dq = memory_drive_late ? memory_dq_late : 32'hzzzz_zzzz;

  sdram_device #(.STORED_BITS(STORED_BITS)) memory (
    .clk(m_clk), .cke(m_cke), .csn(m_csn), .rasn(m_rasn), .casn(m_casn), .wen(m_wen), .ba(m_ba), .a(m_a),
    .dqm(m_dqm), .dq_in(image_dq_late), .dq_out(memory_dq), .dq_oe(memory_drive)
  );

  // A second driver shows as a pin value other than the device's word.
  always @(posedge sdram_clk)
    if (memory_drive_late && sdram_dq !== memory_dq_late) begin
      conflicts++;
      if (conflicts <= 20) $display("%t sdram_board: ERROR two drivers on sdram_dq", $time);
    end

endmodule
