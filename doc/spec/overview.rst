Design
======

The image measures the jitter transfer of two retimer lanes at once. Each lane gives two prescaled tone copies of
20 to 40 MHz, one of its input clock and one of its output clock. Two dual 10-bit ADCs sample the four tones at
160 Msps. We timestamp every rising edge, track an ideal clock per channel and form the time-interval error (TIE).

The image also drives the applied jitter into the front end's phase modulator through a 14-bit DAC, and it
evaluates the same stimulus again on every channel's ideal edge grid. Each channel then yields the cross-spectrum
of its TIE with the stimulus, and the lane transfer is the output channel's cross-spectrum divided by the input
channel's. The modulator response and the recovery loop's error transfer are common to both channels of a lane,
so they cancel in the ratio.

Channels and lanes
------------------

ADC k carries lane k. Its channel A samples the lane input tone and channel B the lane output tone.

.. list-table::
   :header-rows: 1

   * - Channel
     - ADC and input
     - Meaning
   * - 0
     - ADC0 A
     - lane 0 input
   * - 1
     - ADC0 B
     - lane 0 output
   * - 2
     - ADC1 A
     - lane 1 input
   * - 3
     - ADC1 B
     - lane 1 output

Both channels of a lane share one DCO, one edge clock, one word alignment, one FIFO word into clk_proc and one
register on the way from the capture to the lane. A slip in the capture therefore moves both together, and the relative latency of input and output survives reset,
retraining and power cycles. One sample of slip would be 6.25 ns, which is 22.5 degrees at 10 MHz against a bar
of 1 degree. Lane-to-lane latency does not enter any result.

The two channels of a lane are coupled in two places only. Their frames start at one common sample index and
are kept or dropped in pairs, and the lane monitor compares their two ideal clocks. A fault on one lane never
disturbs the other.

Data path
---------

Every channel runs the same pipeline in clk_proc (80 MHz, two samples per channel per cycle).

.. list-table::
   :header-rows: 1

   * - Stage
     - Rate
     - Output
   * - Capture and lane alignment (per ADC)
     - 2 samples per channel per cycle
     - sample pairs with a 32-bit sample index
   * - Edge timestamper
     - up to 1 edge per cycle
     - edge time, Q16.16 samples
   * - Ideal-clock recovery
     - 1 edge per cycle
     - TIE (Q8.16), ideal edge time (Q16.24)
   * - Edge-grid reference
     - 1 edge per cycle
     - raw TIE word and reference word, 16 bits each
   * - Range select and decimator (per lane)
     - 1 record per cycle, or 1 in 16 or 256 out
     - the same records, decimated by 16 in the 10 kHz range and by 256 in the 1 kHz range
   * - Lane framer
     - 1 record per cycle
     - frames of N records with a common start index
   * - Windowed FFT, two streams
     - 1 sample per 2 cycles
     - X and J for bins 1 to N/4
   * - Cross-spectral accumulator
     - 1 bin per cycle
     - sums of X conj(J) and abs(X) squared, double-buffered
   * - Lane transfer, sweep and mask
     - on request
     - magnitude in dB, phase, pass or fail

One stimulus generator per half of the device writes the DAC samples (only the copy beside the DAC drives it),
and the raw TIE of one selected lane can be captured into the SDRAM. The host reaches the registers, the spectra
and the SDRAM through the USB FIFO bridge.

Main sizes
----------

The FFT length is N = 4096 in the product (FFT_LOG2N is a parameter, 8 in the testbenches). Each range
decimates the TIE records by D. The 1 kHz range (D = 256) is specified and not built yet (decimator section).

.. list-table::
   :header-rows: 1

   * - Figure
     - Full range (D = 1)
     - 10 kHz range (D = 16)
     - 1 kHz range (D = 256)
   * - TIE sample rate f_e / D
     - f_e = 20 to 40 MHz
     - 1.25 to 2.5 MHz
     - 78.1 to 156.3 kHz
   * - Bin width f_e / (D N)
     - 4.9 to 9.8 kHz
     - 305 to 610 Hz
     - 19.1 to 38.1 Hz
   * - Offsets served
     - 100 kHz to f_e / 4
     - 10 kHz to 100 kHz
     - 1 kHz to 10 kHz
   * - Lowest offset in bins
     - 10.2 to 20.5
     - 16.4 to 32.8
     - 26.2 to 52.4
   * - Highest offset in bins
     - 1024
     - 164 to 328
     - 262 to 524
   * - Frame time D N / f_e
     - 102 to 205 us
     - 1.6 to 3.3 ms
     - 26.2 to 52.4 ms
   * - Edges per frame
     - 4,096
     - 65,536
     - 1,048,576
   * - Bins stored
     - 1 to 1024
     - 1 to 1024
     - 1 to 1024

DC is never an offset, so only bins 1 to 1024 and their mirrors 3072 to 4095 are kept, and every store is a
power of two deep.

We use four FFT engines where the requirement's estimate lists three. The two lanes can run at different edge
rates, and the output channel's edges are offset from the input's by the retimer latency, so an exact reference
exists only per channel and every channel needs its own pair of streams. The rates, buffers, latencies and the
resource budget are derived in `Sizes and margins`_.
