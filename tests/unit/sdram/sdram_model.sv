// Behavioral 16M x 32 SDR SDRAM that checks the command timing of its user.
`timescale 1ps/1ps
module sdram_model #(
  parameter longint POWER_UP = 200_000_000,     // ps of clock with CKE high before the first command
  parameter longint T_RCD = 20_000,
  parameter longint T_RP = 20_000,
  parameter longint T_RAS = 42_000,
  parameter longint T_RC = 63_000,
  parameter longint T_RRD = 14_000,
  parameter longint T_WR = 14_000,
  parameter longint T_RFC = 66_000,
  parameter int T_MRD = 2,                      // clock cycles
  parameter longint T_REF = 7_812_500,          // longest REFRESH to REFRESH
  parameter longint T_AC = 5_400,
  parameter longint T_OH = 2_700,
  parameter longint T_IS = 1_500,
  parameter longint T_IH = 800,
  parameter logic [12:0] MODE_EXPECTED = 13'h0037
) (
  input  logic clk,
  input  logic cke,
  input  logic csn,
  input  logic rasn,
  input  logic casn,
  input  logic wen,
  input  logic [1:0] ba,
  input  logic [12:0] a,
  input  logic [3:0] dqm,
  inout  wire  [31:0] dq,
  output logic driving
);

  localparam int CAS_LATENCY = 3;

  int errors = 0;
  int commands = 0;
  int refreshes = 0;
  int initializations = 0;
  int write_words = 0;
  int read_words = 0;
  longint longest_write_gap = 0;
  longint longest_refresh_gap = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR sdram %0t: %s", $time, message);
  endtask

  // STORAGE
  // Only the low 2^16 words are stored. The upper address bits of each word
  // are kept beside it, so a test that strays beyond that range fails.
  localparam int STORED = 1 << 16;
  logic [31:0] memory [STORED];
  logic [7:0] memory_high [STORED];
  bit memory_written [STORED];

  task automatic forget_all();
    for (int i = 0; i < STORED; i++) memory_written[i] = 0;
  endtask

  initial forget_all();

  // SETUP AND HOLD AT THE PINS
  logic [22:0] inputs;
  longint input_change = 0;
  longint dq_change = 0;
  longint edge_time = -1_000_000;

  assign inputs = {cke, csn, rasn, casn, wen, ba, a, dqm};

  always @(inputs) begin
    if ($time - edge_time < T_IH && $time > 0) fail($sformatf("hold of command pins %0d ps", $time - edge_time));
    input_change = $time;
  end

  always @(dq) dq_change = $time;

  // OUTPUT DRIVER
  logic [31:0] dq_drive = 'z;
  assign dq = dq_drive;

  // BANK STATE
  logic [3:0] bank_open = '0;
  logic [12:0] bank_row [4];
  longint act_time [4];
  longint pre_time [4];
  longint write_time [4];

  initial
    for (int b = 0; b < 4; b++) begin
      act_time[b] = -1_000_000_000;
      pre_time[b] = -1_000_000_000;
      write_time[b] = -1_000_000_000;
    end
  longint last_act = -1_000_000_000;
  longint last_refresh = -1;
  longint busy_until = 0;
  longint cke_rise = -1;
  longint last_write_edge = -1;
  int mode_cycles = 0;
  bit mode_set = 0;
  bit precharged_once = 0;
  bit initialized = 0;
  int init_refreshes = 0;
  bit prev_cke = 0;
  bit late_reported = 0;
  int cycle = 0;

  // BURST STATE
  bit burst = 0;
  bit burst_write = 0;
  logic [1:0] burst_bank;
  logic [8:0] burst_column;
  logic [31:0] read_pipe [CAS_LATENCY];
  bit read_pipe_valid [CAS_LATENCY];

  function automatic int address_of(input logic [1:0] bank, input logic [12:0] row, input logic [8:0] column);
    return int'({row, bank, column});
  endfunction

  function automatic logic [31:0] read_word(input logic [1:0] bank, input logic [8:0] column);
    int address;
    address = address_of(bank, bank_row[bank], column);
    if (!memory_written[address % STORED]) return 32'hxxxx_xxxx;
    if (memory_high[address % STORED] != 8'(address / STORED)) return 32'hxxxx_xxxx;
    return memory[address % STORED];
  endfunction

  task automatic need_idle_banks(input string what);
    if (bank_open != 0) fail($sformatf("%s with bank open %b", what, bank_open));
  endtask

  logic [3:0] command;
  assign command = {csn, rasn, casn, wen};

  initial for (int i = 0; i < CAS_LATENCY; i++) read_pipe_valid[i] = 0;

  always @(posedge clk) begin
    bit schedule_valid;
    logic [31:0] schedule_word;
    longint now;
    now = $time;
    edge_time = now;
    cycle++;
    schedule_valid = 0;
    schedule_word = 'x;

    if (now - input_change < T_IS) fail($sformatf("setup of command pins %0d ps", now - input_change));

    // power-down by CKE: the controller holds CKE low only in reset, which loses the contents
    if (!cke) begin
      if (prev_cke) begin
        forget_all();
        initialized = 0;
        mode_set = 0;
        precharged_once = 0;
        init_refreshes = 0;
        bank_open = '0;
        burst = 0;
        last_refresh = -1;
      end
      prev_cke = 0;
      cke_rise = -1;
    end else begin
      if (!prev_cke) cke_rise = now;
      prev_cke = 1;

      // refresh interval
      if (initialized && last_refresh >= 0 && now - last_refresh > T_REF && !late_reported) begin
        fail($sformatf("refresh late, %0d ps since the last", now - last_refresh));
        late_reported = 1;
      end

      // A burst runs on through NOP, ACTIVE and a PRECHARGE of another bank.
      if (burst && (csn || command == 4'b0111 || command == 4'b0011
                    || command == 4'b0010 && !a[10] && ba != burst_bank)) begin
        if (burst_write) store_word(burst_bank, burst_column, now);
        else begin
          schedule_valid = 1;
          schedule_word = read_word(burst_bank, burst_column);
          burst_column++;
          read_words++;
        end
      end

      if (!csn && command != 4'b0111) begin
        commands++;
        if (now < busy_until) fail($sformatf("command %b inside tRFC or tRP of a refresh or precharge all", command));
        if (cke_rise < 0 || now - cke_rise < POWER_UP) fail("command before the power-up wait");
        if (mode_cycles > 0 && cycle - mode_cycles < T_MRD) fail("command inside tMRD");
        case (command)
          4'b0011: begin // ACTIVE
            if (!mode_set) fail("ACTIVE before the mode register is set");
            if (bank_open[ba]) fail($sformatf("ACTIVE to open bank %0d", ba));
            if (now - pre_time[ba] < T_RP) fail($sformatf("tRP, bank %0d %0d ps", ba, now - pre_time[ba]));
            if (now - act_time[ba] < T_RC) fail($sformatf("tRC, bank %0d %0d ps", ba, now - act_time[ba]));
            if (now - last_act < T_RRD) fail($sformatf("tRRD %0d ps", now - last_act));
            bank_open[ba] = 1;
            bank_row[ba] = a;
            act_time[ba] = now;
            last_act = now;
          end

          4'b0101, 4'b0100: begin // READ, WRITE
            if (!bank_open[ba]) fail($sformatf("%s to closed bank %0d", command == 4'b0101 ? "READ" : "WRITE", ba));
            if (now - act_time[ba] < T_RCD) fail($sformatf("tRCD, bank %0d %0d ps", ba, now - act_time[ba]));
            if (a[10]) fail("auto precharge is not expected");
            burst = 1;
            burst_write = command == 4'b0100;
            burst_bank = ba;
            burst_column = a[8:0];
            if (burst_write) store_word(ba, a[8:0], now);
            else begin
              schedule_valid = 1;
              schedule_word = read_word(ba, a[8:0]);
              burst_column++;
              read_words++;
            end
          end

          4'b0110: begin // BURST TERMINATE
            if (!burst) fail("BURST TERMINATE without a burst");
            burst = 0;
          end

          4'b0010: begin // PRECHARGE
            for (int b = 0; b < 4; b++)
              if (a[10] || ba == 2'(b)) begin
                if (bank_open[b] && now - act_time[b] < T_RAS) fail($sformatf("tRAS, bank %0d %0d ps", b, now - act_time[b]));
                if (bank_open[b] && now - write_time[b] < T_WR) fail($sformatf("tWR, bank %0d %0d ps", b, now - write_time[b]));
                if (burst && burst_bank == 2'(b)) begin
                  if (burst_write) fail("PRECHARGE inside a write burst");
                  burst = 0;
                end
                if (bank_open[b]) pre_time[b] = now;
                bank_open[b] = 0;
              end
            if (a[10] && !initialized) precharged_once = 1;
            if (a[10]) busy_until = now + T_RP;
          end

          4'b0001: begin // AUTO REFRESH
            need_idle_banks("REFRESH");
            if (burst) fail("REFRESH inside a burst");
            for (int b = 0; b < 4; b++) if (now - pre_time[b] < T_RP) fail("REFRESH inside tRP");
            if (!precharged_once) fail("REFRESH before the first PRECHARGE ALL");
            busy_until = now + T_RFC;
            if (initialized && last_refresh >= 0 && now - last_refresh > longest_refresh_gap)
              longest_refresh_gap = now - last_refresh;
            last_refresh = now;
            late_reported = 0;
            refreshes++;
            if (!initialized) init_refreshes++;
          end

          4'b0000: begin // LOAD MODE REGISTER
            need_idle_banks("LOAD MODE");
            if (init_refreshes < 2) fail("LOAD MODE before two refreshes");
            if (a != MODE_EXPECTED || ba != 0) fail($sformatf("mode word %h", a));
            mode_set = 1;
            mode_cycles = cycle;
            initialized = 1;
            initializations++;
          end

          default: fail($sformatf("unknown command %b", command));
        endcase
      end

    end

    // read pipeline: a word is driven tAC after the edge CAS_LATENCY - 1 after its command
    for (int i = CAS_LATENCY - 1; i > 0; i--) begin
      read_pipe[i] = read_pipe[i-1];
      read_pipe_valid[i] = read_pipe_valid[i-1];
    end
    read_pipe[0] = schedule_word;
    read_pipe_valid[0] = schedule_valid;
    drive(read_pipe_valid[CAS_LATENCY-1], read_pipe[CAS_LATENCY-1]);
  end

  task automatic store_word(input logic [1:0] bank, input logic [8:0] column, input longint now);
    int address;
    if (now - dq_change < T_IS) fail($sformatf("setup of write data %0d ps", now - dq_change));
    if (dqm != 0) fail("write with DQM set");
    if ($isunknown(dq)) fail("unknown write data");
    address = address_of(bank, bank_row[bank], column);
    if (address >= STORED) fail($sformatf("write at %h, beyond the stored range", address));
    memory[address % STORED] = dq;
    memory_high[address % STORED] = 8'(address / STORED);
    memory_written[address % STORED] = 1;
    write_time[bank] = now;
    if (last_write_edge >= 0 && cycle - last_write_edge > longest_write_gap && cycle - last_write_edge < 64)
      longest_write_gap = cycle - last_write_edge;
    last_write_edge = cycle;
    write_words++;
    burst_column = column + 1'b1;
  endtask

  // Each word is held until tOH after the next edge, then undefined until tAC.
  task automatic drive(input bit valid, input logic [31:0] word);
    fork
      begin
        #(T_OH);
        dq_drive = valid ? 32'hxxxx_xxxx : 32'hzzzz_zzzz;
        driving = valid;
      end
      if (valid) begin
        #(T_AC);
        dq_drive = word;
      end
    join_none
  endtask

  initial driving = 0;

  // DATA HOLD
  always @(dq) if (!driving && $time - edge_time < T_IH && burst && burst_write)
    fail($sformatf("hold of write data %0d ps", $time - edge_time));

endmodule
