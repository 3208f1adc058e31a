// Testbench of the reset, level and pulse synchronizers.
`timescale 1ns/1ps
module tb_sync;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 10) $display("ERROR %0t: %s", $time, message);
  endtask

  logic src_clk = 0, dst_clk = 0;
  logic src_run = 1;
  real src_half = 6.25, dst_half = 10.1;

  initial begin
    void'($value$plusargs("src_half=%f", src_half));
    void'($value$plusargs("dst_half=%f", dst_half));
    fork
      forever #(src_half) if (src_run) src_clk = ~src_clk;
      forever #(dst_half) dst_clk = ~dst_clk;
    join
  end

  // RESET SYNCHRONIZER
  logic rst_in = 0;
  logic rst_out;
  reset_sync reset (.clk(src_clk), .rst_in(rst_in), .rst_out(rst_out));

  // LEVEL SYNCHRONIZER
  logic [3:0] level_in = 4'h0;
  logic [3:0] level_out;
  logic level_rst = 1;
  sync_level #(.WIDTH(4), .RESET_VALUE(4'h5)) level (
    .clk(dst_clk), .rst(level_rst), .d(level_in), .q(level_out)
  );

  // PULSE SYNCHRONIZER
  logic src_rst = 1, dst_rst = 1;
  logic src_pulse = 0;
  logic src_busy, dst_pulse;
  int sent = 0, received = 0;
  logic send_enable = 0;

  sync_pulse pulse (.*);

  // The paced pulses last one cycle and come 2 to 6 cycles apart. A held
  // pulse stays high until the source takes it.
  logic paced = 0;
  logic held = 0;
  int pause = 0;
  logic taken;

  always @(posedge src_clk) begin
    taken = src_pulse && !src_busy;
    if (taken) sent++;
    if (paced) begin
      #1 src_pulse = pause == 0;
      pause = pause == 0 ? $urandom_range(1, 5) : pause - 1;
    end else begin
      if (taken) held = 0;
      #1 src_pulse = held || (send_enable && ($urandom_range(3) == 0));
    end
  end

  always @(posedge dst_clk)
    if (dst_pulse) begin
      received++;
      if (dst_rst) fail("pulse delivered during the destination reset");
      if (received > sent) fail($sformatf("%0d pulses delivered, %0d taken", received, sent));
    end

  task automatic quiesce();
    send_enable = 0;
    #1 src_pulse = 0;
    repeat (10) @(posedge dst_clk);
  endtask

  // DESTINATION RESETS WITH PULSES OFFERED
  task automatic destination_resets();
    int sent_before, received_before, sent_in_reset, wait_cycles;

    #50 src_rst = 0;
    dst_rst = 0;
    repeat (10) @(posedge dst_clk);

    for (int index = 0; index < 10; index++) begin
      sent_before = sent;
      received_before = received;
      @(posedge dst_clk) #1 dst_rst = 1;
      paced = 1;
      repeat ($urandom_range(20, 40)) @(posedge dst_clk);
      paced = 0;
      repeat (2) @(posedge src_clk);
      #0.5 sent_in_reset = sent - sent_before;

      // access in the first source cycle after the release
      @(posedge dst_clk) #1 dst_rst = 0;
      held = 1;
      src_pulse = 1;
      wait_cycles = 0;
      while (held && wait_cycles < 50) begin
        @(posedge src_clk) #0.5;
        wait_cycles++;
      end
      if (held) fail($sformatf("reset %0d: pulse after the release not taken in 50 cycles", index));
      held = 0;
      repeat (20) @(posedge dst_clk);

      $display("reset %0d: %0d pulses taken during the reset, %0d after it in cycle %0d, %0d delivered",
               index, sent_in_reset, sent - sent_before - sent_in_reset, wait_cycles, received - received_before);
      if (received - received_before != sent - sent_before)
        fail($sformatf("reset %0d: %0d pulses taken, %0d delivered", index, sent - sent_before,
                       received - received_before));
    end
  endtask

  task automatic finish();
    $display("pulses sent %0d, received %0d, errors %0d", sent, received, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  endtask

  initial begin
    int backlog;
    int start_count;

    if ($test$plusargs("destination_resets")) begin
      destination_resets();
      finish();
    end

    // reset asserted with the clock stopped, released on the second edge
    @(posedge src_clk) #1 src_run = 0;
    #5 rst_in = 1;
    #1 if (!rst_out) fail("reset not asserted without a clock");
    #5 rst_in = 0;
    #30 src_run = 1;
    @(posedge src_clk) #1 if (!rst_out) fail("reset released after one edge");
    @(posedge src_clk) #1 if (rst_out) fail("reset still held after two edges");

    // level crossing
    #1 if (level_out !== 4'h5) fail("level reset value");
    level_rst = 0;
    level_in = 4'ha;
    @(posedge dst_clk) #1 if (level_out !== 4'h5) fail("level passed in one edge");
    @(posedge dst_clk) #1 if (level_out !== 4'ha) fail("level not passed in two edges");

    // pulse traffic
    #50 src_rst = 0;
    dst_rst = 0;
    send_enable = 1;
    repeat (500) @(posedge src_clk);
    quiesce();
    if (received != sent) fail($sformatf("sent %0d, received %0d", sent, received));

    // source reset in mid-traffic never adds a pulse
    send_enable = 1;
    repeat (100) @(posedge src_clk);
    #1 src_rst = 1;
    repeat (3) @(posedge src_clk);
    #1 src_rst = 0;
    if (src_busy === 1'bx) fail("busy unknown after reset");
    repeat (100) @(posedge src_clk);
    quiesce();
    if (received != sent) fail($sformatf("after source reset: sent %0d, received %0d", sent, received));

    // destination reset may drop a pulse in flight but never adds one
    send_enable = 1;
    repeat (100) @(posedge src_clk);
    #1 dst_rst = 1;
    repeat (3) @(posedge dst_clk);
    #1 dst_rst = 0;
    backlog = sent - received;
    repeat (100) @(posedge src_clk);
    quiesce();
    if (received > sent || sent - received > backlog + 2)
      fail($sformatf("after destination reset: sent %0d, received %0d", sent, received));

    // a pulse in the first cycle after each reset ends is delivered
    start_count = received;
    @(posedge src_clk) #1 src_rst = 1;
    @(posedge src_clk) #1 src_rst = 0;
    #0.1 if (src_busy) fail("busy in the first cycle after a source reset");
    src_pulse = 1;
    @(posedge src_clk) #1 src_pulse = 0;
    repeat (10) @(posedge dst_clk);
    if (received != start_count + 1) fail("pulse after source reset lost");
    finish();
  end

endmodule
