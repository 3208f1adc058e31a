// Global register region, served in clk_usb.
module global_regs
  import jta_pkg::ripple_increment;
#(
  parameter logic [31:0] VERSION = 32'h0001_0001
) (
  input  logic clk,
  input  logic rst,

  input  logic access,
  input  logic write,
  input  logic [5:0] address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  // status sources, any clock
  input  logic pll_lock,
  input  logic [1:0] dco_present,
  input  logic [1:0] adc_up,
  input  logic heartbeat_alive,                 // clk_usb
  input  logic proc_reset,                      // clk_usb
  input  logic proc_up,                         // clk_usb
  input  logic sdram_ready,                     // clk_usb

  // event pulses in clk_usb
  input  logic event_refused,
  input  logic event_aborted,
  input  logic event_timeout,
  input  logic event_late,
  input  logic event_proc_loss,
  input  logic event_partial_word,
  input  logic event_bad_request,

  // The soft resets start at zero, as the device's flip-flops do after configuration. Their own
  // reset is asserted from time zero with no edge, so a simulation that starts them at random
  // would hold the other domains in reset until the first clk_usb edge.
  /* verilator lint_off PROCASSINIT */
  output logic [4:0] control = '0
  /* verilator lint_on PROCASSINIT */
);

  localparam logic [31:0] DEVICE_ID = 32'h4A54_4131;

  // STATUS SYNCHRONIZERS
  logic pll_lock_sync;
  logic [1:0] dco_sync;
  logic [1:0] adc_sync;

  sync_level #(.WIDTH(5)) status_sync (
    .clk(clk), .rst(rst),
    .d({adc_up, dco_present, pll_lock}),
    .q({adc_sync, dco_sync, pll_lock_sync})
  );

  logic [31:0] status;
  assign status = {23'd0, sdram_ready, proc_up, proc_reset, heartbeat_alive, adc_sync, dco_sync, pll_lock_sync};

  // EVENT COUNTERS
  logic [7:0] refused_count, aborted_count, timeout_count, late_count;
  logic [7:0] loss_count, partial_count, bad_count;
  logic clear_first;
  logic clear_second;

  assign clear_first = access && write && address == 6'd5;
  assign clear_second = access && write && address == 6'd6;

  function automatic logic [7:0] bump(input logic [7:0] count, input logic pulse, input logic clear);
    if (clear) return 8'd0;
    if (pulse && count != 8'hFF) return 8'(ripple_increment(32'(count)));
    return count;
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      refused_count <= '0;
      aborted_count <= '0;
      timeout_count <= '0;
      late_count <= '0;
      loss_count <= '0;
      partial_count <= '0;
      bad_count <= '0;
    end else begin
      refused_count <= bump(refused_count, event_refused, clear_first);
      aborted_count <= bump(aborted_count, event_aborted, clear_first);
      timeout_count <= bump(timeout_count, event_timeout, clear_first);
      late_count <= bump(late_count, event_late, clear_first);
      loss_count <= bump(loss_count, event_proc_loss, clear_second);
      partial_count <= bump(partial_count, event_partial_word, clear_second);
      bad_count <= bump(bad_count, event_bad_request, clear_second);
    end

  // CONTROL AND SCRATCH
  logic [31:0] scratch;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      control <= '0;
      scratch <= '0;
    end else if (access && write) begin
      if (address == 6'd3) control <= write_data[4:0];
      if (address == 6'd4) scratch <= write_data;
    end

  // READ
  always_comb
    case (address)
      6'd0: read_data = DEVICE_ID;
      6'd1: read_data = VERSION;
      6'd2: read_data = status;
      6'd3: read_data = {27'd0, control};
      6'd4: read_data = scratch;
      6'd5: read_data = {late_count, timeout_count, aborted_count, refused_count};
      6'd6: read_data = {8'd0, bad_count, partial_count, loss_count};
      default: read_data = '0;
    endcase

endmodule
