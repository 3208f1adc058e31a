// Pulse crossing by toggle handshake.
module sync_pulse (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  output logic src_busy,

  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  // Neither side clears its toggle on reset. Clearing it would look like a
  // toggle to the other side and deliver a pulse that was never sent. A
  // source reset refuses new pulses. A destination reset holds back the
  // acknowledge, so the source stays busy and its pulse is delivered after
  // the release. The power-up values stand in for a reset on these flops.
  /* verilator lint_off PROCASSINIT */
  logic toggle = 1'b0;
  logic [1:0] ack_sync = '0;
  logic [1:0] toggle_sync = '0;
  logic seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // SOURCE SIDE
  assign src_busy = src_rst || (toggle != ack_sync[1]);

  always_ff @(posedge src_clk) begin
    if (src_pulse && !src_busy) toggle <= ~toggle;
    ack_sync <= {ack_sync[0], seen};
  end

  // DESTINATION SIDE
  always_ff @(posedge dst_clk) begin
    toggle_sync <= {toggle_sync[0], toggle};
    if (!dst_rst) seen <= toggle_sync[1];
  end

  assign dst_pulse = !dst_rst && (toggle_sync[1] != seen);

endmodule
