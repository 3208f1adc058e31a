Design
======

The image measures the jitter transfer of two retimer lanes at once. Each lane gives two prescaled tone copies of
20 to 40 MHz, one of its input clock and one of its output clock. Two dual 10-bit ADCs sample the four tones at
160 Msps. We timestamp every rising edge, track an ideal clock per channel and form the time-interval error (TIE).
The image also drives the applied jitter into the front end's phase modulator through a 14-bit DAC and evaluates the
same stimulus on every channel's ideal edge grid. Each channel then yields the cross-spectrum of its TIE with the
stimulus, and the lane transfer is the output channel's cross-spectrum divided by the input channel's. The
modulator response and the recovery loop's error transfer are common to both channels of a lane and cancel.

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

Both channels of a lane share one DCO, one edge clock, one word alignment and one FIFO word into clk_proc, so
a slip in the capture moves both together and the relative latency of input and output survives reset, retraining
and power cycles. One sample of slip would be 6.25 ns, which is 22.5 degrees at 10 MHz against a bar of
1 degree. Lane-to-lane latency does not enter any result.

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
   * - Lane framer
     - 1 sample per cycle
     - frames of N samples with a common start index
   * - Windowed FFT, two streams
     - 1 sample per cycle
     - X and J for bins 1 to N/4
   * - Cross-spectral accumulator
     - 1 bin per cycle
     - sums of X conj(J) and abs(X) squared, double-buffered
   * - Lane transfer
     - on request
     - magnitude in dB and phase

A tone of 20 to 40 MHz has 4 to 8 samples per period, so it gives 0.25 to 0.5 edges per cycle. Every stage
after the timestamper accepts one edge per cycle, which leaves a factor of two in hand.

Main sizes
----------

The FFT length is N = 4096 in the product (a parameter, 256 in the testbenches).

.. list-table::
   :header-rows: 1

   * - Figure
     - Full range
     - Decimated range (D = 16)
   * - TIE sample rate
     - f_e = 20 to 40 MHz
     - 1.25 to 2.5 MHz
   * - Bin width f_e / N
     - 4.9 to 9.8 kHz
     - 305 to 610 Hz
   * - Offsets served
     - 100 kHz to f_e / 4
     - 10 kHz to 100 kHz
   * - Lowest offset in bins
     - 10.2 to 20.5
     - 16.4 to 32.8
   * - Frame time N / f_e
     - 102 to 205 us
     - 1.6 to 3.3 ms
   * - Bins stored
     - 1 to 1024
     - 1 to 1024

DC is never an offset, so bins 1 to 1024 and their mirrors 3072 to 4095 are the only ones kept, and every store
is a power of two deep. The decimated range is later work.

The raw TIE record of one lane is one 32-bit word per edge pair. At a 40 MHz tone that is 160 MB/s against the
SDRAM's 400 MB/s peak (280 MB/s at 70% efficiency), and 64 MiB lasts 0.42 s. The SDRAM capture is later work.

Resource budget
---------------

We use four FFT engines where the requirement's estimate lists three, because the two lanes can run at different
edge rates and the output channel's edges are offset from the input's by the retimer latency, so an exact
reference exists only per channel. The budget of the plan absorbs the fourth engine.

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - LUT
     - EBR
     - Multipliers
   * - Capture and lane alignment
     - 2
     - 1,800
     - 0
     - 0
   * - Timestamper
     - 4
     - 8,000
     - 4
     - 8
   * - Recovery and TIE
     - 4
     - 8,000
     - 0
     - 8
   * - Decimator, dual stream (later)
     - 4
     - 5,000
     - 8
     - 8
   * - Stimulus and edge-grid reference
     - 1
     - 3,500
     - 6
     - 8
   * - FFT engine, two streams
     - 4
     - 17,000
     - 56
     - 36
   * - Accumulator
     - 4
     - 5,000
     - 48
     - 20
   * - Transfer, sweep and mask
     - 1
     - 3,000
     - 6
     - 6
   * - Host bridge, registers, SDRAM capture
     - 1
     - 5,000
     - 8
     - 0
   * - Total
     -
     - 56,300 (67%)
     - 136 (65%)
     - 94 (60%)

The device has 83,640 LUT4, 208 EBR of 18 Kbit, 156 18x18 multipliers and 259 user I/O in CABGA554.
