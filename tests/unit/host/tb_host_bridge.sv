// Testbench of the host bridge with a FIFO chip model and scripted host traffic.
`timescale 1ns/1ps
module tb_host_bridge;

  localparam int FFT_LOG2N = 8;
  localparam int BINS = 1 << (FFT_LOG2N - 2);

  string script_path;
  string output_path;
  int seed = 1;
  int out_file;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $fdisplay(out_file, "X %0t %s", $time, message);
    if (errors < 10) $display("ERROR %0t: %s", $time, message);
  endtask

  // CLOCKS
  logic clk_usb = 0, clk_proc = 0, clk_sdram = 0, clk_sdram_rd = 0;
  logic proc_running = 1;
  logic sdram_running = 1;

  always #5 clk_usb = ~clk_usb;
  always #6.25 if (proc_running) clk_proc = ~clk_proc;
  always #5.05 if (sdram_running) clk_sdram = ~clk_sdram;
  always @(clk_sdram) clk_sdram_rd <= #7.5 clk_sdram;

  // RESETS
  // rst_proc follows the top: asserted at once by a soft reset, a lost PLL or
  // the script, and released on clk_proc.
  logic usb_reset_request = 1;
  logic proc_reset_request = 1;
  logic sdram_reset_request = 1;
  logic pll_lock = 1;
  logic rst_usb, rst_proc, rst_sdram;
  logic [4:0] soft_reset;

  reset_sync usb_reset (.clk(clk_usb), .rst_in(usb_reset_request), .rst_out(rst_usb));
  reset_sync proc_reset (.clk(clk_proc), .rst_in(proc_reset_request || soft_reset[0] || !pll_lock),
                         .rst_out(rst_proc));
  reset_sync sdram_reset (.clk(clk_sdram), .rst_in(sdram_reset_request || soft_reset[4] || !pll_lock),
                          .rst_out(rst_sdram));

  // DEVICE UNDER TEST
  logic [31:0] usb_data_in, usb_data_out;
  logic [3:0] usb_be_in, usb_be_out;
  logic usb_rxf_n, usb_txe_n, usb_data_oe, usb_oe_n, usb_rd_n, usb_wr_n, usb_siwu_n, usb_reset_n;
  logic [12:0] reg_sel;
  logic reg_we;
  logic [5:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [12:0][31:0] reg_rdata;
  logic [3:0] spectrum_rd_en;
  logic [FFT_LOG2N-3:0] spectrum_bin;
  logic [3:0] spectrum_valid;
  logic [3:0][35:0] spectrum_cross_re, spectrum_cross_im, spectrum_power;
  logic [1:0] spectrum_hold;
  logic [3:0] spectrum_hold_ack;
  logic offset_sel, mask_sel, bus_active;
  logic [9:0] table_addr;
  logic [31:0] table_rdata;
  logic sdram_ready, read_request, read_word_valid, read_word_end, read_word_pop;
  logic [3:0] read_tag, read_word_tag;
  logic [23:0] read_address, read_count;
  logic [31:0] read_word_data;

  host_bridge #(.FFT_LOG2N(FFT_LOG2N)) dut (
    .clk_usb, .rst_usb,
    .usb_data_in, .usb_be_in, .usb_rxf_n, .usb_txe_n,
    .usb_data_out, .usb_be_out, .usb_data_oe, .usb_oe_n, .usb_rd_n, .usb_wr_n, .usb_siwu_n, .usb_reset_n,
    .soft_reset,
    .sdram_ready, .read_request, .read_tag, .read_address, .read_count,
    .read_word_valid, .read_word_end, .read_word_tag, .read_word_data, .read_word_pop,
    .pll_lock, .dco_present(2'b11), .adc_up(2'b11),
    .clk_proc, .rst_proc,
    .reg_sel, .reg_we, .reg_addr, .reg_wdata, .reg_rdata,
    .offset_sel, .mask_sel, .table_addr, .table_rdata, .bus_active,
    .spectrum_rd_en, .spectrum_bin, .spectrum_valid,
    .spectrum_cross_re, .spectrum_cross_im, .spectrum_power,
    .spectrum_hold, .spectrum_hold_ack
  );

  // REGISTER UNITS
  // Twelve regions of 64 words each and the two sweep tables, with no reset
  // so that a late or repeated write stays visible. Word 63 of the transfer
  // region counts the writes. Region 11 is the real SDRAM capture.
  logic [31:0] unit_memory [13][64];
  logic [31:0] offset_table [1024];
  logic [31:0] mask_table [256];
  int write_count = 0;
  logic [31:0] capture_rdata;

  initial begin
    for (int region = 0; region < 13; region++)
      for (int offset = 0; offset < 64; offset++)
        unit_memory[region][offset] = 32'hA500_0000 ^ (region << 8) ^ offset;
    for (int index = 0; index < 1024; index++) offset_table[index] = 32'hC100_0000 ^ index;
    for (int index = 0; index < 256; index++) mask_table[index] = 32'hC200_0000 ^ index;
  end

  always @(posedge clk_proc)
    if ((|reg_sel || offset_sel || mask_sel) && reg_we) write_count <= write_count + 1;

  logic [31:0] unit_rdata [13];

  for (genvar region = 0; region < 13; region++) begin : units
    always @(posedge clk_proc) begin
      if (reg_sel[region]) begin
        if (reg_we && !(region == 9 && reg_addr == 63)) unit_memory[region][reg_addr] <= reg_wdata;
        unit_rdata[region] <= (region == 9 && reg_addr == 63) ? write_count : unit_memory[region][reg_addr];
      end
      if (reg_sel[region] && rst_proc) fail("register strobe during rst_proc");
    end
    assign reg_rdata[region] = region == 11 ? capture_rdata : unit_rdata[region];
  end

  logic table_read = 0;
  logic [31:0] table_word;

  always @(posedge clk_proc) begin
    if (offset_sel && reg_we) offset_table[table_addr] <= reg_wdata;
    if (mask_sel && reg_we) mask_table[table_addr[7:0]] <= reg_wdata;
    if (mask_sel && table_addr[9:8] != 0) fail("mask table strobe outside 0x2000-0x20FF");
    table_read <= (offset_sel || mask_sel) && !reg_we;
    table_word <= offset_sel ? offset_table[table_addr] : mask_table[table_addr[7:0]];
    if ((offset_sel || mask_sel) && rst_proc) fail("table strobe during rst_proc");
    if (bus_active !== (|reg_sel || offset_sel || mask_sel)) fail("bus_active differs from the strobes");
    if (int'(|reg_sel) + int'(offset_sel) + int'(mask_sel) > 1 || (reg_sel & (reg_sel - 1'b1)) != 0)
      fail("two strobes at once");
  end

  assign table_rdata = table_read ? table_word : 32'd0;

  // SDRAM CAPTURE AND DEVICE
  // The capture arm can also be poked straight into its register port, so
  // that it lands inside a host read.
  logic capture_poke = 0;
  logic poke_now = 0;
  wire sdram_clk, sdram_cke, sdram_csn, sdram_rasn, sdram_casn, sdram_wen;
  wire [1:0] sdram_ba;
  wire [12:0] sdram_a;
  wire [3:0] sdram_dqm;
  wire [31:0] dq_fpga;

  always @(posedge clk_proc) begin
    poke_now <= capture_poke && !reg_sel[11];
    if (capture_poke && !reg_sel[11]) capture_poke = 0;
  end

  /* verilator lint_off PINCONNECTEMPTY */
  sdram_capture #(.INIT_CYCLES(2000)) capture (
    .clk_proc, .rst_proc,
    .reg_sel(reg_sel[11] || poke_now), .reg_we(poke_now || reg_we), .reg_addr(poke_now ? 6'd0 : reg_addr),
    .reg_wdata(poke_now ? 32'h10 : reg_wdata), .reg_rdata(capture_rdata),
    .lane_valid('0), .lane_tie('0), .lane_ideal('0), .lane_ok('0), .chan_ok('1), .frame_arm('0),
    .frame_start('0),
    .clk_usb, .rst_usb, .sdram_ready, .read_request, .read_tag, .read_address, .read_count,
    .read_word_valid, .read_word_end, .read_word_tag, .read_word_data, .read_word_pop,
    .clk_sdram, .clk_sdram_rd, .rst_sdram,
    .sdram_clk, .sdram_cke, .sdram_csn, .sdram_rasn, .sdram_casn, .sdram_wen, .sdram_ba, .sdram_a,
    .sdram_dqm, .sdram_dq(dq_fpga)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  wire m_clk, m_cke, m_csn, m_rasn, m_casn, m_wen;
  wire [1:0] m_ba;
  wire [12:0] m_a;
  wire [3:0] m_dqm;
  wire [31:0] dq_memory;
  wire fpga_drives;
  wire memory_driving;

  assign #3 {m_clk, m_cke, m_csn, m_rasn, m_casn, m_wen, m_ba, m_a, m_dqm}
    = {sdram_clk, sdram_cke, sdram_csn, sdram_rasn, sdram_casn, sdram_wen, sdram_ba, sdram_a, sdram_dqm};
  assign #3 fpga_drives = !capture.pins.dq_pad_hiz[0];
  assign #3 dq_memory = !capture.pins.dq_pad_hiz[0] ? dq_fpga : 32'hzzzz_zzzz;
  assign #0.5 dq_fpga = memory_driving ? dq_memory : 32'hzzzz_zzzz;

  // A stopped clk_sdram would miss refreshes, which this bench provokes on
  // purpose, so the refresh interval is not checked here.
  sdram_model #(.POWER_UP(20_000_000), .T_REF(64'd1_000_000_000_000)) memory (
    .clk(m_clk), .cke(m_cke), .csn(m_csn), .rasn(m_rasn), .casn(m_casn), .wen(m_wen),
    .ba(m_ba), .a(m_a), .dqm(m_dqm), .dq(dq_memory), .driving(memory_driving)
  );

  always @(fpga_drives or memory_driving)
    if (fpga_drives && memory_driving) fail("two drivers on sdram_dq");

  // Every initialization loses the contents, so the words that the host reads
  // are stored again: addresses 0 to 32767 and the last 64 of the device.
  function automatic logic [31:0] sdram_word(input logic [23:0] address);
    return 32'(address * 32'h9E37_79B1) ^ 32'h0F0F_5A5A;
  endfunction

  always @(posedge capture.init_done) begin
    for (int index = 0; index < 32768; index++) begin
      memory.memory[index] = sdram_word(24'(index));
      memory.memory_high[index] = 8'd0;
      memory.memory_written[index] = 1;
    end
    for (int index = 16'hFFC0; index < 65536; index++) begin
      memory.memory[index] = sdram_word({8'hFF, 16'(index)});
      memory.memory_high[index] = 8'hFF;
      memory.memory_written[index] = 1;
    end
  end

  // read request fields stay stable while the request is high
  logic read_request_last = 0;
  logic [51:0] read_fields_last;
  always @(posedge clk_usb) begin
    read_request_last <= read_request;
    read_fields_last <= {read_tag, read_address, read_count};
    if (read_request && read_request_last && {read_tag, read_address, read_count} != read_fields_last)
      fail("read request fields changed while the request was high");
  end

  // ACCUMULATOR READ PORTS
  function automatic logic [35:0] cross_re(input int channel, input int bin);
    return 36'(longint'(channel) * 64'sd1000000007 + longint'(bin) * 64'sd977 - 64'sd17179869184);
  endfunction
  function automatic logic [35:0] cross_im(input int channel, input int bin);
    return 36'(longint'(channel) * 64'sd3 - longint'(bin) * 64'sd123457);
  endfunction
  function automatic logic [35:0] power(input int channel, input int bin);
    return 36'(longint'(bin) * longint'(bin) * 64'sd1000 + longint'(channel));
  endfunction

  // The acknowledge comes 1 to 40 cycles after the hold, as for a completing
  // frame still in flight, and never for a channel without a result.
  logic [3:0] no_result = '0;

  always @(posedge clk_proc)
    if (spectrum_hold != 0 && (dut.proc.state == dut.proc.IDLE || dut.proc.state == dut.proc.ANSWER))
      fail("lane hold outside a spectrum read");

  for (genvar channel = 0; channel < 4; channel++) begin : accumulators
    int ack_wait;
    always @(posedge clk_proc) begin
      if (rst_proc || !spectrum_hold[channel / 2]) begin
        spectrum_hold_ack[channel] <= 1'b0;
        ack_wait <= $urandom_range(1, 40);
      end else if (!no_result[channel]) begin
        if (ack_wait == 0) spectrum_hold_ack[channel] <= 1'b1;
        else ack_wait <= ack_wait - 1;
      end
      if (spectrum_rd_en[channel] && !(spectrum_hold[channel / 2] && spectrum_hold_ack[channel]))
        fail($sformatf("accumulator %0d read without an acknowledged hold", channel));
    end

    logic [1:0] pending;
    logic [FFT_LOG2N-3:0] bin_delay [2];
    always_ff @(posedge clk_proc) begin
      pending <= {pending[0], spectrum_rd_en[channel]};
      bin_delay[0] <= spectrum_bin;
      bin_delay[1] <= bin_delay[0];
    end
    // bin N/4 arrives as 0 on the narrow port
    int bin_value;
    assign bin_value = bin_delay[1] == 0 ? BINS : int'(bin_delay[1]);
    assign spectrum_valid[channel] = pending[1];
    assign spectrum_cross_re[channel] = cross_re(channel, bin_value);
    assign spectrum_cross_im[channel] = cross_im(channel, bin_value);
    assign spectrum_power[channel] = power(channel, bin_value);
  end

  // I/O REGISTERS OF THE TOP
  logic pin_oe_n = 1, pin_rd_n = 1, pin_wr_n = 1, pin_data_oe = 0;
  logic [31:0] pin_tx_data;
  logic [3:0] pin_tx_be;
  logic pin_rxf_n = 1, pin_txe_n = 1;
  logic [31:0] pin_rx_data;

  always @(posedge clk_usb) begin
    pin_oe_n <= usb_oe_n;
    pin_rd_n <= usb_rd_n;
    pin_wr_n <= usb_wr_n;
    pin_data_oe <= usb_data_oe;
    pin_tx_data <= usb_data_out;
    pin_tx_be <= usb_be_out;
    usb_rxf_n <= pin_rxf_n;
    usb_txe_n <= pin_txe_n;
    usb_data_in <= pin_oe_n ? 32'hxxxx_xxxx : pin_rx_data;
    usb_be_in <= pin_oe_n ? 4'hx : 4'hF;
  end

  // FIFO CHIP
  logic [31:0] rx_queue [$];
  int received = 0;
  int refused_words = 0;
  int rx_gap_percent = 10;
  int tx_stall_percent = 10;
  int txe_hold = 0;
  int window_low = 0;             // periodic windows of usb_txe_n, 0 for none
  int window_high = 0;
  logic window_random = 0;        // windows of 1 to 3 low and 3 to 6 high cycles
  logic window_start = 0;
  int window_left = 0;
  int txe_high_run = 3;
  int rxf_low = 0;                // periodic windows of usb_rxf_n, 0 for none
  int rxf_high = 0;
  logic rxf_random = 0;           // windows of 1 to 3 low and 3 to 6 high cycles
  logic rxf_start = 0;
  logic rxf_open = 0;
  int rxf_left = 0;
  logic rxf_pattern;

  assign rxf_pattern = rxf_low > 0 || rxf_random;

  // timer of the read window cases
  int cycle_count = 0;
  int timer_start = 0;
  int queue_empty_cycle = 0;      // last command word taken

  always @(posedge clk_usb) cycle_count <= cycle_count + 1;

  always @(posedge clk_usb) begin
    if (!pin_rd_n && !pin_rxf_n) begin
      if (pin_oe_n) fail("word read while usb_oe_n is high");
      void'(rx_queue.pop_front());
      if (rx_queue.size() == 0) queue_empty_cycle <= cycle_count;
    end

    // The usb_rxf_n pattern runs whether or not a word is held, and like the
    // usb_txe_n pattern it begins with a high run.
    if (rxf_start) begin
      rxf_start = 0;
      rxf_open = 0;
      rxf_left = rxf_random ? $urandom_range(3, 6) : rxf_high;
    end else if (rxf_pattern) begin
      if (rxf_left > 1) rxf_left--;
      else begin
        rxf_open = !rxf_open;
        if (rxf_open) rxf_left = rxf_random ? $urandom_range(1, 3) : rxf_low;
        else rxf_left = rxf_random ? $urandom_range(3, 6) : rxf_high;
      end
    end
    pin_rxf_n <= rx_queue.size() == 0 || (rxf_pattern ? !rxf_open : $urandom_range(99) < rx_gap_percent);
    pin_rx_data <= rx_queue.size() != 0 ? rx_queue[0] : 32'hxxxx_xxxx;

    if (!pin_wr_n && pin_txe_n) refused_words <= refused_words + 1;
    if (!pin_wr_n && !pin_txe_n) begin
      if (!pin_data_oe) fail("word written while the image does not drive usb_data");
      if (pin_tx_be != 4'hF) fail("byte enables of a written word");
      $fdisplay(out_file, "W %08h", pin_tx_data);
      received <= received + 1;
    end
    if (pin_data_oe && !pin_oe_n) fail("both sides drive usb_data");

    // usb_txe_n stays high for at least three cycles once it rises
    txe_high_run <= pin_txe_n ? txe_high_run + 1 : 0;
    if (!pin_txe_n && txe_high_run > 0 && txe_high_run < 3)
      fail($sformatf("usb_txe_n high for %0d cycles", txe_high_run));

    // A window pattern begins with its high run, so that a high run of the
    // random stalls before it is never cut short.
    if (window_start) begin
      window_start <= 0;
      pin_txe_n <= 1'b1;
      window_left <= window_random ? $urandom_range(3, 6) : window_high;
    end else if (window_low > 0 || window_random) begin
      if (window_left > 1) window_left <= window_left - 1;
      else if (pin_txe_n) begin
        pin_txe_n <= 1'b0;
        window_left <= window_random ? $urandom_range(1, 3) : window_low;
      end else begin
        pin_txe_n <= 1'b1;
        window_left <= window_random ? $urandom_range(3, 6) : window_high;
      end
    end else if (txe_hold > 0) begin
      txe_hold <= txe_hold - 1;
      pin_txe_n <= 1'b1;
    end else if ($urandom_range(99) < tx_stall_percent) begin
      txe_hold <= $urandom_range(2, 9);
      pin_txe_n <= 1'b1;
    end else begin
      pin_txe_n <= 1'b0;
    end
  end

  // TRIGGERS
  // A trigger fires on an internal event so that a disturbance lands at an
  // exact point of an access.
  int trigger_words = -1;
  logic stop_on_request = 0;
  logic reset_on_answer = 0;
  string trigger_action;
  logic request_last = 0;
  logic answer_last = 0;

  always @(posedge clk_usb) begin
    request_last <= dut.request_valid;
    if (stop_on_request && dut.request_valid && !request_last) begin
      proc_running = 0;
      stop_on_request = 0;
      $fdisplay(out_file, "E clk_proc stopped on request");
    end
  end

  always @(posedge clk_proc) begin
    answer_last <= dut.answer_valid;
    if (reset_on_answer && dut.answer_valid && !answer_last) begin
      reset_on_answer = 0;
      fork begin
        proc_reset_request = 1;
        $fdisplay(out_file, "E rst_proc on answer");
        repeat (3) @(posedge clk_usb);
        proc_reset_request = 0;
      end join_none
    end
  end

  task automatic disturb(input string action);
    $fdisplay(out_file, "E %s %0t", action, $time);
    if (action == "proc_stop") proc_running = 0;
    else if (action == "proc_start") proc_running = 1;
    else if (action == "proc_reset") proc_reset_request = 1;
    else if (action == "proc_release") proc_reset_request = 0;
    else if (action == "proc_pulse")
      // lands on the next access in flight
      fork begin
        while (!dut.request_valid) @(posedge clk_usb);
        repeat ($urandom_range(0, 6)) @(posedge clk_usb);
        proc_reset_request = 1;
        repeat (40) @(posedge clk_usb);
        proc_reset_request = 0;
      end join_none
    else if (action == "usb_reset") usb_reset_request = 1;
    else if (action == "usb_release") usb_reset_request = 0;
    // Pins of the SDRAM change on a reset without a clock edge, so the resets
    // and stops are placed on a rising edge of clk_sdram, half a cycle from
    // the rising edge of the forwarded clock.
    else if (action == "pll_lose")
      fork begin
        @(posedge clk_sdram);
        pll_lock = 0;
        proc_running = 0;
        sdram_running = 0;
      end join_none
    else if (action == "pll_lock") begin proc_running = 1; sdram_running = 1; pll_lock = 1; end
    else if (action == "sdram_pulse")
      fork begin
        @(posedge clk_sdram);
        sdram_reset_request = 1;
        repeat (40) @(posedge clk_usb);
        sdram_reset_request = 0;
      end join_none
    else if (action == "sdram_stop") fork begin @(posedge clk_sdram); sdram_running = 0; end join_none
    else if (action == "sdram_start") sdram_running = 1;
    else if (action == "capture_arm") capture_poke = 1;
    else fail({"unknown action ", action});
  endtask

  // counted in the words that the engine has passed on from the next stream
  logic [3:0] trigger_tag;
  logic [3:0] trigger_read_tag;
  always @(posedge clk_usb)
    if (trigger_words >= 0 && dut.usb.engine.state == dut.usb.engine.STREAM
        && (dut.request_tag != trigger_tag || read_tag != trigger_read_tag)
        && dut.usb.engine.words_real >= trigger_words) begin
      trigger_words = -1;
      disturb(trigger_action);
    end

  // RELEASE TRACE
  // Note the first clk_proc edge after rst_proc falls, for the access-after-reset cases.
  logic rst_proc_last = 1;
  always @(posedge clk_proc) begin
    rst_proc_last <= rst_proc;
    if (rst_proc_last && !rst_proc) $fdisplay(out_file, "E rst_proc released");
  end

  // SCRIPT
  initial begin
    int file;
    string operation;
    string text;
    int value;
    int code;
    int deadline;
    int start_count;
    int cycles;

    if (!$value$plusargs("script=%s", script_path)) $fatal(1, "no +script");
    if (!$value$plusargs("out=%s", output_path)) $fatal(1, "no +out");
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    out_file = $fopen(output_path, "w");
    file = $fopen(script_path, "r");
    if (file == 0) $fatal(1, "cannot open %s", script_path);

    repeat (4) @(posedge clk_usb);
    usb_reset_request = 0;
    proc_reset_request = 0;
    sdram_reset_request = 0;

    while (!$feof(file)) begin
      code = $fscanf(file, "%s", operation);
      if (code != 1) break;
      if (operation == "cmd") begin
        code = $fscanf(file, "%h", value);
        @(negedge clk_usb);
        rx_queue.push_back(value);
      end
      else if (operation == "wait_words") begin
        code = $fscanf(file, "%d", value);
        deadline = 200000;
        while (received < value && deadline > 0) begin
          @(posedge clk_usb);
          deadline--;
        end
        if (deadline == 0) fail($sformatf("waited in vain for %0d words, have %0d", value, received));
      end
      else if (operation == "wait_words_within") begin
        code = $fscanf(file, "%d %d", value, deadline);
        start_count = received;
        cycles = 0;
        while (received < value && cycles < deadline) begin
          @(posedge clk_usb);
          cycles++;
        end
        $fdisplay(out_file, "T %0d words in %0d cycles", received - start_count, cycles);
        if (received < value)
          fail($sformatf("%0d of %0d words within %0d cycles", received, value, deadline));
      end
      else if (operation == "wait_usb") begin
        code = $fscanf(file, "%d", value);
        repeat (value) @(posedge clk_usb);
      end
      else if (operation == "wait_reset") begin
        deadline = 200000;
        while (!rst_usb && deadline > 0) begin
          @(posedge clk_usb);
          deadline--;
        end
        if (deadline == 0) fail("rst_usb never asserted");
      end
      else if (operation == "wait_proc_release") begin
        deadline = 200000;
        while (!rst_proc && deadline > 0) begin
          @(posedge clk_usb);
          deadline--;
        end
        while (rst_proc && deadline > 0) begin
          @(posedge clk_usb);
          deadline--;
        end
        if (deadline == 0) fail("rst_proc never released");
      end
      else if (operation == "settle") begin
        // every command answered and the bus quiet
        deadline = 400000;
        value = 0;
        while (value < 100 && deadline > 0) begin
          @(posedge clk_usb);
          deadline--;
          if (rx_queue.size() == 0 && dut.usb.engine.state == dut.usb.engine.IDLE && pin_wr_n
              && dut.usb.port.send_point == dut.usb.port.response_write) value++;
          else value = 0;
        end
        if (deadline == 0) fail("the bridge never settled");
      end
      else if (operation == "wait_trigger") begin
        deadline = 400000;
        while (trigger_words >= 0 && deadline > 0) begin
          @(posedge clk_usb);
          deadline--;
        end
        if (deadline == 0) fail("the trigger never fired");
      end
      else if (operation == "wait_sdram_ready") begin
        deadline = 200000;
        while (!sdram_ready && deadline > 0) begin
          @(posedge clk_usb);
          deadline--;
        end
        if (deadline == 0) fail("the SDRAM never became ready");
      end
      else if (operation == "no_result") begin
        code = $fscanf(file, "%d", value);
        no_result[value] = 1;
      end
      else if (operation == "result") begin
        code = $fscanf(file, "%d", value);
        no_result[value] = 0;
      end
      else if (operation == "wait_release") begin
        // the queued words reach the bridge as soon as rst_usb falls
        while (rst_usb) @(posedge clk_usb);
      end
      else if (operation == "do") begin
        code = $fscanf(file, "%s", text);
        disturb(text);
      end
      else if (operation == "after_stream_words") begin
        code = $fscanf(file, "%d %s", value, text);
        trigger_action = text;
        trigger_tag = dut.request_tag;
        trigger_read_tag = read_tag;
        trigger_words = value;
      end
      else if (operation == "stop_on_request") stop_on_request = 1;
      else if (operation == "reset_on_answer") reset_on_answer = 1;
      else if (operation == "stalls") begin
        code = $fscanf(file, "%d %d", rx_gap_percent, tx_stall_percent);
        if (window_low > 0 || window_random) txe_hold = 3;
        window_low = 0;
        window_random = 0;
        rxf_low = 0;
        rxf_random = 0;
      end
      else if (operation == "txe_windows") begin
        code = $fscanf(file, "%d %d", window_low, window_high);
        window_random = 0;
        window_start = 1;
      end
      else if (operation == "txe_windows_random") begin
        window_random = 1;
        window_start = 1;
      end
      else if (operation == "rxf_windows") begin
        code = $fscanf(file, "%d %d", rxf_low, rxf_high);
        rxf_random = 0;
        rxf_start = 1;
      end
      else if (operation == "rxf_windows_random") begin
        rxf_random = 1;
        rxf_start = 1;
      end
      else if (operation == "timer_start") timer_start = cycle_count;
      else if (operation == "wait_words_timed") begin
        code = $fscanf(file, "%d %d", value, deadline);
        while (received < value && cycle_count - timer_start < deadline) @(posedge clk_usb);
        if (rx_queue.size() == 0)
          $fdisplay(out_file, "T %0d words at %0d cycles, last command word taken at %0d", received,
                    cycle_count - timer_start, queue_empty_cycle - timer_start);
        else
          $fdisplay(out_file, "T %0d words at %0d cycles, %0d command words not taken", received,
                    cycle_count - timer_start, rx_queue.size());
        if (received < value)
          fail($sformatf("%0d of %0d words within %0d cycles of the timer", received, value, deadline));
      end
      else if (operation == "mark") begin
        code = $fscanf(file, "%s", text);
        $fdisplay(out_file, "M %s %0d %0t", text, received, $time);
      end
      else fail({"unknown script operation ", operation});
    end

    repeat (50) @(posedge clk_usb);
    $fdisplay(out_file, "C writes %0d", write_count);
    $fdisplay(out_file, "C refused %0d", refused_words);
    $fdisplay(out_file, "D errors %0d sdram %0d", errors, memory.errors);
    $fclose(out_file);
    $finish;
  end

endmodule
