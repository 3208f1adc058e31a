Range select and TIE decimator
==============================

The decimated range serves offsets from 10 kHz to 100 kHz. Every channel then passes its TIE word and its
reference word through one filter and keeps one record in 16, so the FFT of N records spans 16 N edges and the
bin width drops to 305 to 610 Hz. In the full range the records pass unchanged. The range is one setting for
the whole image.

We place one ``decimator_pair`` per lane, between the two edge-grid references and the lane framer, and one
``decimator_regs`` for the register region. The pair decimates both channels of the lane on one group phase,
because the framer pairs their frames at a common sample index.

Filter
------

The filter is a CIC decimator of order 4 with a decimation of 16 and a differential delay of 1. Its impulse
response is the fourfold convolution of 16 ones, 61 taps with a sum of 2^16, symmetric, so its delay is
exactly 30 records. We need no compensating FIR and no multiplier, because the droop is the same for the TIE
and the reference of a channel and for both channels of a lane, and it cancels in the lane transfer. It
remains in the TIE power spectrum that the host reads, and the host corrects it there with the response below
if it needs to.

.. math::

   |H(f)| = \left|\frac{\sin(16 \pi f / f_e)}{16 \sin(\pi f / f_e)}\right|^4

The TIE and the reference words are the same 16-bit words as in the full range. The integrators and combs are
32 bits wide, which is the input width plus 4 log2(16) bits, so their sums wrap modulo 2^32 and the combs
restore the exact result. The output is the full sum divided by 2^(16 - s), rounded half up:

.. math::

   y = \left(\sum_{i=0}^{60} h_i\, x_{e-i} + 2^{15-s}\right) \gg (16 - s)

with e the last record of the group and s the TIE shift (0 to 3, register CONTROL). The reference always uses
s = 0 and cannot overflow, because every tap is positive. The TIE word saturates to 16 bits when s > 0 and sets
its sticky overflow flag. The LSB of the decimated TIE word is 2^-(12+s) sample.

The FFT engine takes the TIE word only from -1024 to 1023 LSB, so the shift sets the largest TIE that a kept
frame can carry, 1024 · 2^-(12+s) samples of 6.25 ns. The lane framer drops a pair with a word beyond that range
and counts it as lost.

.. list-table:: TIE range of the transform against the shift, 160 Msps
   :header-rows: 1

   * - s
     - LSB
     - Range
   * - 0
     - 2^-12 sample
     - plus or minus 1,563 ps
   * - 1
     - 2^-13 sample
     - plus or minus 781 ps
   * - 2
     - 2^-14 sample
     - plus or minus 391 ps
   * - 3
     - 2^-15 sample
     - plus or minus 195 ps

The stimulus applies up to 205 ps, more than the 195 ps that s = 3 can carry, and retimer peaking and noise
add to it. We therefore specify s of at most 2 in the decimated range. s = 2 holds full-scale jitter with a
margin of a factor of 1.9. The register still takes s = 3, which suits jitter well below full scale. With
larger jitter the pairs whose words leave the range are dropped and counted in PAIRS_RANGE with LANE_STATUS
bit 7, so a frame is never kept clipped. The framer's drop has not been run behind the RTL decimator at s = 3.
The decimator's own testbench runs s = 3 for its saturation.

Structure
~~~~~~~~~

Each channel (``decimator_channel``) has four integrators per word, which add one record per cycle. A stage adds
the value that the stage before it holds after the same record, one cycle later, so the cascade is exact with
one adder per stage. The group end travels with the record and starts the comb sequence when the record has
left the last integrator. One subtractor per word then runs the four combs, one per cycle, with the delays in a
16-word distributed memory of which 4 words are used. A fifth cycle adds the rounding bit, and the sixth
shifts, saturates and hands the record to the output. Groups are at least 16 cycles apart, so the sequence is
always idle when the next group ends.

Figures
~~~~~~~

The figures below come from ``PYTHONPATH=model python3 -m jta.decimator``. Droop is relative to DC.

.. list-table:: Passband droop, common to TIE and reference
   :header-rows: 1

   * - Edge rate
     - 10 kHz
     - 30 kHz
     - 100 kHz
   * - 20 MHz
     - -0.004 dB
     - -0.033 dB
     - -0.365 dB
   * - 40 MHz
     - -0.001 dB
     - -0.008 dB
     - -0.091 dB

Signal in the bands k f_o ± f folds onto the offset f, with f_o = f_e/16 (k from 1 to 8 checked). The
rejection is the smallest attenuation in those bands relative to the gain at f. For the offsets served it is
far more than the accuracy limits need. The stored bins reach f_o/4, where the nearest band (0.75 f_o) is only
38 dB down. Those upper bins carry no offset of this range and are not checked against the mask.

.. list-table:: Alias rejection
   :header-rows: 1

   * - Edge rate
     - Offsets 10 to 100 kHz
     - Stored bins to f_o/4
   * - 20 MHz
     - 84.7 dB
     - 38.1 dB
   * - 40 MHz
     - 110.2 dB
     - 38.1 dB

White TIE noise above the output Nyquist frequency folds into the band. Relative to the direct part at the
same offset, it is -80.6 dB at 100 kHz and -161.5 dB at 10 kHz for f_e = 20 MHz, and -105.3 dB and -185.6 dB for
40 MHz. The density of white TIE noise per Hz is therefore kept, and the noise per bin falls by 12.0 dB, the
ratio of the bin widths. We checked this with 3 ps rms of white noise per edge over 4 Mi records, with the
density taken over 10 to 100 kHz before and after the bit-exact model.

.. list-table:: White TIE noise, 3 ps rms per edge
   :header-rows: 1

   * - Edge rate
     - TIE shift
     - Density change
     - Output rounding against the noise
   * - 20 MHz
     - 0
     - -0.35 dB
     - -4.6 dB
   * - 20 MHz
     - 2
     - -0.04 dB
     - -16.7 dB
   * - 40 MHz
     - 0
     - -0.32 dB
     - -4.6 dB
   * - 40 MHz
     - 2
     - -0.05 dB
     - -16.7 dB

With s = 0 the decimated noise is 0.38 LSB rms, smaller than the rounding step, so the rounding no longer acts
as an independent noise. It compresses small signals and the measured floor reads 0.35 dB low. The host should
set s = 2 in the decimated range, which leaves the floor within the droop.

Group phase
-----------

Both channels of a lane must cut their groups at the same edge, within the one-edge ambiguity that the framer
has in the full range. The pair therefore aligns the two channels together, in three states.

#. SEEK. The pair waits until each channel has delivered a record with z_ok high. The record that completes
   the pair (channel B if both arrive in one cycle) gives the start S = z_time + ALIGN_GAP, modulo 2^16.
#. ARMED. Each channel starts group 0 at its first record whose z_time is at or after S, which means
   (z_time - S) mod 2^16 < 2^15. From then on it counts 16 records per group.
#. ALIGNED. Both channels have started. The first four groups of a channel are discarded, because the comb
   delays still hold sums from before the start. Group 4 is the first output, so 64 records of each channel are
   discarded after its start, and every output window of 61 records lies after the start.

The default gap of 64 samples (8 to 16 edges) covers the skew between the record streams of the two channels,
which have the same pipeline and differ by the retimer latency only.

A record with z_ok low on either channel, or a change of CONTROL, starts a seek. If the pair was ARMED or
ALIGNED, every group still in the integrators or combs is dropped, and each channel sends one marker, a record
with z_ok low and zero words, at its first record in or after the cycle of the seek. The marker aborts the
frame in the framer, and no record of the old phase can follow it. Further records with z_ok low during the
seek only restart it. A write of the value that CONTROL already holds changes nothing.

The output z_time is the z_time of the last record of the group. An output record is always ok, because any
loss starts a seek. A lane whose other channel never delivers an ok record stays in SEEK and sends no decimated
records on either channel, which costs nothing because the framer keeps frames only in pairs.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Latency in cycles
   * - full range, record to record
     - 2
   * - decimated range, last record of a group to the output record
     - 12
   * - record with z_ok low, or first record after a CONTROL change, to its marker
     - 2
   * - CONTROL write strobe to setting_changed
     - 2

The filter delays both words alike, so its delay does not show in the cross-spectrum.

Ports
-----

.. list-table:: decimator_pair
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk_proc, rst_proc
     - in
     - 1
     - processing clock and reset
   * - decimated, tie_shift, align_gap
     - in
     - 1, 2, 16
     - settings from decimator_regs
   * - z_valid, z_tie, z_ref, z_ok, z_time
     - in
     - [1:0] of 1, 16, 16, 1, 16
     - stream 4 from the references of channels A (index 0) and B (index 1)
   * - d_valid, d_tie, d_ref, d_ok, d_time
     - out
     - [1:0] of 1, 16, 16, 1, 16
     - stream 4 to the lane framer, in the same format
   * - setting_changed
     - out
     - 1
     - pulse when the setting in force changes, to the lane restart
   * - align_state, running, tie_overflow, seeks
     - out
     - 2, 2, 2, 16
     - status to decimator_regs (tie_overflow is a pulse per saturated output)

``decimator_regs`` has the register port of the region (reg_sel, reg_we, reg_addr, reg_wdata, reg_rdata), the
three settings as outputs, and the status of both lanes as inputs indexed by lane (lane_align_state,
lane_running, lane_tie_overflow, lane_seeks).

Integration
-----------

* The lane ORs setting_changed into its restart, so every range or shift change restarts the accumulation. The
  marker aborts the frame in progress either way.
* In the decimated range a frame of N records spans 16 N edges. The lane monitor then spans
  16 (N − 1) + 1 loop records, the whole frame time (lane section).
* The framer gap (128 samples) covers one or two decimated records of skew, and a padded frame ends long before
  the next start, because records arrive once per 32 to 64 cycles.

Reset
-----

rst_proc sets the full range, s = 0 and the default gap, clears the state to SEEK, drops every group and
clears the counters and flags. The comb delay memories are not reset, because the four discarded groups
rewrite them before the first output.

Second stage
------------

Offsets down to 1 kHz need a second decimation by 16 after the first. It is not built, and the image serves
offsets down to 10 kHz. The structure below is the one we intend, in the same channel datapath.

* The stage-1 output word (after the TIE shift) is the input of a second CIC of order 4, which needs the same
  32-bit width.
* Its four integrators and four comb delays take words 4 to 11 of the delay memories, which are 16 words deep.
* The comb subtractor becomes an adder-subtractor and runs the four integrator steps after each stage-1 group
  (10 cycles in all), and the four stage-2 combs in the idle cycles of the next stage-1 group.
* CONTROL gains a range value for the cascade, the group counter grows to 8 bits, and the discard becomes four
  stage-2 groups after the stage-1 output starts.

The added logic is a few sequencer states, 4 counter bits, an operand multiplexer and the add-subtract select.
We estimate it within a tenth of the present size, but no synthesis of it has been run.

Verification
------------

``python3 -m pytest tests/unit/decimator`` compares the RTL in Icarus with the model record by record and
cycle by cycle, including the register reads. The cases run at one, one half and one quarter record per
cycle, with losses on each channel, range and shift changes, a gap change, saturation with s = 3, a sticky
clear, a reset of two cycles in mid-traffic with a write in the first cycle after it, bursts with random gaps,
and seeks at random offsets, so that a seek meets a group in every stage including its last cycle. The model
itself is checked against a direct convolution with the taps.

Resources and timing
--------------------

``flow/ooc.sh decimator_pair build/decimator/ooc 107 rtl/decimator/decimator_channel.sv
rtl/decimator/decimator_pair.sv`` (seed 1) places and routes one pair (two channels) out of context at
140.4 MHz. The same netlist routed with ``--seed 2`` and ``--seed 3`` reaches 139.7 and 132.0 MHz. It uses
1,811 TRELLIS_COMB, 1,098 FF and 32 distributed RAM blocks (TRELLIS_RAMW), and no
EBR or multiplier, which is 906 logic cells per channel. ``decimator_regs`` reaches 517 MHz with 79 cells.

The TIE saturation tests the sign and bits 31 to 15 of the scaled word instead of comparing it with the two
limits, which removes two 33-bit compare chains per channel together with the feed slices that nextpnr adds to
each. Packed alone (``nextpnr-ecp5 --out-of-context --pack-only``), the pair goes from 1,811 TRELLIS_COMB at
commit 866f098 to 1,718 at 270bb78, and ``flow/ooc.sh`` with seed 1 routes it at 153.6 MHz.
