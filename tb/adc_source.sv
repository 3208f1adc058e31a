// Serial LVDS output of one dual 10-bit ADC, with a drifting data clock.
`timescale 1ps / 1ps
module adc_source #(
  parameter int MAX_SAMPLES = 1 << 20
) (
  output logic dco,
  output logic fco,
  output logic [9:0] d
);

  localparam int SAMPLE_PS = 6250;
  localparam int BIT_PS = SAMPLE_PS / 2;

  logic [19:0] samples [MAX_SAMPLES];   // {channel B, channel A}
  int sample_count = 0;

  // drift of the DCO against clk_sample, set by the case
  int lag_ps = 800;
  int lag_min_ps = 200;
  int lag_max_ps = 6000;
  int drift_samples = 64;               // samples per 1 ps step
  int drift_step = 1;

  bit halted = 0;                       // DCO, FCO and data held low
  bit start = 0;
  bit running = 0;
  int sample_number = 0;

  task automatic load(input string path);
    int file;
    int value;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "adc_source: cannot open %s", path);
    sample_count = 0;
    while (sample_count < MAX_SAMPLES && $fscanf(file, "%h\n", value) == 1) begin
      samples[sample_count] = value[19:0];
      sample_count++;
    end
    $fclose(file);
  endtask

  // Lane i of a channel carries bit 2i+1 first and bit 2i second.
  function automatic logic [9:0] bit_slice(input logic [19:0] word, input bit second);
    logic [9:0] value;
    for (int i = 0; i < 5; i++) begin
      value[i] = word[2 * i + (second ? 0 : 1)];
      value[5 + i] = word[10 + 2 * i + (second ? 0 : 1)];
    end
    return value;
  endfunction

  initial begin
    dco = 0;
    fco = 0;
    d = '0;
    wait (start);
    run(0);
  end

  // SERIALIZER
  // Sample n leaves at n * 6.25 ns plus the current lag. The DCO edges sit in the
  // middle of each bit, and FCO marks the first bit of every sample.
  task automatic run(input int first_sample);
    logic [19:0] word;
    bit idle;
    int wait_ps;
    running = 1;
    sample_number = first_sample;
    #(lag_ps);
    while (sample_number < sample_count) begin
      word = samples[sample_number];
      idle = halted;

      d = idle ? '0 : bit_slice(word, 0);
      fco = !idle;
      #(BIT_PS / 2);
      dco = !idle;
      #(BIT_PS - BIT_PS / 2);
      d = idle ? '0 : bit_slice(word, 1);
      fco = 0;
      #(BIT_PS / 2);
      dco = 0;

      wait_ps = BIT_PS - BIT_PS / 2;
      if (drift_samples > 0 && sample_number % drift_samples == 0) begin
        if (lag_ps + drift_step > lag_max_ps || lag_ps + drift_step < lag_min_ps)
          drift_step = -drift_step;
        lag_ps += drift_step;
        wait_ps += drift_step;
      end
      #(wait_ps);
      sample_number++;
    end
    running = 0;
  endtask

endmodule
