// Shared widths and region map of the jitter transfer analyzer.
package jta_pkg;

  // SAMPLE AND TIME FORMATS
  localparam int SAMPLE_WIDTH = 10;
  localparam int INDEX_WIDTH = 32;
  localparam int EDGE_TIME_WIDTH = 32;     // Q16.16 samples
  localparam int IDEAL_TIME_WIDTH = 40;    // Q16.24 samples
  localparam int TIE_WIDTH = 24;           // Q8.16 samples
  localparam int PERIOD_WIDTH = 24;        // Q4.20 samples
  localparam int WORD_WIDTH = 16;          // raw TIE, reference, stimulus
  localparam int BIN_WIDTH = 18;
  localparam int FIELD_WIDTH = 36;

  // REGISTER REGIONS
  localparam logic [15:0] REGION_GLOBAL = 16'h0000;
  localparam logic [15:0] REGION_ADC0 = 16'h0040;
  localparam logic [15:0] REGION_ADC1 = 16'h0080;
  localparam logic [15:0] REGION_CHANNEL0 = 16'h0100;
  localparam logic [15:0] REGION_LANE0 = 16'h0200;
  localparam logic [15:0] REGION_STIMULUS = 16'h0300;
  localparam logic [15:0] REGION_TRANSFER = 16'h0340;
  localparam logic [15:0] REGION_SWEEP = 16'h0380;
  localparam logic [15:0] REGION_CAPTURE = 16'h0400;
  localparam logic [15:0] REGION_RANGE = 16'h0440;

  localparam logic [31:0] DEVICE_ID = 32'h4A54_4131;

endpackage
