// Testbench of the DAC output path with clk_proc and clk_dac resets in mid-traffic.
`timescale 1ps/1ps
module tb_dac;

  logic clk_sample = 0;
  logic usb_clk = 0;
  logic ext_rst_n = 0;
  logic [4:0] soft_reset = '0;

  always #3125 clk_sample = ~clk_sample;
  always #5000 usb_clk = ~usb_clk;

  logic clk_proc, clk_dac, clk_sdram, clk_sdram_rd, clk_usb;
  logic eclk_adc0, clk_adc0, eclk_adc1, clk_adc1;
  logic rst_proc, rst_dac, rst_sdram, rst_usb, pll_lock, usb_pll_lock;
  logic [1:0] adc_soft_hold;

  jta_clocks clocks (
    .clk_sample(clk_sample), .adc0_dco(1'b0), .adc1_dco(1'b0), .usb_clk(usb_clk),
    .ext_rst_n(ext_rst_n), .soft_reset(soft_reset),
    .adc0_eclk_stop(1'b0), .adc0_ddr_rst(1'b0), .adc1_eclk_stop(1'b0), .adc1_ddr_rst(1'b0),
    .clk_proc(clk_proc), .clk_dac(clk_dac), .clk_sdram(clk_sdram), .clk_sdram_rd(clk_sdram_rd),
    .clk_usb(clk_usb), .eclk_adc0(eclk_adc0), .clk_adc0(clk_adc0), .eclk_adc1(eclk_adc1),
    .clk_adc1(clk_adc1), .rst_proc(rst_proc), .rst_dac(rst_dac), .rst_sdram(rst_sdram),
    .rst_usb(rst_usb), .pll_lock(pll_lock), .usb_pll_lock(usb_pll_lock), .adc_soft_hold(adc_soft_hold)
  );

  logic dac_valid = 0;
  logic signed [15:0] dac_value = '0;
  logic restart, running;
  logic [13:0] dac_d;
  logic dac_clk, dac_sleep;

  dac_output dut (.*);

  int errors = 0;
  task automatic fail(input string message);
    errors++;
    if (errors < 10) $display("ERROR %0t: %s", $time, message);
  endtask

  // SOURCE
  // Five samples every eight clk_proc cycles, as the stimulus generator gives
  // them. Sample k carries the value 37k + 11, so a lost, repeated or stale
  // sample shows as a step other than 37 in the code.
  int phase = 0;
  int written = 0;
  int restarts = 0;

  always @(posedge clk_proc) begin
    if (restart) restarts++;
    phase <= (phase + 1) % 8;
    dac_valid <= (phase < 5) && !rst_proc;
    if (phase < 5 && !rst_proc) begin
      dac_value <= 16'(37 * written + 11);
      written <= written + 1;
    end
  end

  // SINK
  // The DAC latches on the rising edge of dac_clk, which is the falling edge
  // of clk_dac. Between resets every code must follow the previous one.
  logic have_previous = 0;
  logic [13:0] previous;
  int codes = 0;
  int steps_ok = 0;

  always @(posedge dac_clk) begin
    if (dac_sleep || dac_d == 14'h2000) have_previous <= 0;
    else begin
      if (have_previous) begin
        if (14'(dac_d - previous) == 14'(37 >>> 2) || 14'(dac_d - previous) == 14'((37 >>> 2) + 1)) steps_ok++;
        else fail($sformatf("code %h after %h", dac_d, previous));
      end
      have_previous <= 1;
      previous <= dac_d;
      codes++;
    end
  end

  task automatic check_running(input string when);
    int start_count;
    start_count = codes;
    repeat (400) @(posedge clk_dac);
    if (codes < start_count + 300) fail($sformatf("DAC not streaming %s (%0d codes)", when, codes - start_count));
  endtask

  initial begin
    int restarts_before;
    #100000 ext_rst_n = 1;
    check_running("after start-up");
    if (restarts != 1) fail($sformatf("%0d restarts at start-up", restarts));

    // clk_dac reset alone
    restarts_before = restarts;
    @(posedge clk_dac) soft_reset[3] = 1;
    repeat (5) @(posedge clk_dac);
    #1 if (!dac_sleep || dac_d != 14'h2000) fail("DAC not idle in reset");
    soft_reset[3] = 0;
    @(posedge clk_dac);
    #1 if (dut.read_ready) fail("FIFO open in the first clk_dac cycle after reset");
    check_running("after a clk_dac reset");
    if (restarts != restarts_before + 1) fail("no restart after a clk_dac reset");

    // clk_proc reset alone
    restarts_before = restarts;
    @(posedge clk_proc) soft_reset[0] = 1;
    repeat (5) @(posedge clk_proc);
    soft_reset[0] = 0;
    check_running("after a clk_proc reset");
    if (restarts != restarts_before + 1) fail("no restart after a clk_proc reset");

    $display("codes %0d, steps %0d, restarts %0d, errors %0d", codes, steps_ok, restarts, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
