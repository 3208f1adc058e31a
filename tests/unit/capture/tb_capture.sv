// Testbench of one ADC capture: serial ADC pins in, sample stream out.
`timescale 1ps/1ps
module tb_capture;

  // SCENARIO, FROM PLUSARGS
  string vectors = "vectors.hex";
  string log_name = "capture.log";
  int samples = 28000;
  int loss_start = 6000, loss_length = 800;     // DCO stopped
  int glitch_sample = 12000;                    // one FCO bit inverted
  int slow_start = 16000, slow_length = 2400;   // DCO 1 % slow, drains the FIFO
  int delay_sample = 21000;                     // host writes a lane delay
  int proc_reset_sample = 23500;                // clk_proc reset alone
  logic [4:0] soft_reset = '0;
  real drift_ps = 4000.0;                       // peak-to-peak DCO phase wander
  int drift_samples = 8000;                     // period of the wander
  real data_skew = 0.0;                         // data launch after the quarter-period point
  bit timing_ready = 1'b0;

  logic [19:0] codes [0:65535];                 // {channel A, channel B} per sample

  // CLOCKS AND RESET
  logic clk_sample = 0;
  logic usb_clk = 0;
  logic ext_rst_n = 0;

  always #3125 clk_sample = ~clk_sample;
  always #5000 usb_clk = ~usb_clk;

  // ADC PINS
  logic adc_dco = 0;
  logic adc_fco = 0;
  logic [9:0] adc_d = '0;
  int adc_sample = 0;                           // sample being sent

  // DUT
  logic clk_proc, clk_dac, clk_sdram, clk_sdram_rd, clk_usb;
  logic eclk_adc0, clk_adc0, eclk_adc1, clk_adc1;
  logic rst_proc, rst_dac, rst_sdram, rst_usb, pll_lock, usb_pll_lock;
  logic [1:0] adc_soft_hold;
  logic eclk_stop, ddr_rst;

  jta_clocks clocks (
    .clk_sample(clk_sample),
    .adc0_dco(adc_dco),
    .adc1_dco(1'b0),
    .usb_clk(usb_clk),
    .ext_rst_n(ext_rst_n),
    .soft_reset(soft_reset),
    .adc0_eclk_stop(eclk_stop),
    .adc0_ddr_rst(ddr_rst),
    .adc1_eclk_stop(1'b0),
    .adc1_ddr_rst(1'b0),
    .clk_proc(clk_proc),
    .clk_dac(clk_dac),
    .clk_sdram(clk_sdram),
    .clk_sdram_rd(clk_sdram_rd),
    .clk_usb(clk_usb),
    .eclk_adc0(eclk_adc0),
    .clk_adc0(clk_adc0),
    .eclk_adc1(eclk_adc1),
    .clk_adc1(clk_adc1),
    .rst_proc(rst_proc),
    .rst_dac(rst_dac),
    .rst_sdram(rst_sdram),
    .rst_usb(rst_usb),
    .pll_lock(pll_lock),
    .usb_pll_lock(usb_pll_lock),
    .adc_soft_hold(adc_soft_hold)
  );

  logic reg_sel = 0, reg_we = 0;
  logic [5:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic smp_valid, smp_epoch, adc_up, dco_present;
  logic signed [9:0] smp_a0, smp_a1, smp_b0, smp_b1;
  logic [31:0] smp_index;
  logic spi_sclk, spi_csn, spi_mosi;

  adc_capture #(.CLOCK_STABLE(256), .TRAIN_TIMEOUT(4096)) dut (
    .clk_proc(clk_proc),
    .rst_proc(rst_proc),
    .soft_hold(adc_soft_hold[0]),
    .eclk_adc(eclk_adc0),
    .clk_adc(clk_adc0),
    .eclk_stop(eclk_stop),
    .ddr_rst(ddr_rst),
    .fco(adc_fco),
    .d(adc_d),
    .spi_sclk(spi_sclk),
    .spi_csn(spi_csn),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_mosi),
    .reg_sel(reg_sel),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .smp_valid(smp_valid),
    .smp_a0(smp_a0),
    .smp_a1(smp_a1),
    .smp_b0(smp_b0),
    .smp_b1(smp_b1),
    .smp_index(smp_index),
    .smp_epoch(smp_epoch),
    .adc_up(adc_up),
    .dco_present(dco_present)
  );

  // ADC MODEL
  // Data leaves the ADC a quarter period after each DCO edge, so the DCO is
  // centred in the bit. The DCO phase wanders as a triangle against the
  // sample clock.
  function automatic real wander(input int sample);
    real position;
    position = real'(sample % drift_samples) / real'(drift_samples);
    return drift_ps * (position < 0.5 ? 2.0 * position : 2.0 - 2.0 * position);
  endfunction

  task automatic send_bits(input int sample, input bit second);
    logic [9:0] a, b;
    {a, b} = codes[sample];
    for (int lane = 0; lane < 5; lane++) begin
      adc_d[lane] = a[2 * lane + (second ? 0 : 1)];
      adc_d[5 + lane] = b[2 * lane + (second ? 0 : 1)];
    end
    adc_fco = (second ? 1'b0 : 1'b1) ^ (sample == glitch_sample && !second);
  endtask

  real rise_time [0:65535];
  real period_of [0:65535];

  function automatic bit dco_lost(input int sample);
    return sample >= loss_start && sample < loss_start + loss_length;
  endfunction

  initial begin
    real start;
    if ($value$plusargs("skew=%f", data_skew)) ;
    start = 200000.0;
    for (int sample = 0; sample < samples; sample++) begin
      period_of[sample] = (sample >= slow_start && sample < slow_start + slow_length) ? 6312.5 : 6250.0;
      rise_time[sample] = start + 500.0 + wander(sample);
      start = start + period_of[sample];
    end
    timing_ready = 1'b1;
  end

  // DCO
  initial begin
    wait (timing_ready);
    for (int sample = 0; sample < samples; sample++) begin
      adc_sample = sample;
      #(rise_time[sample] - $realtime);
      if (!dco_lost(sample)) adc_dco = 1'b1;
      #(period_of[sample] / 2.0);
      adc_dco = 1'b0;
    end
  end

  // DATA AND FCO
  initial begin
    wait (timing_ready);
    for (int sample = 0; sample < samples; sample++) begin
      #(rise_time[sample] + period_of[sample] / 4.0 + data_skew - $realtime);
      if (!dco_lost(sample)) send_bits(sample, 1'b0);
      #(period_of[sample] / 2.0);
      if (!dco_lost(sample)) send_bits(sample, 1'b1);
    end
  end

  // REGISTER ACCESS
  task automatic reg_write(input logic [5:0] address, input logic [31:0] data);
    @(posedge clk_proc);
    reg_sel <= 1'b1;
    reg_we <= 1'b1;
    reg_addr <= address;
    reg_wdata <= data;
    @(posedge clk_proc);
    reg_sel <= 1'b0;
    reg_we <= 1'b0;
  endtask

  task automatic reg_read(input logic [5:0] address, output logic [31:0] data);
    @(posedge clk_proc);
    reg_sel <= 1'b1;
    reg_we <= 1'b0;
    reg_addr <= address;
    @(posedge clk_proc);
    reg_sel <= 1'b0;
    @(negedge clk_proc);
    data = reg_rdata;
  endtask

  // SPI LOOPBACK CHECK
  logic [23:0] spi_seen = '0;
  always @(posedge spi_sclk) if (!spi_csn) spi_seen <= {spi_seen[22:0], spi_mosi};

  // STREAM LOG
  int log_file;
  longint cycle = 0;
  always @(posedge clk_proc) begin
    cycle <= cycle + 1;
    if (smp_valid)
      $fdisplay(log_file, "word %0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle, adc_sample, smp_epoch,
                smp_index, smp_a0, smp_a1, smp_b0, smp_b1, adc_up);
  end

  logic up_last = 0;
  always @(posedge clk_proc) begin
    up_last <= adc_up;
    if (adc_up != up_last) $fdisplay(log_file, "up %0d %0d %0d", cycle, adc_sample, adc_up);
  end

  initial begin
    logic [31:0] value;
    if ($value$plusargs("vectors=%s", vectors)) ;
    if ($value$plusargs("log=%s", log_name)) ;
    if ($value$plusargs("samples=%d", samples)) ;
    $readmemh(vectors, codes);
    log_file = $fopen(log_name, "w");

    #100000 ext_rst_n = 1;

    // SPI frame with the miso pin looped back to mosi
    wait (!rst_proc);
    reg_write(6'h08, 32'h0014_01A5);
    repeat (400) @(posedge clk_proc);
    reg_read(6'h08, value);
    $fdisplay(log_file, "spi %0d %0d", spi_seen, value);

    // host moves the delay of data lane 3
    wait (adc_sample >= delay_sample);
    reg_write(6'h13, 32'd12);

    // counters before the clk_proc reset clears them
    wait (adc_sample >= proc_reset_sample - 100);
    reg_read(6'h03, value);
    $fdisplay(log_file, "faults %0d", value);
    reg_read(6'h04, value);
    $fdisplay(log_file, "retrains %0d", value);
    reg_read(6'h05, value);
    $fdisplay(log_file, "dco_losses %0d", value);
    reg_read(6'h13, value);
    $fdisplay(log_file, "delay3 %0d", value);

    // clk_proc reset alone, then a tap write in the first cycle after it
    wait (adc_sample >= proc_reset_sample);
    @(posedge usb_clk) soft_reset[0] = 1'b1;
    repeat (4) @(posedge usb_clk);
    soft_reset[0] = 1'b0;
    @(negedge rst_proc);
    reg_sel <= 1'b1;
    reg_we <= 1'b1;
    reg_addr <= 6'h13;
    reg_wdata <= 32'd5;
    @(posedge clk_proc);
    reg_sel <= 1'b0;
    reg_we <= 1'b0;
    reg_read(6'h13, value);
    $fdisplay(log_file, "first_write %0d", value);

    wait (adc_sample >= samples - 1);
    reg_read(6'h01, value);
    $fdisplay(log_file, "status %0d", value);
    $fclose(log_file);
    $finish;
  end

endmodule
