// Testbench of the async FIFO with resets of either side in mid-traffic.
`timescale 1ns/1ps
module tb_async_fifo;

  localparam int WIDTH = 24;
  localparam int DEPTH = 16;

  real wr_half = 6.25;
  real rd_half = 6.3;
  int wr_stall = 20;                          // percent of cycles without a write attempt
  int rd_stall = 20;
  int words_per_phase = 400;

  logic wr_clk = 0, rd_clk = 0;
  logic wr_clk_run = 1, rd_clk_run = 1;
  logic wr_rst = 1, rd_rst = 1;

  always #(wr_half) if (wr_clk_run) wr_clk = ~wr_clk;
  always #(rd_half) if (rd_clk_run) rd_clk = ~rd_clk;

  logic wr_en, wr_full, wr_ready, wr_overflow;
  logic [WIDTH-1:0] wr_data;
  logic [$clog2(DEPTH):0] wr_level;
  logic rd_en, rd_empty, rd_ready, rd_underflow;
  logic [WIDTH-1:0] rd_data;
  logic [$clog2(DEPTH)+1:0] rd_level;

  async_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) dut (.*);

  // SCOREBOARD
  // A word is {epoch, sequence}. Every reset starts a new epoch, and the first
  // word read after it must be sequence 0 of that epoch.
  int errors = 0;
  int epoch = 0;
  int words_read = 0;
  int overflows = 0, underflows = 0;
  logic force_write = 0, force_read = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 10) $display("ERROR %0t: %s", $time, message);
  endtask

  // WRITER
  int wr_sequence = 0;
  int wr_epoch = 0;
  logic wr_gap = 0;

  always @(posedge wr_clk) begin
    if (wr_en && !wr_full) wr_sequence <= wr_sequence + 1;
    if (wr_overflow) overflows++;
    if (!wr_ready) begin
      wr_sequence <= 0;
      wr_epoch <= epoch;
    end
    wr_gap <= ($urandom_range(99) < wr_stall);
  end

  assign wr_en = force_write || (!wr_gap && !wr_full);
  assign wr_data = {8'(wr_epoch), 16'(wr_sequence)};

  // READER
  int rd_sequence = 0;
  int rd_epoch = 0;
  logic rd_gap = 0;

  always @(posedge rd_clk) begin
    if (rd_underflow) underflows++;
    if (!rd_ready) begin
      rd_sequence <= 0;
      rd_epoch <= epoch;
    end else if (rd_en && !rd_empty) begin
      if (rd_data !== {8'(rd_epoch), 16'(rd_sequence)})
        fail($sformatf("read %h, expected %h", rd_data, {8'(rd_epoch), 16'(rd_sequence)}));
      rd_sequence <= rd_sequence + 1;
      words_read++;
    end
    rd_gap <= ($urandom_range(99) < rd_stall);
  end

  assign rd_en = force_read || (!rd_gap && !rd_empty);

  // CHECKS AROUND A RESET
  // The first cycle after a reset ends must see the FIFO closed on both sides,
  // because the other side has not yet acknowledged.
  task automatic pulse_reset(input bit write_side, input int cycles);
    epoch++;
    if (write_side) begin
      @(posedge wr_clk) #1 wr_rst = 1;
      repeat (cycles) @(posedge wr_clk);
      #1 wr_rst = 0;
      #0.1;
      if (!wr_full) fail("write side open in the first cycle after its reset");
      if (!rd_empty) fail("read side holds data in the first cycle after a write reset");
      force_write = 1;
      @(posedge wr_clk) #1 force_write = 0;
      repeat (2) @(posedge wr_clk);
      if (overflows != 0) fail("refused write after reset flagged as overflow");
    end else begin
      @(posedge rd_clk) #1 rd_rst = 1;
      repeat (cycles) @(posedge rd_clk);
      #1 rd_rst = 0;
      #0.1;
      if (!rd_empty) fail("read side open in the first cycle after its reset");
      if (!wr_full) fail("write side open in the first cycle after a read reset");
      force_read = 1;
      @(posedge rd_clk) #1 force_read = 0;
      repeat (2) @(posedge rd_clk);
      if (underflows != 0) fail("refused read after reset flagged as underflow");
    end
  endtask

  task automatic run_words(input int count);
    int start;
    start = words_read;
    fork
      wait (words_read >= start + count);
      begin
        #(200000);
        fail($sformatf("traffic stalled at %0d of %0d words", words_read - start, count));
      end
    join_any
    disable fork;
  endtask

  initial begin
    if ($value$plusargs("wr_half=%f", wr_half)) ;
    if ($value$plusargs("rd_half=%f", rd_half)) ;
    if ($value$plusargs("wr_stall=%d", wr_stall)) ;
    if ($value$plusargs("rd_stall=%d", rd_stall)) ;
    if ($value$plusargs("seed=%d", words_read)) void'($urandom(words_read));
    words_read = 0;

    // power-up reset of both sides
    repeat (4) @(posedge wr_clk);
    wr_rst = 0;
    rd_rst = 0;
    run_words(words_per_phase);

    // each side reset alone in mid-traffic, short and long
    pulse_reset(1, 1);
    run_words(words_per_phase);
    pulse_reset(0, 1);
    run_words(words_per_phase);
    pulse_reset(1, 7);
    run_words(words_per_phase);
    pulse_reset(0, 7);
    run_words(words_per_phase);

    // both sides, overlapping
    epoch++;
    #1 wr_rst = 1;
    #20 rd_rst = 1;
    #30 wr_rst = 0;
    #25 rd_rst = 0;
    run_words(words_per_phase);

    // read clock stopped through a write reset: writer must stay refused
    @(posedge rd_clk) #1 rd_clk_run = 0;
    pulse_reset(1, 2);
    repeat (100) @(posedge wr_clk);
    if (!wr_full) fail("writer accepted while the reader clock is stopped");
    rd_clk_run = 1;
    run_words(words_per_phase);

    // write clock stopped through a read reset: reader must stay empty
    @(posedge wr_clk) #1 wr_clk_run = 0;
    pulse_reset(0, 2);
    repeat (100) @(posedge rd_clk);
    if (!rd_empty) fail("reader saw data while the writer clock is stopped");
    wr_clk_run = 1;
    run_words(words_per_phase);

    // overflow and underflow flags
    wr_stall = 0;
    rd_stall = 100;
    repeat (8 * DEPTH) @(posedge wr_clk);
    if (!wr_full) fail("FIFO not full with the reader stopped");
    if (rd_level != DEPTH + 1) fail($sformatf("read level %0d when full", rd_level));
    @(posedge wr_clk) #1 force_write = 1;
    @(posedge wr_clk) #1 force_write = 0;
    repeat (3) @(posedge wr_clk);
    if (overflows != 1) fail($sformatf("%0d overflow pulses for one refused write", overflows));
    wr_stall = 100;
    rd_stall = 0;
    repeat (8 * DEPTH) @(posedge rd_clk);
    if (!rd_empty) fail("FIFO not empty with the writer stopped");
    @(posedge rd_clk) #1 force_read = 1;
    @(posedge rd_clk) #1 force_read = 0;
    repeat (3) @(posedge rd_clk);
    if (underflows != 1) fail($sformatf("%0d underflow pulses for one refused read", underflows));
    wr_stall = 20;
    rd_stall = 20;
    run_words(words_per_phase);

    $display("words read %0d, errors %0d", words_read, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
