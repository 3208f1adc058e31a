// Script-driven testbench of the SDRAM capture against the behavioral SDRAM.
`timescale 1ps/1ps
module tb_sdram;

  parameter int INIT_CYCLES = 2000;
  parameter longint POWER_UP = 20_000_000;
  parameter longint PIN_DELAY = 3000;           // output cell and trace to the device pins
  parameter longint RETURN_DELAY = 500;         // trace back from the device
  parameter longint READ_CLOCK_LAG = 7500;      // clk_sdram_rd behind clk_sdram
  parameter int STIMULUS_LINES = 65536;

  // CLOCKS
  logic clk_proc = 0;
  logic clk_sdram = 0;
  logic clk_sdram_rd = 0;
  logic clk_usb = 0;
  bit pll_running = 1;

  initial forever begin
    #6250;
    if (pll_running) clk_proc = !clk_proc;
  end

  initial forever begin
    #5000;
    if (pll_running) clk_sdram = !clk_sdram;
  end

  always @(clk_sdram) clk_sdram_rd <= #(READ_CLOCK_LAG) clk_sdram;

  initial forever #5015 clk_usb = !clk_usb;

  // RESETS
  bit proc_reset_request = 1;
  bit sdram_reset_request = 1;
  bit usb_reset_request = 1;
  bit pll_lost = 0;
  logic rst_proc, rst_sdram, rst_usb;

  reset_sync proc_reset (.clk(clk_proc), .rst_in(proc_reset_request || pll_lost), .rst_out(rst_proc));
  reset_sync sdram_reset (.clk(clk_sdram), .rst_in(sdram_reset_request || pll_lost), .rst_out(rst_sdram));
  reset_sync usb_reset (.clk(clk_usb), .rst_in(usb_reset_request), .rst_out(rst_usb));

  // DEVICE UNDER TEST
  logic reg_sel = 0, reg_we = 0;
  logic [5:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic [31:0] reg_rdata;
  logic [1:0][1:0] lane_valid = '0;
  logic [1:0][1:0][15:0] lane_tie = '0;
  logic [1:0][1:0][39:0] lane_ideal = '0;
  logic [1:0][1:0] lane_ok = '0;
  logic [1:0][1:0] chan_ok = '0;
  logic [1:0] frame_arm = '0;
  logic [1:0][15:0] frame_start = '0;
  logic sdram_ready;
  logic read_request = 0;
  logic [3:0] read_tag = 0;
  logic [23:0] read_address = 0;
  logic [23:0] read_count = 0;
  logic read_word_valid, read_word_end;
  logic [3:0] read_word_tag;
  logic [31:0] read_word_data;
  logic read_word_pop = 0;
  wire sdram_clk, sdram_cke, sdram_csn, sdram_rasn, sdram_casn, sdram_wen;
  wire [1:0] sdram_ba;
  wire [12:0] sdram_a;
  wire [3:0] sdram_dqm;
  wire [31:0] dq_fpga;

  sdram_capture #(.INIT_CYCLES(INIT_CYCLES)) dut (
    .clk_proc, .rst_proc, .reg_sel, .reg_we, .reg_addr, .reg_wdata, .reg_rdata,
    .lane_valid, .lane_tie, .lane_ideal, .lane_ok, .chan_ok, .frame_arm, .frame_start,
    .clk_usb, .rst_usb, .sdram_ready, .read_request, .read_tag, .read_address, .read_count,
    .read_word_valid, .read_word_end, .read_word_tag, .read_word_data, .read_word_pop,
    .clk_sdram, .clk_sdram_rd, .rst_sdram,
    .sdram_clk, .sdram_cke, .sdram_csn, .sdram_rasn, .sdram_casn, .sdram_wen, .sdram_ba, .sdram_a,
    .sdram_dqm, .sdram_dq(dq_fpga)
  );

  // BOARD
  wire m_clk, m_cke, m_csn, m_rasn, m_casn, m_wen;
  wire [1:0] m_ba;
  wire [12:0] m_a;
  wire [3:0] m_dqm;
  wire [31:0] dq_memory;
  wire fpga_drives;
  wire memory_driving;

  assign #(PIN_DELAY) {m_clk, m_cke, m_csn, m_rasn, m_casn, m_wen, m_ba, m_a, m_dqm}
    = {sdram_clk, sdram_cke, sdram_csn, sdram_rasn, sdram_casn, sdram_wen, sdram_ba, sdram_a, sdram_dqm};
  assign #(PIN_DELAY) fpga_drives = !dut.pins.dq_pad_hiz[0];
  assign #(PIN_DELAY) dq_memory = !dut.pins.dq_pad_hiz[0] ? dq_fpga : 32'hzzzz_zzzz;
  assign #(RETURN_DELAY) dq_fpga = memory_driving ? dq_memory : 32'hzzzz_zzzz;

  sdram_model #(.POWER_UP(POWER_UP)) memory (
    .clk(m_clk), .cke(m_cke), .csn(m_csn), .rasn(m_rasn), .casn(m_casn), .wen(m_wen),
    .ba(m_ba), .a(m_a), .dqm(m_dqm), .dq(dq_memory), .driving(memory_driving)
  );

  int errors = 0;
  int output_file;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR tb %0t: %s", $time, message);
  endtask

  always @(fpga_drives or memory_driving)
    if (fpga_drives && memory_driving) fail("two drivers on sdram_dq");

  always @(posedge clk_proc) if (rst_proc && reg_sel) fail("register strobe during rst_proc");

  always @(posedge clk_sdram)
    if (!rst_sdram && (^{dut.cke, dut.command, dut.dq_oe}) === 1'bx) fail($sformatf("unknown SDRAM control output %b %b %b", dut.cke, dut.command, dut.dq_oe));

  // GRANT AFTER THE LAST WORD
  // Every word popped under a grant must be stored in the device by the time
  // that grant falls, unless rst_sdram took it away.
  int popped = 0;
  int stored_before = 0;

  always @(posedge clk_sdram) if (!rst_sdram && dut.controller.write_pop) popped++;

  always @(posedge dut.controller.grant) begin
    popped = 0;
    stored_before = memory.write_words;
  end

  always @(negedge dut.controller.grant)
    if (!rst_sdram && memory.write_words - stored_before != popped)
      fail($sformatf("grant fell with %0d of %0d popped words in the device", memory.write_words - stored_before, popped));

  // FIFO LEVELS
  int capture_level_max = 0;
  int read_level_max = 0;

  always @(posedge clk_sdram) begin
    if (!rst_sdram && int'(dut.capture_fifo.rd_level) > capture_level_max) capture_level_max = dut.capture_fifo.rd_level;
    if (!rst_sdram && int'(dut.read_level) > read_level_max) read_level_max = dut.read_level;
  end

  // LANE PLAYER
  // Line layout: [0] in valid, [1] in ok, [2] in chan_ok, [3] out valid, [4] out ok, [5] out chan_ok,
  // [6] frame_arm, [23:8] frame_start, [39:24] in tie, [79:40] in ideal, [95:80] out tie, [135:96] out ideal.
  logic [135:0] stimulus [STIMULUS_LINES];
  int play_index = 0;
  int play_end = 0;
  int play_lane = 0;
  int played = 0;
  bit playing = 0;
  bit play_request = 0;
  int play_first, play_count, play_lane_next;

  always @(posedge clk_proc) begin
    logic [135:0] line;
    if (play_request) begin
      play_index <= play_first;
      play_end <= play_first + play_count;
      play_lane <= play_lane_next;
      played <= 0;
      playing <= 1;
      play_request = 0;
      line = '0;
      line[2] = 1'b1;
      line[5] = 1'b1;
    end else if (playing && play_index < play_end) begin
      line = stimulus[play_index];
      play_index <= play_index + 1;
      played <= played + 1;
    end else begin
      line = '0;
      line[2] = 1'b1;
      line[5] = 1'b1;
      if (playing) playing <= 0;
    end
    for (int l = 0; l < 2; l++) begin
      // the other lane carries a scrambled copy, so a wrong lane select shows
      logic [135:0] lane_line;
      lane_line = l == play_lane ? line : {~line[135:8], line[7:0] ^ 8'h09};
      lane_valid[l] <= {lane_line[3], lane_line[0]};
      lane_ok[l] <= {lane_line[4], lane_line[1]};
      chan_ok[l] <= {lane_line[5], lane_line[2]};
      frame_arm[l] <= lane_line[6];
      frame_start[l] <= lane_line[23:8];
      lane_tie[l] <= {lane_line[95:80], lane_line[39:24]};
      lane_ideal[l] <= {lane_line[135:96], lane_line[79:40]};
    end
  end

  // REGISTER ACCESS
  task automatic register_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    @(posedge clk_proc);
    reg_sel <= 1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    @(posedge clk_proc);
    reg_sel <= 0;
    reg_we <= 0;
    #1;
    read_data = reg_rdata;
  endtask

  // HOST READS
  // Words are popped the way the bridge would: only while sdram_ready holds,
  // with pauses chosen by the script, and words of another tag are dropped.
  int read_stall = 0;
  int cut_after = -1;
  bit read_busy = 0;

  task automatic host_read(input int address, input int count_m1, input int tag);
    int words;
    int stale;
    bit finished;
    int seed;
    logic [31:0] data [$];
    seed = tag * 7919 + address;
    words = 0;
    stale = 0;
    finished = 0;
    read_busy = 1;
    @(negedge clk_usb);
    if (!sdram_ready || rst_usb) begin
      $fdisplay(output_file, "READ %0d REFUSED 0", tag);
      read_busy = 0;
      return;
    end
    read_request = 1;
    read_tag = 4'(tag);
    read_address = 24'(address);
    read_count = 24'(count_m1);
    while (!finished) begin
      @(negedge clk_usb);
      read_word_pop = 0;
      if (!sdram_ready) begin
        $fdisplay(output_file, "READ %0d ABORTED %0d", tag, words);
        finished = 1;
      end else if (cut_after >= 0 && words >= cut_after) begin
        // a bridge reset drops the request at once
        read_request = 0;
        usb_reset_request = 1;
        #200_000;
        usb_reset_request = 0;
        $fdisplay(output_file, "READ %0d CUT %0d", tag, words);
        cut_after = -1;
        read_busy = 0;
        return;
      end else if (read_word_valid && (read_stall == 0 || $urandom(seed) % 4 != 0)) begin
        seed++;
        read_word_pop = 1;
        if (read_word_tag != 4'(tag)) stale++;
        else if (read_word_end) begin
          $fdisplay(output_file, "READ %0d STATUS %0d %0d", tag, read_word_data[7:0], words);
          finished = 1;
        end else begin
          data.push_back(read_word_data);
          words++;
        end
      end
    end
    @(negedge clk_usb);
    read_word_pop = 0;
    read_request = 0;
    foreach (data[i]) $fdisplay(output_file, "W %08h", data[i]);
    if (stale != 0) $fdisplay(output_file, "STALE %0d", stale);
    cut_after = -1;
    read_busy = 0;
  endtask

  // SCRIPT
  string script_name, stimulus_name, output_name;
  int script;
  logic [8*200-1:0] line;
  logic [8*12-1:0] op;
  int arg1, arg2, arg3, arg4;
  logic [31:0] value;

  initial begin
    if (!$value$plusargs("script=%s", script_name)) $fatal(1, "no script");
    if (!$value$plusargs("out=%s", output_name)) $fatal(1, "no output file");
    if ($value$plusargs("stimulus=%s", stimulus_name)) $readmemh(stimulus_name, stimulus);
    output_file = $fopen(output_name, "w");
    script = $fopen(script_name, "r");
    if (script == 0) $fatal(1, "cannot open the script");

    #100_000;
    proc_reset_request = 0;
    sdram_reset_request = 0;
    usb_reset_request = 0;

    while ($fgets(line, script)) begin
      arg1 = 0; arg2 = 0; arg3 = 0; arg4 = 0;
      op = 0;
      void'($sscanf(line, "%s %d %d %d %d", op, arg1, arg2, arg3, arg4));
      case (op)
        "W": register_access(1, 6'(arg1), 32'(arg2), value);
        "R": begin
          register_access(0, 6'(arg1), 0, value);
          $fdisplay(output_file, "REG %0d %0d", arg1, value);
        end
        "POLL": begin
          // address, mask, value, timeout in us
          longint limit;
          limit = $time + longint'(arg4) * 1_000_000;
          do begin
            while (rst_proc) @(posedge clk_proc);
            register_access(0, 6'(arg1), 0, value);
          end while ((value & arg2) != arg3 && $time < limit);
          if ((value & arg2) != arg3) fail($sformatf("poll of %0d timed out at %h", arg1, value));
        end
        "PLAY": begin
          play_first = arg1;
          play_count = arg2;
          play_lane_next = arg3;
          play_request = 1;
          wait (!play_request);
          #1;
        end
        "WAITPLAY": begin
          while (!(playing && played == arg1) && (playing || play_request)) @(posedge clk_proc);
          if (played != arg1) fail("the stimulus ended before WAITPLAY");
        end
        "WAITNS": #(longint'(arg1) * 1000);
        "RESET": begin
          if (arg1 == 0) proc_reset_request = 1;
          if (arg1 == 1) sdram_reset_request = 1;
          if (arg1 == 2) usb_reset_request = 1;
          #(longint'(arg2) * 1000);
          proc_reset_request = 0;
          sdram_reset_request = 0;
          usb_reset_request = 0;
        end
        // the next access then lands in the first cycle after the release
        "WAITRESET": begin
          if (arg1 == 0) wait (!rst_proc);
          if (arg1 == 1) wait (!rst_sdram);
          if (arg1 == 2) wait (!rst_usb);
        end
        "PLL": begin
          pll_lost = 1;
          #20_000;
          pll_running = 0;
          #(longint'(arg1) * 1000);
          pll_running = 1;
          #200_000;
          pll_lost = 0;
        end
        "READ": begin
          read_stall = arg4;
          host_read(arg1, arg2, arg3);
        end
        "READBG": begin
          read_stall = arg4;
          fork host_read(arg1, arg2, arg3); join_none
          #1;
        end
        "READCUT": begin
          cut_after = arg4;
          host_read(arg1, arg2, arg3);
        end
        "JOINREAD": wait (!read_busy);
        "STATS": $fdisplay(output_file, "STATS %0d %0d %0d %0d %0d %0d %0d %0d",
                           memory.errors + errors, memory.refreshes, memory.initializations,
                           capture_level_max, read_level_max, memory.longest_write_gap, memory.write_words,
                           memory.longest_refresh_gap / 1000);
        default: ;
      endcase
    end
    $fdisplay(output_file, "END %0d", memory.errors + errors);
    $fclose(output_file);
    $finish;
  end

  initial begin
    #3_000_000_000;
    $display("ERROR tb: watchdog");
    $fdisplay(output_file, "END -1");
    $fclose(output_file);
    $finish;
  end

endmodule
