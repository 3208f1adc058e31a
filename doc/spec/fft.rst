Windowed FFT engine
===================

Each channel has one FFT engine (``fft_engine``). It takes the framed TIE of the channel as the real part and
the edge-grid reference as the imaginary part of one complex stream, transforms frames of N = 2^FFT_LOG2N
points, separates the two real spectra and applies a Hann window to both. It delivers X[k] (TIE) and J[k]
(reference) for k = 1 .. N/4 in natural order. The product has FFT_LOG2N = 12, and the unit testbench uses 8.
Lengths from 16 to 16384 points (FFT_LOG2N = 4 to 14) elaborate.

Every engine runs in clk_proc. It accepts one sample per cycle at most and needs no stall on either side. The
accumulator behind it takes one bin per cycle.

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
     - swap and negate
   * - 1
     - W16^m, m in {0, 1, 2, 3, 4, 6, 9}
     - three multipliers and a two-entry table
   * - 4g + 1, g > 0
     - W16^m
     - shift-add constants
   * - 4g + 2
     - -j
     - swap and negate
   * - 4g + 3
     - general twiddle of the remaining size M = N / 16^g
     - three multipliers and an octant table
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

Radix-2^4 needs two general twiddles at N = 4096, six multipliers. The Hann window is applied after the FFT as a
three-tap convolution in shift-add logic, so it needs neither multipliers nor a table. That leaves three of the
nine multipliers for the first W16 rotator, which would otherwise cost about 850 LUTs of shift-add logic, and it
frees the EBR that lets the 128-word delay line leave LUT RAM.

Elastic ranks and self-flush
----------------------------

A plain SDF rank releases the differences of a block only while the next block pushes new samples in, so the
last frame would wait for the next one. Our ranks treat the delay line as a FIFO of D_r words that is exactly
full in steady state.

* First half of a block: the input is pushed. If differences of the previous block are still waiting, the oldest
  one is popped and sent on in the same cycle.
* Second half: the head (the matching first-half sample h) is popped with the input x. The rank sends
  (h + x) / 2 and pushes (h - x) / 2.
* Idle cycle: a waiting difference is popped and sent on.

A rank sends one word in every cycle in which it holds a difference or receives a second-half sample. The word
order is that of the plain SDF pipeline, so the arithmetic does not depend on the input spacing. Input that
arrives during a drain is paired with a pop, so the FIFO never exceeds D_r words and no input is refused. The
input count and the output count of a rank are the write and read pointers of its delay line.

After the last sample of a frame, rank r holds D_r differences and drains them in D_r cycles, whether or not the
next frame arrives. The last bin of a frame therefore leaves the engine a fixed time after the last sample of
the frame, whatever the spacing of the samples and of the frames.

.. math::

   T = N + N/4 + L + R + 7

R is the sum of the rotation latencies (1 for -j, 7 for a multiplier rotator, 6 for a shift-add W16). That gives
T = 5178 cycles (64.7 us) at N = 4096 and T = 359 cycles at N = 256.

The delay lines use a RAM with a registered read. Its read address in every cycle is the head pointer after that
cycle's pop, so the head is read again in every cycle. For D_r of 2 or more, a word written in one cycle is needed
as head no earlier than two cycles later, so a read that collides with the write of the same word is never used.
D_r = 1 is a register. Lines of 128 words and more are in EBR and the shorter ones in LUT RAM.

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
     - |x| at most 2^16 sqrt 2
   * - Rank
     - (h + x) / 2 and (h - x) / 2, jammed
     - no growth
   * - -j
     - (a, b) to (b, -a)
     - exact
   * - W16, shift-add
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
     - |X| at most 2^16

Every rank halves and the input is doubled, so Z leaves the pipeline as the DFT of z divided by N/2. The outputs
are then exactly scaled as

.. math::

   X[k] = \mathrm{DFT}(w \cdot tie)[k] / 2^{L-2}, \qquad J[k] = \mathrm{DFT}(w \cdot ref)[k] / 2^{L-2}

with w[n] = 0.5 - 0.5 cos(2 pi n / N), the periodic Hann window. A full-scale TIE tone (amplitude 32767) gives
|X| = 32767 at its bin, and the largest possible |X| is 65536, so the output has a factor of two of headroom.
No internal value can overflow, because a rank never increases the magnitude and a rotation keeps it. The sum
a + b in front of a multiplier is saturated to 18 bits, which can only act beyond that bound, so all products are
18 x 18.

The shift-add W16 rotator multiplies by W16^s with the pair (K1, K2) and then by (-j)^q, where m = 4q + s. W16^3 is
taken as -j swap(swap(x) W16^1), so residue 3 uses the constants of residue 1.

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

The next frame writes while this readout runs, into the same buffer. Even frames store bin k at address k and odd
frames at the bit-reverse of k (on FFT_LOG2N - 2 bits). A slot that the new frame writes at position t then holds
a bin of the old frame that is read at least three cycles before that write, for every k and every N from 16 to
65536 (``test_reorder_margin``). The three registers are copied when the frame ends, because the next frame
overwrites them during the readout.

Bin N/4 is sent with ``bin_index`` 0, because the index has FFT_LOG2N - 2 bits. Address 0 of the accumulator holds
it.

Frames and tags
---------------

The engine counts input samples modulo N. It takes the tag with the sample at count 0 and queues it in a
four-deep FIFO, and the queue head labels every bin of the oldest frame in the pipeline. From N = 64 up, at most
three frames are in flight, because the last bin of a frame leaves (after T) before the frame after next can have
entered (after 2N). At 16 and 32 points a fourth frame can start, which the queue still holds. A
``fft_in_first`` that does not fall on count 0, or a count 0 without it, pulses ``frame_error``. The engine
keeps counting, so the framer must always send whole frames.

A reset clears the counters, FIFO pointers and the tag queue. The frames in flight are lost or cut short, and the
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
     - pulse, frame marker out of place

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
   * - W16 multiplier rotator after rank 1 (table in LUTs)
     - 0
     - 3
   * - W4096 twiddle, octant table of 512 x 36 bits
     - 1
     - 3
   * - W256 twiddle, octant table of 32 x 36 bits in LUTs
     - 0
     - 3
   * - Reorder buffer, two halves of 1024 x 36 bits
     - 4
     - 0
   * - Total
     - 14
     - 9

Synthesis and out-of-context placement at N = 4096 (``flow/ooc.sh fft_engine build/fft/ooc 107 rtl/fft/*.sv``,
seed 1) gave the following.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Budget
   * - DP16KD
     - 14
     - 14
   * - MULT18X18D
     - 9
     - 9
   * - LUT4 and CCU2C (yosys)
     - 2876 and 1703, 6282 LUTs in all
     - about 4000
   * - TRELLIS_DPR16X4 (yosys)
     - 90
     -
   * - TRELLIS_COMB (nextpnr)
     - 7580
     -
   * - TRELLIS_FF
     - 5246
     -
   * - clk_proc, out of context
     - 121.09 MHz
     - 107 MHz

Placed and routed again from the same netlist with ``--seed 2`` and ``--seed 3`` (same nextpnr options), the
engine reached 122.97 MHz and 121.29 MHz.

The LUT count misses the budget by about half. The ranks take about 2300 LUTs (four adders and two 36-bit
multiplexers each, twelve times), each of the two shift-add W16 rotators about 850, the three multiplier rotators
about 1150 together and the reorder with the window taps about 700, from synthesis of each part alone. A further
cut needs a rate limit at the input. With at most one sample every two cycles, which an edge rate of 40 MHz gives
on average, a rank could share one adder pair between the sum and the difference. The critical path runs from
the EBR of a delay line through the butterfly adder, because the head is read without the EBR output register.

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
every bin bit for bit with ``jta.fft.FftEngine``. It covers frames at one sample per cycle, at the edge rate,
sparse, bursty and back to back, a single frame that must flush itself, resets in mid-frame and mid-readout with a
sample in the first cycle after the reset, a misplaced frame marker, one N = 4096 run and lengths of 32, 64 and
128 points for the shorter last groups. Every frame's last bin is checked against T. The reset case also runs in
Icarus, where no control output may be unknown after the first reset. The model is checked against a
double-precision FFT at several lengths. All 31 cases pass (``python3 -m pytest tests/unit/fft``).
