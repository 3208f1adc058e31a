// Vector-driven testbench of the FFT engine: one stimulus line per cycle, one record per bin.
module tb_fft #(
  parameter int FFT_LOG2N = 8
);

  logic               clk_proc = 1'b0;
  logic               rst_proc = 1'b1;
  logic               fft_in_valid = 1'b0, fft_in_first = 1'b0;
  logic [7:0]         fft_in_tag = '0;
  logic signed [15:0] fft_in_re = '0, fft_in_im = '0;

  logic               bin_valid, bin_first, bin_last, frame_error;
  logic [7:0]         bin_tag;
  logic [FFT_LOG2N-3:0] bin_index;
  logic signed [17:0] x_re, x_im, j_re, j_im;

  fft_engine #(.FFT_LOG2N(FFT_LOG2N)) u_dut (.*);

  always #5 clk_proc = !clk_proc;

  int stimulus, records, cycle, fields;
  int valid, first, tag, re, im, reset;
  string stimulus_name, records_name;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("records=%s", records_name))
      $fatal(1, "tb_fft: +stimulus= and +records= are required");
    stimulus = $fopen(stimulus_name, "r");
    records = $fopen(records_name, "w");
    if (stimulus == 0 || records == 0)
      $fatal(1, "tb_fft: cannot open the vector files");

    cycle = 0;
    while (!$feof(stimulus)) begin
      fields = $fscanf(stimulus, "%d %d %d %d %d %d\n", valid, first, tag, re, im, reset);
      if (fields != 6)
        break;
      @(negedge clk_proc);
      rst_proc <= reset != 0;
      fft_in_valid <= valid != 0;
      fft_in_first <= first != 0;
      fft_in_tag <= 8'(tag);
      fft_in_re <= 16'(re);
      fft_in_im <= 16'(im);
      @(posedge clk_proc);
      cycle++;
    end
    $fclose(stimulus);
    $fclose(records);
    $finish;
  end

  // Records carry the cycle of the stimulus line that was applied when the output register was loaded. In a
  // four-state simulator, an unknown control output after the first reset is recorded too.
  logic reset_seen = 1'b0;

  always @(posedge clk_proc) begin
    #1;
    if (rst_proc)
      reset_seen = 1'b1;
    if (reset_seen && !rst_proc && ^{bin_valid, bin_first, bin_last, bin_tag, bin_index, frame_error} === 1'bx)
      $fwrite(records, "X %0d\n", cycle);
    if (bin_valid)
      $fwrite(records, "B %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", cycle, bin_first, bin_last, bin_tag, bin_index,
              x_re, x_im, j_re, j_im);
    if (frame_error)
      $fwrite(records, "E %0d\n", cycle);
  end

endmodule
