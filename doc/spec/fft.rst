Windowed FFT engine
===================

Each channel has one FFT engine (``fft_engine``). It takes the framed TIE of the channel as the real part and
the edge-grid reference as the imaginary part of one complex stream, transforms frames of N = 2^FFT_LOG2N
points, separates the two real spectra and applies a Hann window to both. It delivers X[k] (TIE) and J[k]
(reference) for k = 1 .. N/4 in natural order. The product has FFT_LOG2N = 12, and the unit testbench uses 8.
Lengths from 16 to 16384 points (FFT_LOG2N = 4 to 14) elaborate.

The transform takes the TIE within plus or minus 1024 LSB of the raw word (1.56 ns in the full range) and
clips it beyond. The lane framer drops every pair in which a frame holds such a word, so a kept frame is never
clipped. That range holds the largest jitter that the stimulus can apply (205 ps, 134 LSB) with a wide margin,
and it brings the engine's own rounding down to 0.88 ps rms of equivalent TIE noise at N = 4096. The derivation
is in Word widths and scaling.

Every engine runs in clk_proc and computes at one sample per two cycles, which lets every butterfly and
every rotator use one set of adders or multipliers for two results. The edges of a 20 to 40 MHz tone arrive
at 0.25 to 0.5 samples per cycle on average, but two can fall in adjacent cycles, so an input FIFO absorbs
the bursts. The engine needs no stall on either side. Bins leave in a burst of N/4 at one bin per cycle, which
the accumulator takes.

Architecture
------------

The transform is a radix-2^4 single-path delay feedback (SDF) pipeline in decimation in frequency. It has one
radix-2 rank per bit of N, and rank r has a delay line of D_r = N / 2^(r+1) words. Between the ranks sit the
rotations of the radix-2^4 decomposition.

.. list-table::
   :header-rows: 1

   * - After rank
     - Rotation
     - Built from
   * - 4g
     - -j on a quarter of the positions
     - taken by the next rank
   * - 4g + 1
     - W16^m, m in {0, 1, 2, 3, 4, 6, 9}
     - two multipliers and a constant table
   * - 4g + 2
     - -j
     - taken by the next rank
   * - 4g + 3
     - general twiddle of the remaining size M = N / 16^g
     - two multipliers and an octant table
   * - L - 1 (last)
     - none
     -

At N = 4096 there are three groups of four ranks, and only the first two end with a general twiddle (W4096 and
W256). At N = 256 only W256 remains. A length that is not a multiple of 4 ends with a shorter group, in which
the W16 rotator takes W8^m as W16^2m.

The rotation after a rank depends only on the position t of the word in the frame at that point. Rank r
butterflies bit L - 1 - r of t (L = FFT_LOG2N).

* -j after rank r: applied when bits L - 1 - r and L - 2 - r of t are both set.
* W16 after rank r: m = k1a n1b with k1a = t[L - r] + 2 t[L - 1 - r] and n1b = 2 t[L - 2 - r] + t[L - 3 - r].
* General twiddle after rank r: with u = t mod M, k1 the top four bits of u in reversed order and n2 the
  remaining low bits of u, the factor is W_M^(n2 k1).

The Hann window is applied after the FFT as a three-tap convolution in adder logic, so it needs neither
multipliers nor a table. Every rotator forms one part of its result per cycle from two real products, so it
uses two multipliers. At N = 4096 that is three W16 rotators and two general twiddles, ten multipliers in all.

Half-rate datapath
------------------

The input FIFO releases at most one sample in every other cycle, and every stage has a fixed latency, so the
words that enter a stage always fall on one parity of cycles (its slots). Each rank finds the parity from its
own inputs. A rank holds each output word for at least two cycles, which the rotator behind it uses.

* A rank holds the head h of its delay line and the input x for the two cycles after a slot. One carry chain
  per component forms (h + x) / 2 or h in the first cycle and (h - x) / 2 in the second. The head alone is
  formed as (h + h) / 2, so every result passes the same jammed halving. The second operand (x, h or the
  inverted x with a carry in) is chosen in the LUT of each CCU2C cell, so the sharing costs no multiplexer in
  front of the chain. The last rank (one word of delay) keeps its two adder pairs.
* Every pushed word is written two cycles after its slot, and the head is read in the cycle before a slot. A
  word is needed as head no earlier than two slots after its push, so it is always written in time and reads
  never meet writes.
* A rotator forms the real part in the first cycle of a word and the imaginary part in the second, and raises
  its valid when both are ready.
* A -j rotation falls only on second-half inputs of the next rank, which are never pushed as they are. That rank
  takes such an input as (im, ~re) and adds the missing 1 of the negation as the carry in of its chain, so -j
  needs neither an adder nor a pipeline stage.

The W16 rotators use the constants of the model (8192, 7568, 5793 and 3135 over 2^13). Each part of the result
is P x + Q y, with x and y the two input parts and (P, Q) taken from a table of the constants with the signs of
(-j)^q, so each multiplier takes one of x and y and a signed constant. The general twiddles form
re = a C + b S and im = b C - a S for W = C - jS. The quadrant turns the table pair (c, s) into (c, s), (-s, c),
(-c, -s) or (s, -c), and a mirrored entry swaps c and s. Each part is therefore the table cosine times one of a
and b, plus or minus the table sine times the other. A multiplexer picks the operand of each multiplier, one
carry chain negates the cosine where needed, and the final carry chain adds or subtracts the sine product.
Products and sums are exact, so every rotator gives the numbers of the model bit for bit.

Each CCU2C half takes its propagate from the LUT4 and its generate from the two-input part of the same table,
which is A. Any second operand that is a function of A, B, C and D therefore adds correctly. We use D = 1, C = 0
for b, D = 1, C = 1 for a and D = 0, C = 1 for the inverted b. Because read_slang sees CCU2C only through the
library read of the cell models, which drops its parameters, ``fft_cells.sv`` declares the cell for synthesis.
Simulation uses the behavioural adder. The carry cell was checked against the yosys cell model on 200,000
random operands.

Elastic ranks and self-flush
----------------------------

A plain SDF rank releases the differences of a block only while the next block pushes new samples in, so the
last frame would wait for the next one. Our ranks treat the delay line as a FIFO of D_r words that is exactly
full in steady state.

* First half of a block: the input is pushed. If differences of the previous block are still waiting, the oldest
  one is popped and sent on in the same slot.
* Second half: the head (the matching first-half sample h) is popped with the input x. The rank sends
  (h + x) / 2 and pushes (h - x) / 2.
* Idle slot: a waiting difference is popped and sent on.

The word order is that of the plain SDF pipeline, so the arithmetic does not depend on the input spacing. Input
that arrives during a drain is paired with a pop, so the line never exceeds D_r words and no input is refused. A
block of outputs is D_r sums followed by D_r differences, so a rank drains whenever bit L - 1 - r of its output
count is set and needs no count of waiting words. After the last sample of a frame, rank r holds D_r differences
and drains them in D_r slots, whether or not the next frame arrives. The last bin of a frame therefore leaves the
engine a fixed time after the input FIFO releases the last sample of the frame.

.. math::

   T = 2N + N/4 + 2L + R + 7

R is the sum of the rotation latencies (0 for -j, 8 for the general twiddles and 4 for the W16 rotators). That
gives T = 9275 cycles (115.9 us) at N = 4096 and T = 615 cycles at N = 256. A sample waits at most 2 cycles per
word ahead of it in the input FIFO, so the last bin leaves at most T + 2 F cycles after the last sample arrives,
with F the FIFO depth. The bound is 9435 cycles (117.9 us) at N = 4096 and 647 cycles at N = 256.

The delay lines use a RAM with a registered read. Lines of 128 words and more are in EBR and the shorter ones
in LUT RAM. Ranks 0 and 1 halve exactly (see Word widths and scaling), so their words end in 5 and 4 zero bits,
which they neither add nor store. The 2048 words of rank 0 are 26 bits wide and fit three EBR.

Input FIFO and dropped frames
-----------------------------

The FIFO (``fft_input``) takes every sample as it comes and releases one in every other cycle. Its depth covers
the worst burst of a tone in range and the excess of one frame of a tone at the loop's range limit.

* Burst. The raw TIE word saturates at 8 samples either way, so the edges can move ahead of their nominal times by
  at most 16 samples, four periods of a 40 MHz tone. With one more word for the read phase, the backlog of a tone
  in range is at most 5 words.
* Rate excess. The loop accepts periods down to 3.9375 samples. Such a tone delivers N samples in 3.9375 N / 2
  cycles, in which the engine takes 3.9375 N / 4, so N / 64 words accumulate over one frame.

The depth is N / 64 + 5 rounded up to a multiple of 16 words, which is 80 words at N = 4096 and 16 at N = 256.
A tone that stays beyond the range limit for several frames, or a frame at one sample per cycle, overflows it.
The store is one EBR of 22-bit words, which would hold 512. We kept the depth, so the frames that are cut or
refused are the same as before.

The FIFO writes the words of the transform, not the raw words. The TIE word saturates at 11 bits, and the
reference keeps its top 11 bits with the five dropped bits jammed into the new LSB (see Word widths and
scaling).

The write side counts the input samples modulo N as before. A frame is written only if its first sample finds
room and no cut frame is still being completed. Otherwise the whole frame is refused and its tag is never
queued. A written frame whose sample later finds the FIFO full is cut there, and its remaining samples are
discarded. Once the read side has released the words of a cut frame, it completes the frame with zeros at the
same pace, so every frame in the pipeline has exactly N samples. The cut frame is marked in the tag queue and
its bins are suppressed. A refused or cut frame pulses ``frame_error`` once, in the cycle after the sample
that was lost.

The lane framer pads an aborted frame that took a sample with zeros at one sample per two cycles, the rate at
which the FIFO drains, and starts the next pair no sooner than gap_abort (at least 4N + 256 samples) after the
abort. A padded frame therefore passes like any other and is dropped by its keep decision. A framer that
padded at one sample per cycle would overflow the FIFO, so the padded frame would be cut here with a
``frame_error`` pulse, and the next pair's frame would be refused if it started within 2N cycles of the padded
frame's start. The unit testbench keeps such a frame among its cases.

Word widths and scaling
-----------------------

Every value in the pipeline is an 18-bit signed integer per component. Where bits are dropped, the dropped part
is ORed into the new LSB (jamming). This costs no adder and, unlike a plain shift, leaves no bias. A floor shift
at every rank would leave a fixed error in every bin, which does not average out in the cross-spectrum of weak
tones.

.. list-table::
   :header-rows: 1

   * - Stage
     - Operation
     - Bound
   * - Input
     - TIE saturated to 11 bits, reference to its top 11 bits (jammed), both shifted up by 6
     - each part at most 2^16, the magnitude at most 2^16 sqrt 2
   * - Ranks 0 and 1
     - (h + x) / 2 and (h - x) / 2, exact
     - no growth
   * - Ranks 2 to L - 1
     - (h + x) / 2 and (h - x) / 2, jammed
     - no growth
   * - -j
     - (a, b) to (b, -a)
     - exact
   * - W16
     - P a + Q b with 13 fractional bits, jammed
     - magnitude kept
   * - General twiddle
     - a C + b S and b C - a S with C and S in Q1.16, jammed
     - magnitude kept
   * - Separation
     - U = Z[k] + conj Z[N-k] for X, U = -j (Z[k] - conj Z[N-k]) for J, k = 0 .. N/4 + 1
     - 19 bits
   * - Window
     - (2 U[k] - U[k-1] - U[k+1]) / 2, jammed and saturated to 18 bits
     - the magnitude of X is at most 2^17

No internal value can overflow, because a rank never increases the magnitude and a rotation keeps it. The
outputs are exactly scaled as

.. math::

   X[k] = \mathrm{DFT}(w \cdot tie)[k] / 2^{L-8}, \qquad J[k] = \mathrm{DFT}(w \cdot ref)[k] / 2^{L-3}

with w[n] = 0.5 - 0.5 cos(2 pi n / N), the periodic Hann window, tie the clipped TIE word and ref the reference
word as taken (model ``jta.fft.output_scale`` and ``reference_scale``). At N = 4096 that is X = DFT / 16 and
J = DFT / 512. A TIE tone of amplitude 1023 gives X a magnitude of 65472 at its bin, and a full-scale reference
tone gives J 65534. The largest possible magnitude of either is 2^17, reached only by a frame whose samples all
sit at the limit with the signs of the window's spectrum, and only its positive parts saturate, by one LSB.

Noise budget
~~~~~~~~~~~~

White TIE of sigma LSB rms per edge gives every bin an error power of sigma^2 times the window's sum of squares,
3N/8, in units of the DFT. We state the engine's rounding the same way, as the white TIE per edge that would give
the same error power in X. The raw TIE of the model has a floor of 2.90 ps rms at best (f_e = 40 MHz, in the
specification's noise-floor table), and we want the engine 10 dB below it, that is under 0.92 ps (0.60 LSB of
1.526 ps).

The rounding of rank r leaves an error of variance 1/8 LSB^2 per part in a word whose LSB is worth 2^r input
LSB when the input enters at full scale, and the later ranks add 2^(L-1-r) such words into each bin. Its share
of the bin's error power grows as 2^r, so the last ranks and the last rotators set the floor, and every stage
loses precision in the same proportion to the input's full scale. The engine with the full 16-bit TIE word at
full scale had 36 to 53 ps. Taking that to 0.9 ps needs about 34 dB, 5.6 bits, at every stage. Two ways give
it.

* Wider words. With 24 bits per part the lines of 128 to 512 words and both halves of the reorder buffer need
  48-bit words, which comes to 19 EBR even with exact first ranks, and 24-bit data needs two multipliers per
  product in the rotators after ranks 5, 7 and 9. That is beyond the budget of 14 EBR and 9 multipliers per
  engine, and four engines would need 20 EBR more where the device has 9 left.
* A smaller input range. Each bit taken off the range lowers the equivalent noise by 6 dB with the same words,
  memories and multipliers.

We took 5 bits off the range. The TIE enters as 11 bits (plus or minus 1024 LSB) and the reference as its top 11
bits, and both enter the datapath shifted up by 6, so the bound of every stage is as before.

* The range holds the largest applied jitter of 205 ps (134 LSB) with 17.6 dB of margin for peaking and noise.
  In the decimated range the TIE word carries the shift s of the decimator (LSB 2^-(12+s) sample), so the limit
  is 780 ps at s = 1 and 390 ps at s = 2, which is still 1.9 times the largest jitter. At s = 3 it is 195 ps,
  below full-scale jitter, so s = 3 must not be used with jitter near full scale.
* A TIE word beyond the range is clipped here, and the engine raises no flag for it. The lane framer checks
  every word that its frames take against the same range and drops the pair, counted in PAIRS_RANGE with
  LANE_STATUS bit 7 set (lane section, TIE range). A clipped frame therefore reaches the accumulator only as a
  frame whose keep decision is low. We expect such words only without lock, after a relock, with a large wander,
  or with s = 3 and jitter near full scale.
* The reference carries the stimulus at full scale, and only its precision relative to that matters. Its jammed
  LSBs add white noise of about 18 LSB rms per sample of the 16-bit word, -53 dB per bin against random-mode
  stimulus at 8,000 LSB rms, which averages down over the frames and adds nothing to X.
* Ranks 0 and 1 come before the first rotation that rounds and halve words with 6 and 5 zero LSBs, so they are
  exact. The two ranks use 13 and 14 bits per part, and the line of rank 0 needs three EBR instead of four.
* The window divides by 2 instead of 4, which keeps the output rounding at about a tenth of the pipeline's
  error power while a tone at the limit of the range still fits 18 bits.

The rounding noise is measured by ``PYTHONPATH=model python3 -m jta.fft`` (``jta.fft.rounding_noise``), which runs
32 frames per case through the model and compares X with a double-precision FFT of the same windowed TIE. The
TIE carries 2 LSB rms of white noise per edge, and in sinusoidal and random mode 205 ps of jitter with the
reference at full scale. The figures below are from 04a6718. The engine of 95bbb83, measured by the same
function on its own model, had 52.7, 44.1 and 36.3 ps at N = 4096.

.. list-table:: Engine rounding as white TIE per edge
   :header-rows: 1

   * - N
     - No stimulus
     - Sinusoidal
     - Random
     - Mean error of X
   * - 256
     - 0.229 ps
     - 0.208 ps
     - 0.203 ps
     - below 0.014 LSB
   * - 4096
     - 0.876 ps
     - 0.824 ps
     - 0.828 ps
     - below 0.002 LSB

At N = 4096 the worst case is 10.4 dB below the raw TIE floor of 2.90 ps and 35.6 dB below the earlier engine
in the same case. ``test_rounding_noise`` holds every case under 0.92 ps.

The model's accuracy run shows the same. We ran ``JTA_SECTIONS=random,floor JTA_FLOOR_SECONDS=0.3 python3
model/accuracy.py`` at 4fedc52, with model changes of other units not yet committed in the tree, and again with
the engine model of 95bbb83 in a copy of that tree.

.. list-table:: Accuracy run, engine of 95bbb83 against 04a6718
   :header-rows: 1

   * - Case
     - 95bbb83
     - 04a6718
   * - TIE floor through the engine, 20 / 31.25 / 40 MHz
     - 40.2 / 40.5 / 40.2 ps
     - 5.89 / 4.94 / 3.02 ps
   * - Raw TIE floor in floating point, same edges
     - 5.75 / 6.63 / 2.90 ps
     - 5.85 / 4.89 / 2.93 ps
   * - Random mode at 31.25 MHz, gain rms (worst bin)
     - 0.180 dB (0.836 dB)
     - 0.093 dB (0.492 dB)
   * - Random mode at 40 MHz, gain rms (worst bin)
     - 0.296 dB (1.428 dB)
     - 0.090 dB (0.424 dB)

The floors of 95bbb83 come from an earlier ``make model-accuracy`` run over 1 s of edges (commit c256724), and
we did not repeat them. Random mode still missed its bound in this run, by more than the coherence of the
channels explains (the run printed 1.3 and 2.3 times the expected error). The accuracy section traces the rest
to noise that both channels share, which the coherence formula does not count.

The W16 constants are in error by less than 6e-5, and the octant table by half an LSB of Q1.16. A fixed
per-bin error of this kind cancels in the lane transfer, because both channels use the same engine. The general
twiddles take W_M^e = C - jS from an octant table of cos and sin of 2 pi i / M for i < M/8, in Q1.16, with the
diagonal (46341, 46341) held as a constant.

The rounding errors of X and J are nearly uncorrelated. Over 400 frames at N = 256, with J compared with the
reference word as taken, their cross term averaged to 1.3 times that of independent noise
(``test_rounding_uncorrelated``), so the rounding averages out of the cross-spectrum, but it adds to the power
sum.

Accumulated products are scaled with X and J. Against the engine before this change, X·conj(J) is 128 times and
\|X\|^2 is 4096 times larger for the same TIE at N = 4096, and both stay within the 18-bit inputs that the
accumulator's product scaling assumes. Lane transfers are ratios and do not change. A host that converts the
power field to TIE density must use 2^(L-8).

Output reorder and window
-------------------------

The pipeline delivers Z in bit-reversed order. Positions holding bins 1 .. N/4 - 1 and their mirrors are stored
in two halves of N/4 words each (Z[k] and Z[N - k]). Bin N/4 and its mirror use address 0, because DC is never
stored there. Z[0], Z[N/4 + 1] and Z[3N/4 - 1] feed only the window taps and are held in registers.

The last word of a frame in the pipeline is Z[N - 1], so the readout starts in the next cycle. Step s gives the
unwindowed pair U[s] for s = 0 .. N/4 + 1, one per cycle. Step 0 takes Z[0] and also fetches address 0 into a
holding register for step N/4. Steps 1 .. N/4 - 1 read Z[s] and Z[N - s] from the two halves. The window taps then
give X[k] and J[k] for k = s - 1.

The next frame writes while this readout runs, into the same buffer, at one word per two cycles at most. Even
frames store bin k at address k and odd frames at the bit-reverse of k (on FFT_LOG2N - 2 bits). A slot that the new
frame writes at position t then holds a bin of the old frame that is read at least three cycles before that write,
for every k and every N from 16 to 65536 (``test_reorder_margin``). The three registers are copied when the frame
ends, because the next frame overwrites them during the readout.

Bin N/4 is sent with ``bin_index`` 0, because the index has FFT_LOG2N - 2 bits. Address 0 of the accumulator holds
it.

Frames and tags
---------------

The engine counts input samples modulo N. The tag of every frame that the FIFO takes is queued with the first
sample, in an eight-deep queue, and the queue head labels every bin of the oldest frame in the pipeline. The
FIFO releases frames at least 2N cycles apart and T is below 4N, so when the last bin of a frame leaves, at most
one later frame has been released in full and one more in part. With at most two frames in the FIFO, at most
four frames are in flight. A ``fft_in_first`` that does not fall on count 0, or a count 0 without it, pulses
``frame_error``. The engine keeps counting, so the framer must always send whole frames.

A reset clears the counters, the FIFO and the tag queue. The frames in flight are lost or cut short, and the
first sample after the reset is counted as the start of a frame.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - clk_proc, rst_proc
     - in
     - 1
     - processing clock and its reset
   * - fft_in_valid, fft_in_first
     - in
     - 1
     - sample strobe, first sample of a frame
   * - fft_in_tag
     - in
     - 8
     - frame tag, taken with the first sample
   * - fft_in_re, fft_in_im
     - in
     - 16
     - raw TIE word (clipped to 11 bits) and reference (top 11 bits taken), signed
   * - bin_valid, bin_first, bin_last
     - out
     - 1
     - bin strobe, bin 1, bin N/4
   * - bin_tag
     - out
     - 8
     - tag of the frame
   * - bin_index
     - out
     - FFT_LOG2N - 2
     - k modulo N/4
   * - x_re, x_im, j_re, j_im
     - out
     - 18
     - X[k] = DFT(w tie)[k] / 2^(L-8) and J[k] = DFT(w ref)[k] / 2^(L-3), signed
   * - frame_error
     - out
     - 1
     - pulse, frame marker out of place or frame dropped

Resources
---------

The memories and multipliers at N = 4096 are these.

.. list-table::
   :header-rows: 1

   * - Part
     - EBR
     - MULT18X18D
   * - Delay line of 2048 words (26 bits), 1024 words (28 bits), 512, 256 and 128 words
     - 3 + 2 + 1 + 1 + 1
     - 0
   * - Delay lines of 64 to 2 words (LUT RAM) and 1 word (register)
     - 0
     - 0
   * - Input FIFO, 80 x 22 bits
     - 1
     - 0
   * - W16 rotators after ranks 1, 5 and 9
     - 0
     - 2 + 2 + 2
   * - W4096 twiddle, octant table of 512 x 36 bits
     - 1
     - 2
   * - W256 twiddle, octant table of 32 x 36 bits in LUTs
     - 0
     - 2
   * - Reorder buffer, two halves of 1024 x 36 bits
     - 4
     - 0
   * - Total
     - 14
     - 10

The engine uses one multiplier more than the nine of the budget. The W16 rotator after rank 9 had one multiplier
and one product in shift-add logic (294 cells). On two multipliers it takes 64 cells, so the trade saves 230
cells for one multiplier. Four engines use 40 multipliers, and the image stays within its 96.

Synthesis and out-of-context placement at N = 4096 used ``flow/ooc.sh fft_engine <folder> 107 rtl/fft/*.sv``
(synth_ecp5 -nowidelut, nextpnr seed 1). The first column is the engine of 95bbb83, the last that of 04a6718.
The middle column is a step in between (the input range, the W16 rotators on two multipliers, the FIFO in EBR and
the narrow first ranks), before the general twiddles were rebuilt.

.. list-table::
   :header-rows: 1

   * - Figure
     - 95bbb83
     - Step
     - 04a6718
     - Budget
   * - LUT4 (yosys)
     - 2470
     - 2170
     - 1873
     -
   * - CCU2C (yosys)
     - 826
     - 695
     - 621
     -
   * - TRELLIS_DPR16X4 (yosys)
     - 130
     - 90
     - 90
     -
   * - TRELLIS_FF
     - 4816
     - 4250
     - 4212
     -
   * - DP16KD
     - 14
     - 14
     - 14
     - 14
   * - MULT18X18D
     - 9
     - 10
     - 10
     - 9
   * - TRELLIS_COMB (nextpnr)
     - 5300
     - 4450
     - 3973
     - 4250
   * - clk_proc, out of context
     - 140.86 MHz
     - 138.64 MHz
     - 150.42 MHz
     - 107 MHz

Placed and routed again from the 04a6718 netlist with ``--seed 2`` and ``--seed 3`` (same nextpnr options), the
engine reached 130.50 MHz and 144.01 MHz. The critical path runs from the step count of the reorder through the
selection of the special bins into the first separation adders (2.43 ns logic, 4.22 ns routing).

The savings came from these changes.

* The rotator after rank 1 was the general twiddle datapath with a two-entry table (249 cells). It is now the W16
  rotator on two multipliers (64 cells), with the constants of the later W16 rotators, so the model changed with
  it.
* The general twiddles form two products per part instead of three products with a shared one. That removes
  the adder and saturation in front of the shared multiplier, one of the two quadrant negations and the C ± S
  adder. The W4096 twiddle went from 405 to 192 cells and the W256 twiddle from 487 to 260 (yosys LUT4 plus two
  per CCU2C, hierarchy kept).
* The input FIFO moved from 40 DPR16X4 (341 cells with its read multiplexer) to one EBR. The EBR came from the
  line of rank 0, whose words lost their 10 zero bits.

By synthesis with the hierarchy kept, the ranks take about 1570 cells and their LUT RAM lines 690 (the 64-word
line 328, most of it the 36 DPR16X4 and their read multiplexer), the reorder with the window taps 680, the two
general twiddles 450, the three W16 rotators 190 and the FIFO 140. The nextpnr count adds about 150 cells.

Verification
------------

The unit testbench (``tests/unit/fft``) drives the RTL in Verilator with stimulus from the model and compares
every bin bit for bit with ``jta.fft.FftEngine``. A cycle model of the input FIFO in the testbench predicts
which frames are dropped and when ``frame_error`` pulses, and both must match. The cases are:

* frames at exactly one sample per two cycles, back to back, at the edge rate, sparse, in adjacent pairs and in
  bursts of 6 and of the FIFO depth less one, each followed by the idle cycles that restore the average;
* tones at the limit of the TIE range and below it, and frames of TIE far beyond the range, which is clipped;
* a padded frame at one sample per cycle that overflows the FIFO and is cut, and one that is refused because it
  starts while the cut frame is completed, with whole frames before, between and after them;
* a single frame that must flush itself;
* resets in mid-frame and mid-readout with a sample in the first cycle after the reset, also in Icarus, where no
  control output may be unknown after the first reset;
* a misplaced frame marker;
* one N = 4096 run, and lengths of 32, 64, 128 and 2048 points for the shorter last groups.

Every frame's last bin is checked against T from the FIFO read of its last sample and against T + 2F from the
sample itself. The model is checked against a double-precision FFT at several lengths, its input conditioning
on the values at the edges of the range, and its rounding noise against the bound above. All 35 cases pass
(``python3 -m pytest tests/unit/fft`` at 04a6718). Two planted faults in copies of the RTL
(``JTA_FFT_RTL``), a TIE word that wraps instead of saturating and a wrong sign of one product in the general
twiddle, each failed the first simulation case. The rounding-noise function gives 52.7 ps on the model of
95bbb83, which the bound rejects.
