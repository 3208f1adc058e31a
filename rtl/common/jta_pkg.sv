// Shared widths and identity of the jitter transfer analyzer.
package jta_pkg;

  // Lint reports a package parameter as unused in every importer that
  // does not read it, so the check is off for this package alone.
  /* verilator lint_off UNUSEDPARAM */

  // SAMPLE AND TIME FORMATS
  localparam int SAMPLE_WIDTH = 10;
  localparam int INDEX_WIDTH = 32;
  localparam int EDGE_TIME_WIDTH = 32;     // Q16.16 samples
  localparam int PERIOD_WIDTH = 24;        // Q4.20 samples
  localparam int WORD_WIDTH = 16;          // raw TIE, reference, stimulus
  localparam int TIE_BITS = 11;            // raw TIE that the FFT takes unclipped, -1024 to 1023 LSB

  localparam logic [31:0] DEVICE_ID = 32'h4A54_4131;

  /* verilator lint_on UNUSEDPARAM */

  // NARROW ARITHMETIC IN LUTS
  // nextpnr adds a feed-in and a feed-out slice to every carry chain, which doubles the cost of a short one.
  // Counters and compares of up to about eight bits use these forms, which synthesis keeps as plain logic.
  // Callers pass the value zero-extended and take the low bits of the result.
  function automatic logic [31:0] ripple_increment(input logic [31:0] value);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 32; i++) begin
      ripple_increment[i] = value[i] ^ carry;
      carry = carry & value[i];
    end
  endfunction

  function automatic logic [31:0] ripple_difference(input logic [31:0] minuend, input logic [31:0] subtrahend);
    logic borrow;
    borrow = 1'b0;
    for (int i = 0; i < 32; i++) begin
      ripple_difference[i] = minuend[i] ^ subtrahend[i] ^ borrow;
      borrow = (!minuend[i] && (subtrahend[i] || borrow)) || (subtrahend[i] && borrow);
    end
  endfunction

  // Against a constant bound every step folds to an AND or an OR, so the compare is a small tree.
  function automatic logic at_least(input logic [31:0] value, input logic [31:0] bound);
    logic result;
    result = 1'b1;
    for (int i = 0; i < 32; i++) result = bound[i] ? value[i] && result : value[i] || result;
    return result;
  endfunction

endpackage
