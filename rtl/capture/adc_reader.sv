// Capture FIFO reader: one word per clk_proc cycle once the FIFO is half full.
module adc_reader #(
  parameter int START_LEVEL = 8
) (
  input  logic clk_proc,
  input  logic rst_proc,
  input  logic enable,

  // capture FIFO read side
  output logic fifo_read,
  input  logic [39:0] fifo_data,
  input  logic fifo_empty,
  input  logic fifo_ready,
  input  logic [5:0] fifo_level,

  // stream to the lane
  output logic smp_valid,
  output logic signed [9:0] smp_a0,
  output logic signed [9:0] smp_a1,
  output logic signed [9:0] smp_b0,
  output logic signed [9:0] smp_b1,
  output logic [31:0] smp_index,
  output logic smp_epoch,
  output logic adc_up,
  output logic fault
);

  // The ADC and clk_proc run at one frequency with a slowly moving phase, so
  // the level stays near START_LEVEL and an empty FIFO means a lost word.
  logic streaming;
  logic first;

  assign fifo_read = streaming && !fifo_empty;

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      streaming <= 1'b0;
      first <= 1'b0;
      fault <= 1'b0;
    end else begin
      fault <= 1'b0;
      if (!enable || !fifo_ready) begin
        streaming <= 1'b0;
        first <= 1'b0;
      end else if (!streaming) begin
        if (fifo_level >= 6'(START_LEVEL)) begin
          streaming <= 1'b1;
          first <= 1'b1;
        end
      end else if (fifo_empty) begin
        streaming <= 1'b0;
        fault <= 1'b1;
      end else
        first <= 1'b0;
    end

  // STREAM REGISTERS
  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      smp_valid <= 1'b0;
      smp_epoch <= 1'b0;
      smp_index <= '0;
    end else begin
      smp_valid <= fifo_read;
      smp_epoch <= fifo_read && first;
      if (fifo_read) smp_index <= first ? '0 : smp_index + 32'd2;
    end

  always_ff @(posedge clk_proc)
    if (fifo_read) {smp_b1, smp_b0, smp_a1, smp_a0} <= fifo_data;

  assign adc_up = smp_valid;

endmodule
