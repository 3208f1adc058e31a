Range select and TIE decimator
==============================

The decimated ranges serve the offsets below 100 kHz. In the 10 kHz range (offsets 10 kHz to 100 kHz) every
channel passes its TIE word and its reference word through one filter and keeps one record in 16, so the FFT of
N records spans 16 N edges and the bin width drops to 305 to 610 Hz. The 1 kHz range (offsets 1 kHz to 10 kHz)
adds a second stage of the same form and keeps one record in 256, described under `Second stage`_. In the
full range the records pass unchanged. The range is one setting for the whole image.
Where this section says "the decimated range" without a name, it means the 10 kHz range.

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
add to it. We therefore specify s of at most 2 in both decimated ranges. s = 2 holds full-scale jitter with a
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
   * - 1 kHz range, last record of a second-stage group to the output record
     - 21
   * - record with z_ok low, or first record after a CONTROL change, to its marker
     - 2
   * - CONTROL write strobe to setting_changed, through the lane's copy of the settings
     - 3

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
   * - range_code, tie_shift, align_gap
     - in
     - 2, 2, 16
     - settings from decimator_regs, through a copy register in each lane (range_code 0 full, 1 the 10 kHz
       range, 2 the 1 kHz range)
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
     - status to decimator_regs (tie_overflow is a pulse per saturated TIE word that counts for OVERFLOW)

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

The 1 kHz range serves offsets from 1 kHz to 10 kHz. A second CIC decimator of the same form (order 4,
decimation 16, differential delay 1) follows the first in the same channel datapath, so one record in 256 is
kept (D = 256) and a frame of N records spans 256 N edges. At N = 4096 that is 1,048,576 edges, 26.2 ms at
40 MHz and 52.4 ms at 20 MHz. The sizes of the range are in the overview (Main sizes).

Filter of the second stage
~~~~~~~~~~~~~~~~~~~~~~~~~~

The second stage takes the first-stage words of the channel, the TIE word after its shift and saturation and
the reference word, one of each per first-stage group. Both are 16 bits, so the second stage needs 32 bits and
wraps modulo 2^32 like the first. Its gain is 2^16 and its output is rounded half up:

.. math::

   y_2 = \left(\sum_{i=0}^{60} h_i\, y_{1,g-i} + 2^{15}\right) \gg 16

with y_1 the first-stage words, g the last first-stage group of the second-stage group and h the taps of the
first stage. The shift s acts in the first stage only, so the LSB of the TIE word stays 2^-(12+s) sample and
the FFT range against s is the table above. The second stage cannot overflow, because its taps are positive
with a sum of 2^16. Both roundings stay in the cascade, and the model must round in the same two places.

At the input rate the cascade has 1,021 taps (61 + 16 · 60) with a sum of 2^32. They are symmetric, so the
delay is exactly 510 records and the same for the TIE and the reference. The response is the product of the
two stages:

.. math::

   |H_{256}(f)| = |H(f, f_e)| \cdot |H(f, f_e / 16)|

with H(f, f_e) the response of the first stage given above at the edge rate f_e.

Sequence
~~~~~~~~

The second stage runs on the adder and the delay memory that the first stage already has. Each word keeps one
adder. Its second operand is formed in one LUT per bit from the memory word, which is passed, inverted with a
carry in for a subtraction, or replaced by zero or the rounding constant. The rounding step of the first stage
moves onto the same adder, which removes the rounding adder that each word has today. The accumulator register
keeps three sources: the last integrator at a group end, the adder, and the first-stage word, which starts the
second stage.

The first-stage word enters the second stage in offset binary (bit 15 inverted, bits 31 to 16 zero) instead of
sign-extended. The upper half of the accumulator then loads zero, which costs no multiplexer input. The offset
of 2^15 per word adds 2^15 · 2^16 = 2^31 to every second-stage sum, and the sum with its rounding constant stays
between 0 and 2^32 − 2^15, so it never wraps. Inverting bit 15 of the output word removes the offset exactly,
because 2^31 is a multiple of 2^16.

The fourth integrator and the first comb of the second stage are merged into one integrate-and-dump word A.
A adds the new value of the third integrator once per first-stage group, and its operand is zero in the first
group of each second-stage group. At the end of a second-stage group A holds I4(g) − I4(g − 1), the output of
the first comb, so the result is bit for bit that of the plain cascade. The merge is needed for the write port
(see below).

.. list-table::
   :header-rows: 1

   * - Step
     - Work
     - Memory word
   * - 0 to 3
     - combs of the first stage
     - read and write word 0 to 3
   * - 4
     - rounding of the first stage, 2^(15-s) for the TIE and 2^15 for the reference
     -
   * - 5
     - scale and saturate. The 10 kHz range sends the record, and the 1 kHz range loads the word into the
       accumulator
     -
   * - 6 to 8
     - integrators I1 to I3 of the second stage
     - read word 6 to 8, write it one cycle later
   * - 9
     - A, with the operand zero in the first group
     - read word 9, write it one cycle later unless the second-stage group ends
   * - 10 to 12
     - combs C2 to C4, at a second-stage group end only
     - read and write word 10 to 12
   * - 13
     - rounding of the second stage, 2^15
     -
   * - 14
     - the output record
     -

The step number is the read address, and the write address is the step or the step before it, so the 16-word
memories of today hold every word behind a 4-bit multiplexer. An integrator writes its new value from the accumulator register one cycle after its read,
because the register only then holds the sum. A comb writes its input, which is the register value in the
cycle of its read. With one write port per memory the delayed write of a fourth integrator would fall into the
cycle of the first comb write. A is never written at a second-stage group end, because its next use starts
from zero, and that collision disappears.

A first-stage group takes steps 0 to 9 and the cycle of the write of A, 11 cycles. A second-stage group end
takes steps 0 to 14, 15 cycles. First-stage groups are at least 16 cycles apart, so one cycle is spare at one
record per cycle. Tones in range deliver at most 0.51 records per cycle, which leaves about 16 more.

The pair marks every first-stage group end with the range in force and three flags of the second stage (first
group, last group, output kept). The channel holds them from the group end until its sequence starts four
cycles later, which is safe because groups are at least 16 cycles apart. A running sequence keeps the range of
its group end, so a range change in mid-sequence ends it at the step where that range ends it (5, 10 or 14).

The RTL must form the operand explicitly, as a + (b XOR sub) + sub. A 32-bit test module written as a select
between a − b and a + b gave two carry chains (32 CCU2C and 31 LUT4) in yosys 0.69 with ``synth_ecp5
-nowidelut``, and the explicit form one (16 CCU2C and 32 LUT4).

Group phase and discard
~~~~~~~~~~~~~~~~~~~~~~~

The alignment of the pair is the same in both decimated ranges (SEEK, ARMED, ALIGNED). In the 1 kHz range each
channel counts 256 records per group from its start, with an 8-bit position whose low four bits mark the
first-stage groups. Every first-stage group after the start feeds the second stage, the four that the first
stage discards included, and the first four second-stage groups (1,024 records) are discarded. Group 4 is the
first output, after 1,280 records. Its window of 61 first-stage words begins at first-stage group 19, after the
discarded ones, and every A and comb delay that it reads was written after the start. The integrator words are
not cleared, because the combs cancel whatever they held, as in the first stage.

The output z_time is the z_time of the last record of the second-stage group. The pair's discard count counts
second-stage groups in this range, and STATUS shows a channel as running after its first four.

Second-stage group g ends with first-stage group 16 g + 15, so its output reads the first-stage words of
groups 16 g − 45 to 16 g + 15. The first output (g = 4) starts at group 19, and every later output starts
further on. The sticky OVERFLOW bit is therefore set by a saturated first-stage TIE word of first-stage group 19
or later after the start. An earlier word enters no output, and every later one enters at least one.

A word counts only while the pair is ALIGNED, as an output does. Its tie_overflow pulse leaves in the cycle in
which the 10 kHz range would send the word, 12 cycles after the last record of its first-stage group, and a
seek before then drops the pulse as it drops an output. The second stage never saturates.

Figures of the cascade
~~~~~~~~~~~~~~~~~~~~~~

The figures below come from the response of the first stage in the model at commit fff7eb4, with the bands
and rules of the 10 kHz range. Alias bands are k f_o ± f with f_o = f_e / 256, k from 1 to 128, and noise is
folded from the bands with k from 1 to 255.

::

  PYTHONPATH=model python3 - <<'END'
  import numpy as np
  from jta.decimator import response
  h = lambda f, fe: response(f, fe) * response(f, fe / 16)
  for fe in (20e6, 40e6):
      fo = fe / 256
      print([20 * np.log10(h(f, fe)) for f in (1e3, 3e3, 10e3)],
            [min(-20 * np.log10(np.max(h(k * fo + s * x, fe) / h(x, fe)))
                 for k in range(1, 129) for s in (-1, 1))
             for x in (np.linspace(1e3, 10e3, 400), np.linspace(1.0, fo / 4, 400))],
            [10 * np.log10(sum(h(k * fo + s * f, fe) ** 2 for k in range(1, 256) for s in (-1, 1))
                           / h(f, fe) ** 2) for f in (1e3, 10e3)])
  END

.. list-table:: 1 kHz range, droop, alias rejection and folded white noise
   :header-rows: 1

   * - Edge rate
     - Droop at 1, 3, 10 kHz
     - Rejection, offsets 1 to 10 kHz
     - Rejection, stored bins to f_o/4
     - Folded noise at 1 and 10 kHz
   * - 20 MHz
     - -0.009, -0.084, -0.941 dB
     - 66.7 dB
     - 38.2 dB
     - -145.4, -63.1 dB
   * - 40 MHz
     - -0.002, -0.021, -0.234 dB
     - 93.2 dB
     - 38.2 dB
     - -169.5, -88.8 dB

The droop at 10 kHz and 20 MHz is larger than at the top of the 10 kHz range (0.94 dB against 0.37 dB),
because the top offset falls by ten and the output rate by sixteen. It cancels in the lane transfer like the
droop of the first stage. The rejection stays far above what the accuracy limits need.

Noise and TIE shift
~~~~~~~~~~~~~~~~~~~

White TIE noise keeps its density, and the noise per bin falls by another 12.0 dB. With 3 ps rms per edge the
decimated words carry 0.13 ps rms, from the sum of the squared taps of the cascade. That is 0.34 LSB at s = 2
and 0.68 LSB at s = 3. The output rounding of the second stage, LSB^2/12 at f_e/256, lies 4.6 dB below that
noise at s = 2 and 10.6 dB below at s = 3, per Hz and at both edge rates.

- At s = 2 the 1 kHz range is where the 10 kHz range is at s = 0, whose measured floor reads 0.35 dB low.
- s = 3 would suit the noise but holds only 195 ps, less than full-scale jitter.
- The FFT engine's own rounding, 0.88 ps per edge in full-range LSBs (FFT section), is 0.22 ps per decimated
  word at s = 2, white over the output band.

The rounding has to be compared with the TIE in band, not with the total of 0.0433 σ per word, which the
droop of the cascade lowers. At the offsets the response is flat, so white TIE of σ per edge has the density of
white noise of σ / 16 per word, the basis of the 4.6 dB above. The two densities are equal at
16 · 0.22 = 3.5 ps rms per edge. At 4 ps the TIE gives 0.25 ps per word in band and sets the floor itself.

We keep s = 2 for the 1 kHz range, as for the 10 kHz range. A sinusoidal transfer is not affected, because
the tone dominates its bin. The TIE noise floor of this range, however, is set by the arithmetic of the image
for white TIE below 3.5 ps rms per edge, and we list it as open. The figures in this subsection are
arithmetic on the taps and were not run through the bit-exact model.

Latency
~~~~~~~

The last record of a second-stage group reaches the output 21 cycles later, nine more than in the 10 kHz range
(steps 6 to 14). A marker still leaves 2 cycles after its record, and a CONTROL change still needs 2 cycles to
setting_changed.

Settings and ports
~~~~~~~~~~~~~~~~~~

CONTROL bits [1:0] hold the range (0 full, 1 the 10 kHz range, 2 the 1 kHz range, 3 acts as 2), and FORM
gains the number of stages in bits [27:24] (interface document). The range travels as two bits (range_code)
where the decimated flag travelled before. The port is not called range, because the top level already has an
instance of decimator_regs by that name.

decimator_regs passes a range field of 3 on to the lanes as 2, so the pair never sees a change between them
(interface document).

.. list-table:: Port changes
   :header-rows: 1

   * - Unit
     - Today
     - With the second stage
   * - decimator_pair, decimator_regs, jta_lane
     - decimated, 1 bit
     - range_code, 2 bits
   * - lane_monitor
     - decimated, 1 bit, taken at its arm
     - range, 2 bits, taken at its arm
   * - sweep_unit
     - range bit of the offset entry, CONTROL bit 3
     - range field of the offset entry, CONTROL bits 3 and 6

Range changes and resets in mid-frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame of the 1 kHz range lasts 26 to 52 ms, so most events that restart a lane fall in the middle of one.
They behave as in the 10 kHz range.

- A CONTROL write with a new value makes every channel send its marker and seek. The marker aborts the frame,
  and the framer pads a frame that holds n samples with N − n zeros, which takes less than 2N cycles (102 us).
  A frame still waiting for its start is not padded. A sequence already running goes to its end without
  an output, and its memory writes still land. That does no harm, because the next start discards four groups.
  The lane restarts its accumulation, and the first record of the new setting follows ALIGN_GAP and 1,280
  records later (about 33 to 65 us).
- A change between the 10 kHz and the 1 kHz range also needs other loop words. The sweep sequencer or the host
  writes them without a restart, and the loops stay locked (recovery section). A loop that acquires again, after
  a tone loss or a restart, gives valid records after about 56 ms in the 1 kHz range.
- rst_proc in mid-sequence clears the step count and the pending write of A and selects the full range. The
  memories keep their words, which the discard covers as above.
- A record with z_ok low, a stimulus change, an ADC epoch, a clk_dac reset and LANE_CONTROL bit 1 act as in the
  other ranges. The frame in progress is lost, up to 52 ms of measurement.

Size
~~~~

We expect the decimator row of the Resources section to grow by about 210 LUT sites, 6 % of its 3,302, with
no EBR, multiplier or distributed RAM added. The estimate per channel is:

- second operand, one LUT4 per bit of both words, 65 LUT4
- rounding adders removed, 26 CCU2C, which is 52 LUT sites less
- step count of 4 bits, operand and write decode, second-stage flags in the integrator pipeline, about 25 LUT4

which is about 38 LUT sites per channel. Each pair adds about 25 for the 8-bit positions, the second-stage
group end and its first-group flag, and the discard count, and the registers about 3. The carry figures come
from a synthesis of decimator_channel at commit fff7eb4 alone (yosys 0.69, ``synth_ecp5 -nowidelut``), which
has 188 CCU2C and 206 LUT4. A copy without the rounding step has 162 CCU2C, so the rounding adders are 26.

An add-subtract beside the present rounding adders would add about 110 LUT sites per
channel (450 in all, 14 %). That is above the tenth allowed, so we specify the shared adder.

The built stage removes the 26 CCU2C as estimated, but needs more LUT4 than the estimate, because the load of
the first-stage word is a third source of the accumulator, which the estimate left out. The channel alone was
synthesized with ``read_slang`` and ``synth_ecp5 -nowidelut`` (yosys 0.69).

.. list-table:: decimator_channel synthesized alone
   :header-rows: 1

   * - Commit
     - Word load
     - CCU2C
     - LUT4
     - FF
   * - bf5bbe2
     - none (first stage only)
     - 188
     - 206
     - 419
   * - daf5020
     - sign-extended
     - 162
     - 325
     - 429
   * - daf5020, load removed
     - none
     - 162
     - 249
     - 429
   * - 3f96faf
     - offset binary
     - 162
     - 294
     - 429

The sign-extended load cost 76 LUT4 per channel, and the offset-binary load costs 45. The measured growth of
the whole unit is given under Resources and timing below.

Verification of the second stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model gains the cascade and the unit testbench the 1 kHz range at N = 256. Besides the cases of today in
this range, it needs these:

- group ends exactly 16 cycles apart, so that a second-stage group end meets the next group at its spare cycle
- a loss on each channel, and a CONTROL change, at every step of a second-stage sequence
- range changes from 2 to 1, 1 to 2 and 2 to 0, and rst_proc in mid-sequence with a write in the first cycle
  after it
- a saturated first-stage TIE word at s = 3 in first-stage group 18, which leaves OVERFLOW clear, and one in
  group 19, which sets it (test_overflow_first_output_window)
- the first output 1,280 records after the start, on both channels of the lane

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

Out-of-context figures of the second stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We timed the pair with the second stage by the same script on every RTL file of the commit
(``flow/ooc.sh decimator_pair <dir> 107 $(find rtl -name '*.sv' | sort)``, seed 1), against main at bf5bbe2
with the same command. The frequency is the routed one. LUT sites count one per LUT4, two per CCU2C and six per
distributed RAM, as in the Resources section.

.. list-table:: decimator_pair out of context
   :header-rows: 1

   * - Figure
     - bf5bbe2
     - daf5020
     - 3f96faf
   * - clk_proc, routed
     - 153.61 MHz
     - 138.01 MHz
     - 142.43 MHz
   * - LUT4
     - 596
     - 829
     - 765
   * - CCU2C
     - 406
     - 364
     - 364
   * - FF
     - 1,098
     - 1,127
     - 1,127
   * - TRELLIS_DPR16X4
     - 32
     - 32
     - 32
   * - EBR, MULT18X18D
     - 0, 0
     - 0, 0
     - 0, 0
   * - LUT sites
     - 1,600
     - 1,749 (+9.3 %)
     - 1,685 (+5.3 %)

The unit figure comes from the synthesis of ``flow/synth_hier.sh`` on each commit's ``rtl`` tree, counted by
``flow/resources.py``. It holds both pairs and ``decimator_regs``.

.. list-table:: Decimator unit, hierarchical synthesis
   :header-rows: 1

   * - Commit
     - LUT4
     - CCU2C
     - TRELLIS_DPR16X4
     - FF
     - LUT sites
     - Growth
   * - bf5bbe2
     - 1,298
     - 816
     - 64
     - 2,251
     - 3,314
     -
   * - daf5020
     - 1,791
     - 728
     - 64
     - 2,310
     - 3,631
     - 9.6 %
   * - 3f96faf
     - 1,699
     - 728
     - 64
     - 2,310
     - 3,539
     - 6.8 %

The unit stays within the tenth allowed (331 LUT sites) with no EBR or multiplier, 15 LUT sites above the
estimate of 210. Seeds 2 and 3 were not run for the second stage, and the routed path at 3f96faf runs from
the step count of channel 1 to its TIE accumulator.
