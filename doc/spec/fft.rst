Windowed FFT engine
===================

Each channel has one FFT engine (``fft_engine``). It takes the framed TIE of the channel as the real part and
the edge-grid reference as the imaginary part of one complex stream, transforms frames of N = 2^FFT_LOG2N
points, separates the two real spectra and applies a Hann window to both. It delivers X[k] (TIE) and J[k]
(reference) for k = 1 .. N/4 in natural order. The product has FFT_LOG2N = 12, and the unit testbench uses 8.
Lengths from 16 to 16384 points (FFT_LOG2N = 4 to 14) elaborate.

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
   * - 1
     - W16^m, m in {0, 1, 2, 3, 4, 6, 9}
     - two multipliers and a two-entry table
   * - 5
     - W16^m
     - two multipliers and a constant table
   * - 4g + 1, g > 1
     - W16^m
     - one multiplier and one shift-add product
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

The Hann window is applied after the FFT as a three-tap convolution in shift-add logic, so it needs neither
multipliers nor a table, and it frees the EBR that lets the 128-word delay line leave LUT RAM. At one sample
per two cycles a rotator with three real products per word needs two multipliers, and a W16 rotator with four
products needs two, or one when the second product of each part comes from shift-add logic. At N = 4096 that
is 2 + 2 + 2 for the two general twiddles and the first W16, 2 for the W16 after rank 5 and 1 for the W16
after rank 9, nine in all.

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

The W16 rotators after ranks 5 and 9 use the constants of the model (8192, 7568, 5793 and 3135 over 2^13). Each
part of the result is P x + Q y, with (P, Q) taken from those constants with the signs of (-j)^q. The products and
the sums are exact, and jamming commutes with negation, so the numbers are the same as those of the plain rotation
in the model. The rotator after rank 9 (and 13) multiplies by 8192 or 7568, or by the real operand when both
constants are 5793, and forms the product by 3135 or 5793 in shift-add logic.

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

R is the sum of the rotation latencies (0 for -j, 8 for the two-multiplier rotators with a table, 4 for the W16
after rank 5 and 6 for the W16 on one multiplier). That gives T = 9281 cycles (116.0 us) at N = 4096 and
T = 619 cycles at N = 256. A sample waits at most 2 cycles per word ahead of it in the input FIFO, so the last
bin leaves at most T + 2 F cycles after the last sample arrives, with F the FIFO depth. The bound is 9441 cycles
(118.0 us) at N = 4096 and 651 cycles at N = 256.

The delay lines use a RAM with a registered read. Lines of 128 words and more are in EBR and the shorter ones
in LUT RAM.

Input FIFO and dropped frames
-----------------------------

The FIFO (``fft_input``) takes every sample as it comes and releases one in every other cycle. Its depth covers
the worst burst of a tone in range and the excess of one frame of a tone at the loop's range limit.

* Burst. The raw TIE word saturates at 8 samples either way, so the edges can move ahead of their nominal times by
  at most 16 samples, four periods of a 40 MHz tone. With one more word for the read phase, the backlog of a tone
  in range is at most 5 words.
* Rate excess. The loop accepts periods down to 3.9375 samples. Such a tone delivers N samples in 3.9375 N / 2
  cycles, in which the engine takes 3.9375 N / 4, so N / 64 words accumulate over one frame.

The depth is N / 64 + 5 rounded up to whole LUT RAM blocks of 16 words, which is 80 words at N = 4096 and 16
at N = 256. A tone that stays beyond the range limit for several frames, or a frame at one sample per cycle,
overflows it.

The write side counts the input samples modulo N as before. A frame is written only if its first sample finds
room and no cut frame is still being completed. Otherwise the whole frame is refused and its tag is never
queued. A written frame whose sample later finds the FIFO full is cut there, and its remaining samples are
discarded. Once the read side has released the words of a cut frame, it completes the frame with zeros at the
same pace, so every frame in the pipeline has exactly N samples. The cut frame is marked in the tag queue and
its bins are suppressed. A refused or cut frame pulses ``frame_error`` once, in the cycle after the sample
that was lost.

Note that the lane framer pads an aborted frame with zeros at one sample per cycle. Such a frame overflows the
FIFO, so an abort now also pulses ``frame_error``, and the padded frame is dropped here instead of by its keep
decision. Completing it takes the engine up to 2N cycles from the start of the frame, so the frame of the next
pair is refused if it starts before that. A framer that pads at one sample per two cycles, with gap_abort of at
least 4N + 256 samples, avoids both.

Word widths and scaling
-----------------------

Every value in the pipeline is an 18-bit signed integer per component, and every delay-line word is 36 bits.
Where bits are dropped, the dropped part is ORed into the new LSB (jamming). This costs no adder and, unlike a
plain shift, leaves no bias. A floor shift at every rank would leave a fixed error in every bin, which does not
average out in the cross-spectrum of weak tones. The mean error is checked in ``test_noise_floor``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Operation
     - Bound
   * - Input
     - 2 z
     - the magnitude of x is at most 2^16 sqrt 2
   * - Rank
     - (h + x) / 2 and (h - x) / 2, jammed
     - no growth
   * - -j
     - (a, b) to (b, -a)
     - exact
   * - W16 with the constants below
     - U = a K1 + b K2 and V = b K1 - a K2 with 13 fractional bits, jammed, then (-j)^q
     - magnitude kept
   * - Multiplier rotator
     - k1 = C (a + b), re = k1 - b (C - S), im = k1 - a (C + S) with C and S in Q1.16, jammed
     - magnitude kept
   * - Separation
     - U = Z[k] + conj Z[N-k] for X, U = -j (Z[k] - conj Z[N-k]) for J, k = 0 .. N/4 + 1
     - 19 bits
   * - Window
     - (2 U[k] - U[k-1] - U[k+1]) / 4, jammed and saturated to 18 bits
     - the magnitude of X is at most 2^16

Every rank halves and the input is doubled, so Z leaves the pipeline as the DFT of z divided by N/2. The outputs
are then exactly scaled as

.. math::

   X[k] = \mathrm{DFT}(w \cdot tie)[k] / 2^{L-2}, \qquad J[k] = \mathrm{DFT}(w \cdot ref)[k] / 2^{L-2}

with w[n] = 0.5 - 0.5 cos(2 pi n / N), the periodic Hann window. A full-scale TIE tone (amplitude 32767) gives
X a magnitude of 32767 at its bin, and the largest possible magnitude is 65536, so the output has a factor of
two of headroom.
No internal value can overflow, because a rank never increases the magnitude and a rotation keeps it. The sum
a + b in front of a multiplier is saturated to 18 bits, which can only act beyond that bound, so all products are
18 x 18.

The W16 rotators after ranks 4g + 1, g > 0, multiply by W16^s with the pair (K1, K2) and then by (-j)^q, where
m = 4q + s. W16^3 is taken as -j swap(swap(x) W16^1), so residue 3 uses the constants of residue 1.

.. list-table::
   :header-rows: 1

   * - s
     - K1
     - K2
   * - 0
     - 8192
     - 0
   * - 1
     - 7568 (cos pi/8)
     - 3135 (sin pi/8)
   * - 2
     - 5793 (cos pi/4), on a + b and b - a
     -

The constants are in error by less than 6e-5. A fixed per-bin error of this kind cancels in the lane transfer,
because both channels use the same engine.

The multiplier rotators take W_M^e = C - jS from an octant table of cos and sin of 2 pi i / M for i < M/8, in
Q1.16, with the diagonal (46341, 46341) held as a constant. Quadrant and mirror select, swap and negate the pair.
The first W16 rotator is the same circuit with M = 16.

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
     - raw TIE word and reference, signed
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
     - X[k] and J[k], signed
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
   * - Delay lines of 2048, 1024, 512, 256 and 128 words
     - 4 + 2 + 1 + 1 + 1
     - 0
   * - Delay lines of 64 to 2 words (LUT RAM) and 1 word (register)
     - 0
     - 0
   * - Input FIFO, 80 x 32 bits (LUT RAM)
     - 0
     - 0
   * - W16 rotator after rank 1 (table in LUTs)
     - 0
     - 2
   * - W4096 twiddle, octant table of 512 x 36 bits
     - 1
     - 2
   * - W256 twiddle, octant table of 32 x 36 bits in LUTs
     - 0
     - 2
   * - W16 rotators after ranks 5 and 9
     - 0
     - 2 + 1
   * - Reorder buffer, two halves of 1024 x 36 bits
     - 4
     - 0
   * - Total
     - 14
     - 9

Synthesis and out-of-context placement at N = 4096 (``flow/ooc.sh fft_engine build/fftlut/ooc 107
rtl/fft/*.sv``, seed 1) gave the following. The full-rate column is the previous engine, from the same command
with build/fft/ooc.

.. list-table::
   :header-rows: 1

   * - Figure
     - Full rate
     - Half rate
     - Budget
   * - DP16KD
     - 14
     - 14
     - 14
   * - MULT18X18D
     - 9
     - 9
     - 9
   * - LUT4 (yosys)
     - 2876
     - 2470
     -
   * - CCU2C (yosys)
     - 1703
     - 826
     -
   * - LUT4 and CCU2C, as LUTs
     - 6282
     - 4122
     - about 4000
   * - TRELLIS_DPR16X4 (yosys)
     - 90
     - 130
     -
   * - TRELLIS_COMB (nextpnr)
     - 7580
     - 5300
     -
   * - TRELLIS_FF
     - 5246
     - 4816
     -
   * - clk_proc, out of context
     - 121.09 MHz
     - 140.86 MHz
     - 107 MHz

Placed and routed again from the same netlist with ``--seed 2`` and ``--seed 3`` (same nextpnr options), the
half-rate engine reached 127.60 MHz and 136.91 MHz.

The LUT count is still about 3% over the budget. By synthesis of each part alone, the ranks take about 1710 LUTs
(the 64-word line alone about 250, most of it the read multiplexer of four LUT RAM blocks), the reorder with the
window taps 700, the three table rotators 1130 and the input FIFO 230, and the W16 rotators after ranks 5 and 9
take 64 and 294. The nextpnr count adds four RAM LUTs and two RAMW LUTs for each DPR16X4. The critical path runs
from the step count of the reorder through the selection of the special bins into the first window adders.

Noise floor
-----------

The model was compared with a double-precision FFT of the same windowed frames, for 64 frames of a full-scale TIE
tone and a full-scale reference tone at random frequencies (``test_noise_floor``). The rms error per bin, relative
to the bin magnitude of a full-scale tone, is -89.2 dB at N = 4096 and -90.2 dB at N = 256. The mean error is
below 0.01 LSB.

The floor is set by the 18-bit words, whose LSB is 90 dB below a full-scale tone. At N = 4096 the quantization of
the raw TIE word alone gives -129.4 dB per bin, and a TIE noise of 2.5 ps rms per edge (1.6 LSB of the raw word)
gives -114.4 dB, both from the Hann window's sum of squares (3N/8). The engine's own rounding is therefore about
25 dB above the timing noise of the edges, at any tone level. Its errors in X and J are nearly uncorrelated. Over
400 frames at N = 256 their cross term fell to 0.055 LSB^2 per bin against 0.049 for independent noise
(``test_rounding_uncorrelated``), so the rounding averages out of the cross-spectrum, but it adds to the power sum.

Verification
------------

The unit testbench (``tests/unit/fft``) drives the RTL in Verilator with stimulus from the model and compares
every bin bit for bit with ``jta.fft.FftEngine``. A cycle model of the input FIFO in the testbench predicts
which frames are dropped and when ``frame_error`` pulses, and both must match. The cases are:

* frames at exactly one sample per two cycles, back to back, at the edge rate, sparse, in adjacent pairs and in
  bursts of 6 and of the FIFO depth less one, each followed by the idle cycles that restore the average;
* a padded frame at one sample per cycle that overflows the FIFO and is cut, and one that is refused because it
  starts while the cut frame is completed, with whole frames before, between and after them;
* a single frame that must flush itself;
* resets in mid-frame and mid-readout with a sample in the first cycle after the reset, also in Icarus, where no
  control output may be unknown after the first reset;
* a misplaced frame marker;
* one N = 4096 run, and lengths of 32, 64, 128 and 2048 points for the shorter last groups and both forms of
  the W16 rotators.

Every frame's last bin is checked against T from the FIFO read of its last sample and against T + 2F from the
sample itself. The model is checked against a double-precision FFT at several lengths. All 34 cases pass
(``python3 -m pytest tests/unit/fft``), and a copy of the RTL with the FIFO one word shallower fails the
overflow case.
