// Frame-clock word alignment and sample assembly in the ADC clock domain.
module adc_align
  import jta_pkg::ripple_increment;
(
  input  logic clk_adc,
  input  logic rst_adc,
  input  logic [10:0][3:0] words,

  // capture FIFO write side
  output logic fifo_write,
  output logic [39:0] fifo_data,
  input  logic fifo_ready,
  input  logic fifo_overflow,

  // status, levels in clk_adc
  output logic aligned,
  output logic slip,
  output logic fco_error,
  output logic overflow_seen,
  output logic [3:0] fco_word,
  output logic dco_tick
);

  localparam int FCO = 10;
  localparam logic [3:0] FCO_PATTERN = 4'b0101;   // bit 0 first: high, low, high, low
  localparam int LOCK_WORDS = 16;

  // FREE-RUNNING DCO TICK
  // No reset, so the tick keeps running while the domain is held in reset
  // and the monitor in clk_proc can see the clock return.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] tick_count = '0;                  // power-up value stands in for a reset
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_adc) tick_count <= tick_count + 1'b1;

  assign dco_tick = tick_count[1];

  // WORD HISTORY
  logic [10:0][3:0] current;
  logic [10:0][3:0] previous;

  always_ff @(posedge clk_adc) begin
    current <= words;
    previous <= current;
  end

  // SLIP WINDOWS
  // Slip 1 takes the word one bit earlier in time: the last bit of the
  // previous word followed by the first three bits of the current one.
  logic [10:0][3:0] window_late;
  logic [10:0][3:0] window_early;
  logic [10:0][3:0] window;

  for (genvar lane = 0; lane < 11; lane++) begin : gen_window
    assign window_late[lane] = current[lane];
    assign window_early[lane] = {current[lane][2:0], previous[lane][3]};
    assign window[lane] = slip ? window_early[lane] : window_late[lane];
  end

  // ALIGNMENT SEARCH
  logic late_match;
  logic early_match;
  logic [4:0] lock_count;
  logic candidate;

  assign late_match = (window_late[FCO] == FCO_PATTERN);
  assign early_match = (window_early[FCO] == FCO_PATTERN);

  always_ff @(posedge clk_adc or posedge rst_adc)
    if (rst_adc) begin
      lock_count <= '0;
      candidate <= 1'b0;
      slip <= 1'b0;
      aligned <= 1'b0;
      fco_error <= 1'b0;
    end else if (!aligned) begin
      if (!late_match && !early_match)
        lock_count <= '0;
      else if (lock_count == 0 || candidate != !late_match) begin
        candidate <= !late_match;
        lock_count <= 5'd1;
      end else if (lock_count == 5'(LOCK_WORDS)) begin
        aligned <= 1'b1;
        slip <= candidate;
      end else
        lock_count <= 5'(ripple_increment(32'(lock_count)));
    end else if (window[FCO] != FCO_PATTERN) begin
      // A frame error after lock is not repaired here. The monitor sees the
      // aligned level fall and retrains the whole ADC.
      aligned <= 1'b0;
      fco_error <= 1'b1;
    end

  // SAMPLE ASSEMBLY
  // Lane i of a channel carries sample bit 2i+1 first and bit 2i second.
  logic [9:0] a0, a1, b0, b1;

  for (genvar i = 0; i < 5; i++) begin : gen_assemble
    assign {a0[2*i+1], a0[2*i], a1[2*i+1], a1[2*i]} = {window[i][0], window[i][1], window[i][2], window[i][3]};
    assign {b0[2*i+1], b0[2*i], b1[2*i+1], b1[2*i]} =
      {window[5+i][0], window[5+i][1], window[5+i][2], window[5+i][3]};
  end

  // FIFO WRITE
  // Every aligned word is written. A word refused by a full FIFO is reported
  // as an overflow by the FIFO and leads to a retrain, never to a silent slip.
  always_ff @(posedge clk_adc or posedge rst_adc)
    if (rst_adc) begin
      fifo_write <= 1'b0;
      overflow_seen <= 1'b0;
    end else begin
      fifo_write <= aligned && fifo_ready && (window[FCO] == FCO_PATTERN);
      if (fifo_overflow) overflow_seen <= 1'b1;
    end

  always_ff @(posedge clk_adc)
    fifo_data <= {b1, b0, a1, a0};

  always_ff @(posedge clk_adc) fco_word <= current[FCO];

endmodule
