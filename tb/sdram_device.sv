// Functional 32-bit SDR SDRAM with separate data directions, for the top-level testbench.
`timescale 1ps / 1ps
module sdram_device #(
  parameter int STORED_BITS = 24,               // words kept, 2^STORED_BITS of the 2^24
  parameter longint ACCESS_PS = 5400,           // tAC at CAS latency 3
  parameter longint HOLD_PS = 2700,             // tOH
  parameter longint REFRESH_PS = 7_812_500      // longest REFRESH to REFRESH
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
  input  logic [31:0] dq_in,
  output logic [31:0] dq_out,
  output logic dq_oe
);

  localparam int CAS_LATENCY = 3;
  localparam int STORED = 1 << STORED_BITS;
  localparam logic [31:0] LOST_WORD = 32'hDEAD_0000;

  int errors = 0;
  int initializations = 0;
  int refreshes = 0;
  longint write_words = 0;
  longint read_words = 0;
  logic [23:0] last_address;                    // of the last word written
  logic [31:0] last_word;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("%t sdram_device: ERROR %s", $time, message);
  endtask

  // STORAGE
  // Each word keeps its full address and the power epoch in which it was
  // written, so a read of a word that was never written, was written at an
  // aliased address or was lost with CKE returns a marked word instead.
  logic [31:0] memory [STORED];
  logic [23:0] written_at [STORED];
  logic [7:0] written_in [STORED];
  logic [7:0] epoch = 8'd1;

  function automatic logic [31:0] fetch(input logic [23:0] address);
    int slot;
    slot = int'(address) % STORED;
    if (written_at[slot] != address || written_in[slot] != epoch) return LOST_WORD | 32'(address[15:0]);
    return memory[slot];
  endfunction

  task automatic store(input logic [23:0] address, input logic [31:0] word);
    int slot;
    slot = int'(address) % STORED;
    memory[slot] = word;
    written_at[slot] = address;
    written_in[slot] = epoch;
    last_address = address;
    last_word = word;
    write_words++;
  endtask

  // DEVICE STATE
  logic [3:0] open_bank = '0;
  logic [12:0] row [4];
  bit ready = 0;
  bit burst = 0;
  bit burst_write = 0;
  logic [1:0] burst_bank;
  logic [8:0] burst_column;
  bit was_enabled = 0;
  longint last_refresh = -1;
  logic [31:0] read_word [CAS_LATENCY];
  bit read_valid [CAS_LATENCY];

  initial for (int i = 0; i < CAS_LATENCY; i++) read_valid[i] = 0;

  function automatic logic [23:0] address_of(input logic [1:0] bank, input logic [8:0] column);
    return {row[bank], bank, column};
  endfunction

  // COMMANDS
  always @(posedge clk) begin
    logic [3:0] command;
    bit issue;
    logic [31:0] word;
    command = {csn, rasn, casn, wen};
    issue = 0;
    word = '0;

    if (!cke) begin
      // CKE is held low only in reset, and the contents do not survive it
      if (was_enabled) begin
        epoch = epoch + 8'd1;
        ready = 0;
        open_bank = '0;
        burst = 0;
        last_refresh = -1;
      end
      was_enabled = 0;
    end else begin
      was_enabled = 1;
      if (ready && last_refresh >= 0 && $time - last_refresh > REFRESH_PS) begin
        fail("refresh interval exceeded");
        last_refresh = $time;
      end

      // a full-page burst runs on through NOP, ACTIVE and PRECHARGE of another bank
      if (burst && (command == 4'b0111 || csn || command == 4'b0011
                    || command == 4'b0010 && !a[10] && ba != burst_bank)) begin
        if (burst_write) begin
          if (dqm != 0) fail("write word with DQM set");
          store(address_of(burst_bank, burst_column), dq_in);
        end else begin
          issue = 1;
          word = fetch(address_of(burst_bank, burst_column));
          read_words++;
        end
        burst_column++;
      end

      if (!csn) begin
        case (command[2:0])
          3'b111: ;
          3'b011: begin
            if (!ready) fail("ACTIVE before LOAD MODE");
            if (open_bank[ba]) fail($sformatf("ACTIVE to open bank %0d", ba));
            open_bank[ba] = 1;
            row[ba] = a;
          end
          3'b101, 3'b100: begin
            if (!open_bank[ba]) fail($sformatf("READ or WRITE to closed bank %0d", ba));
            burst = 1;
            burst_write = command[0] == 1'b0;
            burst_bank = ba;
            burst_column = a[8:0];
            if (burst_write) begin
              if (dqm != 0) fail("write word with DQM set");
              store(address_of(ba, a[8:0]), dq_in);
            end else begin
              issue = 1;
              word = fetch(address_of(ba, a[8:0]));
              read_words++;
            end
            burst_column++;
          end
          3'b110: burst = 0;
          3'b010: begin
            for (int b = 0; b < 4; b++)
              if (a[10] || ba == 2'(b)) open_bank[b] = 0;
            if (burst && (a[10] || ba == burst_bank)) begin
              if (burst_write) fail("PRECHARGE inside a write burst");
              burst = 0;
            end
          end
          3'b001: begin
            if (open_bank != 0 || burst) fail("REFRESH with a bank open");
            refreshes++;
            last_refresh = $time;
          end
          3'b000: begin
            if (open_bank != 0) fail("LOAD MODE with a bank open");
            if (a != 13'h0037 || ba != 0) fail($sformatf("mode word %h", a));
            ready = 1;
            initializations++;
          end
          default: ;
        endcase
      end
    end

    // READ PIPELINE
    // A word leaves tAC after the edge CAS_LATENCY - 1 after its command and is
    // held until tOH after the next edge.
    for (int i = CAS_LATENCY - 1; i > 0; i--) begin
      read_word[i] = read_word[i - 1];
      read_valid[i] = read_valid[i - 1];
    end
    read_word[0] = word;
    read_valid[0] = issue;
    dq_oe <= #(HOLD_PS) read_valid[CAS_LATENCY - 1];
    dq_out <= #(HOLD_PS) ~read_word[CAS_LATENCY - 1];
    dq_out <= #(ACCESS_PS) read_word[CAS_LATENCY - 1];
  end

  initial begin
    dq_oe = 0;
    dq_out = '0;
  end

endmodule
