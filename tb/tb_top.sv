// Top-level testbench of jta_top, run from a case directory.
`timescale 1ps / 1ps
module tb_top;

  parameter int FFT_LOG2N = 8;
  parameter int SDRAM_STORED_BITS = 16;

  localparam int SAMPLE_HALF_PS = 3125;
  localparam int USB_HALF_PS = 5000;

  // PINS
  logic clk_sample = 0;
  logic usb_clk = 0;
  logic ext_rst_n = 0;
  logic adc0_dco, adc0_fco, adc1_dco, adc1_fco;
  logic [9:0] adc0_d, adc1_d;
  logic adc0_spi_sclk, adc0_spi_csn, adc0_spi_mosi;
  logic adc1_spi_sclk, adc1_spi_csn, adc1_spi_mosi;
  logic [13:0] dac_d;
  logic dac_clk, dac_sleep;
  logic [5:0] fe_ctrl;
  logic [3:0] led;
  logic [4:0] status_led;
  logic sdram_clk, sdram_cke, sdram_csn, sdram_rasn, sdram_casn, sdram_wen;
  logic [1:0] sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0] sdram_dqm;
  wire [31:0] sdram_dq;
  wire [31:0] usb_data;
  wire [3:0] usb_be;
  logic usb_txe_n, usb_rxf_n, usb_wr_n, usb_rd_n, usb_oe_n, usb_siwu_n, usb_reset_n;
  wire usb_wakeup_n;

  pullup (usb_wakeup_n);

  jta_top #(.FFT_LOG2N(FFT_LOG2N)) dut (.*, .adc0_spi_miso(1'b0), .adc1_spi_miso(1'b0));

  // CLOCKS
  bit sample_running = 1;
  bit usb_running = 1;

  always begin
    #(SAMPLE_HALF_PS);
    clk_sample = sample_running ? !clk_sample : 1'b0;
  end

  initial begin
    #1700;
    forever begin
      #(USB_HALF_PS);
      usb_clk = usb_running ? !usb_clk : 1'b0;
    end
  end

  // SOURCES AND MONITORS
  adc_source adc0 (.dco(adc0_dco), .fco(adc0_fco), .d(adc0_d));
  adc_source adc1 (.dco(adc1_dco), .fco(adc1_fco), .d(adc1_d));

  // The PLL model starts each output CPHASE VCO periods after its input edge, so clk_usb
  // (CLKOS, 15 ns) sits half a period off usb_clk and the image would see the chip's outputs early.
  // The chip model therefore runs on the image's own bridge clock, one period less 50 ps
  // late. Each side then sees the other's outputs one edge after they change, as with
  // the common edge that the zero-delay feedback of the real PLL gives.
  logic chip_clk = 0;

  always @(posedge dut.clk_usb) begin
    chip_clk <= #9950 1'b1;
    chip_clk <= #14950 1'b0;
  end

  host_chip chip (
    .usb_clk(chip_clk), .usb_data, .usb_be, .usb_rxf_n, .usb_txe_n, .usb_oe_n, .usb_rd_n, .usb_wr_n
  );

  // DAC AND SDRAM PINS
  // The DAC word is taken at the falling edge of the forwarded clock, half a period
  // away from the rising edge on which both the word and the clock change.
  int dac_dump = 0;
  int sdram_dump = 0;
  int sdram_summary;

  // A random start of dac_clk here can make a falling edge at time zero, which is no DAC word
  always @(negedge dac_clk) if (dac_dump != 0 && $time > 0) $fdisplay(dac_dump, "%0d", dac_d);

  always @(posedge sdram_clk)
    if (sdram_dump != 0 && sdram_csn === 1'b0)
      $fdisplay(sdram_dump, "%0t %b%b%b %h %h", $time, sdram_rasn, sdram_casn, sdram_wen, sdram_ba, sdram_a);

  // SDRAM DEVICE
  sdram_board #(.STORED_BITS(SDRAM_STORED_BITS)) board (
    .sdram_clk, .sdram_cke, .sdram_csn, .sdram_rasn, .sdram_casn, .sdram_wen, .sdram_ba, .sdram_a, .sdram_dqm,
    .sdram_dq
  );

  // UNKNOWN OUTPUTS
  // Armed by +xcheck=US, that long after the board reset ends. Only a four-state
  // simulator can see an unknown here. The reduction XOR is unknown when any bit is,
  // and stands in for $isunknown, which Icarus gets wrong on a concatenation.
  bit xcheck_armed = 0;
  int xcheck_us;

  initial if ($value$plusargs("xcheck=%d", xcheck_us)) begin
    wait (ext_rst_n);
    #(longint'(xcheck_us) * 1000000);
    xcheck_armed = 1;
  end

  always @(posedge clk_sample or posedge usb_clk) if (xcheck_armed) begin
    if ((^{usb_wr_n, usb_rd_n, usb_oe_n, usb_siwu_n, usb_reset_n}) === 1'bx)
      fail("unknown bridge control output");
    if ((^{sdram_cke, sdram_csn, sdram_rasn, sdram_casn, sdram_wen}) === 1'bx)
      fail("unknown SDRAM control output");
    if ((^{dac_sleep, fe_ctrl, led, status_led}) === 1'bx)
      fail("unknown board control output");
    if ((^{adc0_spi_sclk, adc0_spi_csn, adc1_spi_sclk, adc1_spi_csn}) === 1'bx)
      fail("unknown ADC SPI control output");
    if ((^dac_d) === 1'bx)
      fail("unknown DAC code");
  end

  // RESET RELEASE
  // The script can wait for the end of a domain reset and then access that domain at
  // once. The ADC domains are accessed by their own sample stream, so they do not wait.
  task automatic wait_release(input int domain);
    case (domain)
      0: @(negedge dut.rst_proc);
      3: @(negedge dut.rst_dac);
      4: @(negedge dut.rst_sdram);
      5: @(negedge dut.rst_usb);
      default: ;
    endcase
  endtask

  // CASE SCRIPT
  string case_dir;
  string dump_dir;
  int host_dump;
  int errors = 0;

  // Expected responses in command order, one entry in each queue. A status, length
  // or final status of -1 takes any value.
  int expected_opcode [$];
  int expected_tag [$];
  int expected_status [$];
  int expected_length [$];
  int expected_final [$];

  task automatic expect_response(input int opcode, input int tag, input int status, input int length,
                                 input int final_status);
    expected_opcode.push_back(opcode);
    expected_tag.push_back(tag);
    expected_status.push_back(status);
    expected_length.push_back(length);
    expected_final.push_back(final_status);
  endtask

  int current_opcode, current_tag, current_status, current_length, current_final;

  task automatic next_expected();
    current_opcode = expected_opcode.pop_front();
    current_tag = expected_tag.pop_front();
    current_status = expected_status.pop_front();
    current_length = expected_length.pop_front();
    current_final = expected_final.pop_front();
  endtask

  task automatic fail(input string message);
    if (errors < 20) $display("%t tb_top: ERROR %s", $time, message);
    errors++;
  endtask

  // RESPONSE CHECK
  // Every response is checked for order, tag and status here. The data words go to
  // the dump for the model comparison.
  logic [31:0] word;
  int data_left = 0;
  int trailer_due = 0;

  task automatic take_header(input logic [31:0] header);
    $fdisplay(host_dump, "H %08h %0t", header, $time);
    if (header == 32'h0006_0000) begin
      while (expected_status.size() > 0 && expected_status[0] != 6) begin
        next_expected();
        $fdisplay(host_dump, "L %0d %0d", current_opcode, current_tag);
      end
      if (expected_status.size() == 0) fail("unexpected bridge reset notice");
      else next_expected();
      return;
    end
    if (expected_status.size() == 0) begin
      fail($sformatf("unexpected response %08h", header));
      return;
    end
    next_expected();
    if (header[31:28] != current_opcode || header[27:24] != current_tag)
      fail($sformatf("response %08h, expected opcode %0d tag %0d", header, current_opcode, current_tag));
    if (current_status >= 0 && header[23:16] != current_status)
      fail($sformatf("response %08h, expected status %0d", header, current_status));
    if (current_length >= 0 && header[15:0] != current_length)
      fail($sformatf("response %08h, expected length %0d", header, current_length));
    data_left = header[15:0];
    trailer_due = (header[31:28] == 3 || header[31:28] == 4) && header[23:16] == 0;
  endtask

  task automatic parse_words();
    while (chip.received() > 0) begin
      chip.take(word);
      if (data_left > 0) begin
        $fdisplay(host_dump, "D %08h", word);
        data_left--;
      end else if (trailer_due) begin
        $fdisplay(host_dump, "T %08h", word);
        trailer_due = 0;
        if (word[31:28] != current_opcode || word[27:24] != current_tag)
          fail($sformatf("trailer %08h does not match its header", word));
        if (current_final >= 0 && word[23:16] != current_final)
          fail($sformatf("trailer %08h, expected final status %0d", word, current_final));
      end else begin
        take_header(word);
      end
    end
  endtask

  always @(posedge usb_clk) parse_words();

  // A bridge reset drops the rest of a response in progress.
  task automatic abandon_response();
    parse_words();
    if (data_left > 0 || trailer_due) $fdisplay(host_dump, "A %0d", data_left);
    data_left = 0;
    trailer_due = 0;
  endtask

  task automatic drain(input int limit_us);
    longint deadline;
    deadline = $time + longint'(limit_us) * 1000000;
    while ((expected_status.size() > 0 || data_left > 0 || trailer_due) && $time < deadline)
      @(posedge usb_clk);
    if (expected_status.size() > 0 || data_left > 0 || trailer_due)
      fail($sformatf("%0d responses missing after %0d us", expected_status.size(), limit_us));
  endtask

  task automatic run_script(input string path);
    int file;
    string line;
    string command;
    int a, b, c, d, e;
    logic [31:0] value;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "tb_top: cannot open %s", path);
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%s", command) != 1 || command[0] == "#") continue;
      if (command == "word") begin
        void'($sscanf(line, "word %h", value));
        chip.push(value);
      end else if (command == "expect") begin
        void'($sscanf(line, "expect %d %d %d %d %d", a, b, c, d, e));
        expect_response(a, b, c, d, e);
      end else if (command == "wait") begin
        void'($sscanf(line, "wait %d", a));
        #(longint'(a) * 1000);
      end else if (command == "drain") begin
        void'($sscanf(line, "drain %d", a));
        drain(a);
      end else if (command == "refuse") begin
        void'($sscanf(line, "refuse %d", a));
        chip.refuse(a);
      end else if (command == "dco") begin
        void'($sscanf(line, "dco %d %d", a, b));
        if (a == 0) adc0.halted = !b;
        else adc1.halted = !b;
      end else if (command == "drift") begin
        void'($sscanf(line, "drift %d %d %d %d %d", a, b, c, d, e));
        if (a == 0) begin
          adc0.lag_ps = b; adc0.lag_min_ps = c; adc0.lag_max_ps = d; adc0.drift_samples = e;
        end else begin
          adc1.lag_ps = b; adc1.lag_min_ps = c; adc1.lag_max_ps = d; adc1.drift_samples = e;
        end
      end else if (command == "sample_clock") begin
        void'($sscanf(line, "sample_clock %d", a));
        sample_running = a != 0;
      end else if (command == "usb_clock") begin
        void'($sscanf(line, "usb_clock %d", a));
        if (a == 0) abandon_response();
        usb_running = a != 0;
      end else if (command == "notice") expect_response(0, 0, 6, 0, -1);
      else if (command == "ext_reset") begin
        void'($sscanf(line, "ext_reset %d", a));
        ext_rst_n = 0;
        #(longint'(a) * 1000);
        ext_rst_n = 1;
      end else if (command == "release") begin
        void'($sscanf(line, "release %d", a));
        wait_release(a);
      end else if (command == "end") break;
      else fail({"unknown script line: ", line});
    end
    $fclose(file);
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "tb_top: +case=DIR missing");
    if (!$value$plusargs("dump=%s", dump_dir)) dump_dir = ".";
    adc0.load({case_dir, "/adc0.hex"});
    adc1.load({case_dir, "/adc1.hex"});
    host_dump = $fopen({dump_dir, "/host.txt"}, "w");
    dac_dump = $fopen({dump_dir, "/dac.txt"}, "w");
    sdram_dump = $fopen({dump_dir, "/sdram.txt"}, "w");

    if ($test$plusargs("wave")) begin
      $dumpfile({dump_dir, "/wave.vcd"});
      $dumpvars(0, tb_top);
    end
    adc0.start = 1;
    adc1.start = 1;
    #(100_000);
    ext_rst_n = 1;

    run_script({case_dir, "/script.txt"});
    drain(200);

    errors += chip.errors + board.memory.errors + board.conflicts;
    sdram_summary = $fopen({dump_dir, "/sdram_model.txt"}, "w");
    $fdisplay(sdram_summary, "initializations %0d\nrefreshes %0d\nwrite_words %0d\nread_words %0d\nerrors %0d",
              board.memory.initializations, board.memory.refreshes, board.memory.write_words,
              board.memory.read_words, board.memory.errors + board.conflicts);
    $fclose(sdram_summary);
    $display("tb_top: %0d words to the image, %0d words from it, %0d refused", chip.words_in, chip.words_out,
             chip.words_refused);
    $display("tb_top: simulated %0d us", $time / 1000000);
    $fclose(host_dump);
    $fclose(dac_dump);
    $fclose(sdram_dump);
    if (errors == 0) $display("tb_top: PASS");
    else $display("tb_top: FAIL with %0d errors", errors);
    $finish;
  end

endmodule
