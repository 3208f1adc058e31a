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
  logic clk_usb = 0, clk_proc = 0;
  logic proc_running = 1;

  always #5 clk_usb = ~clk_usb;
  always #6.25 if (proc_running) clk_proc = ~clk_proc;

  // RESETS
  // rst_proc follows the top: asserted at once by a soft reset, a lost PLL or
  // the script, and released on clk_proc.
  logic usb_reset_request = 1;
  logic proc_reset_request = 1;
  logic pll_lock = 1;
  logic rst_usb, rst_proc;
  logic [4:0] soft_reset;

  reset_sync usb_reset (.clk(clk_usb), .rst_in(usb_reset_request), .rst_out(rst_usb));
  reset_sync proc_reset (.clk(clk_proc), .rst_in(proc_reset_request || soft_reset[0] || !pll_lock),
                         .rst_out(rst_proc));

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

  host_bridge #(.FFT_LOG2N(FFT_LOG2N)) dut (
    .clk_usb, .rst_usb,
    .usb_data_in, .usb_be_in, .usb_rxf_n, .usb_txe_n,
    .usb_data_out, .usb_be_out, .usb_data_oe, .usb_oe_n, .usb_rd_n, .usb_wr_n, .usb_siwu_n, .usb_reset_n,
    .soft_reset,
    .pll_lock, .dco_present(2'b11), .adc_up(2'b11),
    .clk_proc, .rst_proc,
    .reg_sel, .reg_we, .reg_addr, .reg_wdata, .reg_rdata,
    .spectrum_rd_en, .spectrum_bin, .spectrum_valid,
    .spectrum_cross_re, .spectrum_cross_im, .spectrum_power
  );

  // REGISTER UNITS
  // Ten regions of 64 words each, with no reset so that a late or repeated
  // write stays visible. Word 63 of the transfer region counts the writes.
  logic [31:0] unit_memory [10][64];
  int write_count = 0;

  initial
    for (int region = 0; region < 10; region++)
      for (int offset = 0; offset < 64; offset++)
        unit_memory[region][offset] = 32'hA500_0000 ^ (region << 8) ^ offset;

  for (genvar region = 0; region < 13; region++) begin : units
    always @(posedge clk_proc) begin
      if (reg_sel[region] && region < 10) begin
        if (reg_we) begin
          write_count <= write_count + 1;
          if (!(region == 9 && reg_addr == 63)) unit_memory[region][reg_addr] <= reg_wdata;
        end
        reg_rdata[region] <= (region == 9 && reg_addr == 63) ? write_count : unit_memory[region][reg_addr];
      end else if (reg_sel[region]) begin
        fail($sformatf("strobe of region %0d, which is not built", region));
      end
      if (reg_sel[region] && rst_proc) fail("register strobe during rst_proc");
    end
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

  for (genvar channel = 0; channel < 4; channel++) begin : accumulators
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

  always @(posedge clk_usb) begin
    if (!pin_rd_n && !pin_rxf_n) begin
      if (pin_oe_n) fail("word read while usb_oe_n is high");
      void'(rx_queue.pop_front());
    end
    pin_rxf_n <= rx_queue.size() == 0 || $urandom_range(99) < rx_gap_percent;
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
    if (txe_hold > 0) begin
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
    $fdisplay(out_file, "E %s", action);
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
    else if (action == "pll_lose") begin pll_lock = 0; proc_running = 0; end
    else if (action == "pll_lock") begin proc_running = 1; pll_lock = 1; end
    else fail({"unknown action ", action});
  endtask

  // counted in the words that the engine has passed on from the next stream
  logic [3:0] trigger_tag;
  always @(posedge clk_usb)
    if (trigger_words >= 0 && dut.usb.engine.state == dut.usb.engine.STREAM
        && dut.request_tag != trigger_tag && dut.usb.engine.words_real >= trigger_words) begin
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
        trigger_words = value;
      end
      else if (operation == "stop_on_request") stop_on_request = 1;
      else if (operation == "reset_on_answer") reset_on_answer = 1;
      else if (operation == "stalls") begin
        code = $fscanf(file, "%d %d", rx_gap_percent, tx_stall_percent);
      end
      else if (operation == "mark") begin
        code = $fscanf(file, "%s", text);
        $fdisplay(out_file, "M %s %0d", text, received);
      end
      else fail({"unknown script operation ", operation});
    end

    repeat (50) @(posedge clk_usb);
    $fdisplay(out_file, "C writes %0d", write_count);
    $fdisplay(out_file, "C refused %0d", refused_words);
    $fdisplay(out_file, "D errors %0d", errors);
    $fclose(out_file);
    $finish;
  end

endmodule
