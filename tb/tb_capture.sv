// Full-length capture of one lane at the highest edge rate into the SDRAM device.
`timescale 1ps / 1ps
module tb_capture;

  int length_log2 = 24;                         // pairs to capture, 2^24 fills the device
  parameter int EDGE_CYCLES = 2;                // clk_proc cycles per edge of each channel
  parameter int FRAME_EDGES = 4096;             // edges between two frame arms
  parameter int READ_WORDS = 4096;              // words of each host read

  // CLOCKS
  logic clk_proc = 0;
  logic clk_sdram = 0;
  logic clk_sdram_rd = 0;
  logic clk_usb = 0;

  always #6250 clk_proc = !clk_proc;
  always #5000 clk_sdram = !clk_sdram;
  always #5015 clk_usb = !clk_usb;

  // clk_sdram_rd lags clk_sdram by 270 degrees. It is generated on its own,
  // because Verilator 5.046 holds back a delayed assignment that is still
  // pending when its process triggers again, which gave 450 degrees.
  initial begin
    #12500;
    forever begin
      clk_sdram_rd = !clk_sdram_rd;
      #5000;
    end
  end

  // RESETS
  bit board_reset = 1;
  logic rst_proc, rst_sdram, rst_usb;

  reset_sync proc_reset (.clk(clk_proc), .rst_in(board_reset), .rst_out(rst_proc));
  reset_sync sdram_reset (.clk(clk_sdram), .rst_in(board_reset), .rst_out(rst_sdram));
  reset_sync usb_reset (.clk(clk_usb), .rst_in(board_reset), .rst_out(rst_usb));

  // DEVICE UNDER TEST
  logic reg_sel = 0, reg_we = 0;
  logic [5:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic [31:0] reg_rdata;
  logic [1:0][1:0] lane_valid = '0;
  logic [1:0][1:0][15:0] lane_tie = '0;
  logic [1:0][1:0][39:0] lane_ideal = '0;
  logic [1:0][1:0] lane_ok = '1;
  logic [1:0][1:0] chan_ok = '1;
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
  logic sdram_clk, sdram_cke, sdram_csn, sdram_rasn, sdram_casn, sdram_wen;
  logic [1:0] sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0] sdram_dqm;
  wire [31:0] sdram_dq;

  sdram_capture dut (
    .clk_proc, .rst_proc, .reg_sel, .reg_we, .reg_addr, .reg_wdata, .reg_rdata,
    .lane_valid, .lane_tie, .lane_ideal, .lane_ok, .chan_ok, .frame_arm, .frame_start,
    .clk_usb, .rst_usb, .sdram_ready, .read_request, .read_tag, .read_address, .read_count,
    .read_word_valid, .read_word_end, .read_word_tag, .read_word_data, .read_word_pop,
    .clk_sdram, .clk_sdram_rd, .rst_sdram,
    .sdram_clk, .sdram_cke, .sdram_csn, .sdram_rasn, .sdram_casn, .sdram_wen, .sdram_ba, .sdram_a,
    .sdram_dqm, .sdram_dq
  );

  // SDRAM DEVICE
  sdram_board #(.STORED_BITS(24)) board (
    .sdram_clk, .sdram_cke, .sdram_csn, .sdram_rasn, .sdram_casn, .sdram_wen, .sdram_ba, .sdram_a, .sdram_dqm,
    .sdram_dq
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("%t tb_capture: ERROR %s", $time, message);
  endtask

  // LANE RECORDS
  // Lane 0 carries one record per channel every EDGE_CYCLES cycles, edge r at
  // sample 4 r, so 40 M edges/s per channel. The output edge sits a quarter
  // sample after the input edge. The TIE word of every record is a hash of its
  // channel and edge number, so any pair can be recomputed when it is checked.
  // Lane 1 carries the complement, so a wrong lane select shows.
  function automatic logic [15:0] tie_of(input int channel, input longint edge_number);
    logic [31:0] mixed;
    mixed = 32'(edge_number) * 32'h9E37_79B1 ^ 32'(channel) * 32'h85EB_CA6B;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B_3C6D;
    return mixed[31:16] ^ mixed[15:0];
  endfunction

  function automatic logic [31:0] pair_of(input longint edge_number);
    return {tie_of(1, edge_number), tie_of(0, edge_number)};
  endfunction

  longint edge_number = 0;
  int phase = 0;
  longint arms = 0;
  longint arm_edges [$];

  // MODEL WINDOW
  // The writer's inputs and pushes of its first 40,000 cycles go to a dump for
  // the capture model, which checks the pairing rule that the monitor below
  // takes for granted.
  bind capture_writer capture_writer_tap #(.LIMIT(40000)) capture_writer_tap_i (.*);

  always @(posedge clk_proc) begin
    logic [39:0] ideal;
    if (rst_proc) begin
      lane_valid <= '0;
      frame_arm <= '0;
      phase <= 0;
    end else begin
      frame_arm <= '0;
      lane_valid <= '0;
      if (phase == EDGE_CYCLES - 1) begin
        ideal = 40'(edge_number * 4) << 24;
        for (int lane = 0; lane < 2; lane++) begin
          lane_valid[lane] <= 2'b11;
          lane_tie[lane][0] <= lane == 0 ? tie_of(0, edge_number) : ~tie_of(0, edge_number);
          lane_tie[lane][1] <= lane == 0 ? tie_of(1, edge_number) : ~tie_of(1, edge_number);
          lane_ideal[lane][0] <= ideal;
          lane_ideal[lane][1] <= ideal + 40'h40_0000;
        end
        // a frame starts 16 edges (64 samples) after its arm
        if (edge_number % FRAME_EDGES == 0) begin
          frame_arm <= 2'b11;
          frame_start[0] <= 16'(edge_number * 4 + 64);
          frame_start[1] <= 16'(edge_number * 4 + 64);
          arm_edges.push_back(edge_number);
          if (arm_edges.size() > 64) void'(arm_edges.pop_front());
          arms++;
        end
        edge_number <= edge_number + 1;
        phase <= 0;
      end else phase <= phase + 1;
    end
  end

  // WRITE MONITOR
  // Every word that reaches the device is checked against its pair, in order
  // from word address 0. The first word fixes the first paired edge, which must
  // be the first edge at or after a frame start.
  longint first_edge = -1;
  longint words_seen = 0;
  longint first_write_time = 0;
  longint last_write_time = 0;

  always @(board.memory.write_words) if (board.memory.write_words != 0) begin
    logic [31:0] word;
    logic [23:0] address;
    word = board.memory.last_word;
    address = board.memory.last_address;
    if (words_seen == 0) begin
      foreach (arm_edges[i])
        if (pair_of(arm_edges[i] + 16) == word) first_edge = arm_edges[i] + 16;
      if (first_edge < 0) fail($sformatf("first word %h is not the pair of a frame start", word));
      first_write_time = $time;
    end
    if (address != 24'(words_seen)) fail($sformatf("word %0d written at address %h", words_seen, address));
    if (first_edge >= 0 && word != pair_of(first_edge + words_seen))
      fail($sformatf("word %0d is %h, expected %h", words_seen, word, pair_of(first_edge + words_seen)));
    words_seen++;
    last_write_time = $time;
  end

  // REGISTER ACCESS
  // The strobe is driven between clock edges, and the read data are taken
  // half a cycle after the edge that registers them.
  task automatic register_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    @(negedge clk_proc);
    reg_sel = 1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge clk_proc);
    reg_sel = 0;
    reg_we = 0;
    read_data = reg_rdata;
  endtask

  // HOST READ
  // Words are taken as the bridge takes them, one per clk_usb cycle while
  // the read FIFO offers one, and compared with the pairs.
  longint words_read = 0;

  task automatic host_read(input int tag, input int address, input int count);
    int taken;
    int waited;
    bit finished;
    taken = 0;
    waited = 0;
    finished = 0;
    @(negedge clk_usb);
    read_request = 1;
    read_tag = 4'(tag);
    read_address = 24'(address);
    read_count = 24'(count - 1);
    while (!finished) begin
      @(negedge clk_usb);
      read_word_pop = 0;
      if (++waited > 100_000) begin
        fail($sformatf("read at %h took no end after %0d words", address, taken));
        finished = 1;
      end else if (!sdram_ready) begin
        fail("SDRAM ready fell during a read");
        finished = 1;
      end else if (read_word_valid) begin
        read_word_pop = 1;
        if (read_word_tag != 4'(tag)) fail("read word of another tag");
        else if (read_word_end) begin
          if (read_word_data[7:0] != 0 || taken != count)
            fail($sformatf("read at %h ended with status %0d after %0d words", address, read_word_data[7:0], taken));
          finished = 1;
        end else begin
          if (read_word_data != pair_of(first_edge + address + taken))
            fail($sformatf("read word %h is %h, expected %h", address + taken, read_word_data,
                           pair_of(first_edge + address + taken)));
          taken++;
          words_read++;
        end
      end
    end
    @(negedge clk_usb);
    read_word_pop = 0;
    read_request = 0;
  endtask

  // RUN
  logic [31:0] value;
  logic [31:0] status, pairs, start, offset, first;
  longint armed_at, progress;
  string report_name;
  int report_file;

  initial begin
    void'($value$plusargs("length_log2=%d", length_log2));
    #100_000;
    board_reset = 0;
    wait (sdram_ready);
    $display("%t tb_capture: SDRAM ready", $time);

    register_access(1, 6'h01, 32'((1 << length_log2) - 1), value);
    register_access(1, 6'h00, 32'h10, value);
    armed_at = $time;

    // a full capture takes 0.42 s at 40 M pairs/s, and the poll gives up at 0.6 s
    progress = 1 << 12;
    do begin
      #100_000_000;
      register_access(0, 6'h02, 0, status);
      if (words_seen >= progress || $test$plusargs("trace")) begin
        $display("%t tb_capture: %0d words written, status %h", $time, words_seen, status);
        $fflush;
        progress = progress * 2;
      end
    end while (status[2:0] != 3'd5 && status[2:0] != 3'd6 && $time < 600_000_000_000);
    $display("%t tb_capture: capture ended, status %h", $time, status);

    register_access(0, 6'h03, 0, pairs);
    register_access(0, 6'h04, 0, start);
    register_access(0, 6'h05, 0, offset);
    register_access(0, 6'h06, 0, first);

    if (status[2:0] != 3'd5 || status[8] != 1'b1) fail($sformatf("capture status %h", status));
    if (pairs != 32'(1 << length_log2)) fail($sformatf("PAIRS %0d", pairs));
    if (words_seen != longint'(1) << length_log2) fail($sformatf("%0d words reached the device", words_seen));

    // first, middle and last words of the record through the read port
    host_read(1, 0, READ_WORDS);
    host_read(2, (1 << (length_log2 - 1)) - READ_WORDS / 2, READ_WORDS);
    host_read(3, (1 << length_log2) - READ_WORDS, READ_WORDS);

    errors += board.memory.errors + board.conflicts;
    if (!$value$plusargs("report=%s", report_name)) report_name = "capture_report.txt";
    report_file = $fopen(report_name, "w");
    $fdisplay(report_file, "status %h\npairs %0d\nstart %0d\noffset %0d\nfirst %0d", status, pairs, start, offset,
              first);
    $fdisplay(report_file, "first_edge %0d\nwords_written %0d\nwords_read %0d", first_edge, words_seen, words_read);
    $fdisplay(report_file, "armed_ps %0d\nfirst_write_ps %0d\nlast_write_ps %0d\nend_ps %0d", armed_at,
              first_write_time, last_write_time, $time);
    $fdisplay(report_file, "edges_per_channel %0d\nrefreshes %0d\nerrors %0d", edge_number, board.memory.refreshes,
              errors);
    $fclose(report_file);
    if (errors == 0) $display("tb_capture: PASS");
    else $display("tb_capture: FAIL with %0d errors", errors);
    $finish;
  end

endmodule
