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

  localparam logic [31:0] DEVICE_ID = 32'h4A54_4131;

  /* verilator lint_on UNUSEDPARAM */

endpackage
