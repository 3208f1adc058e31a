Jitter stimulus and edge-grid reference
=======================================

The image generates its own applied jitter and evaluates it again on every channel's ideal edge grid. The
generator (``stimulus_gen``) runs in clk_proc and writes 50 MS/s DAC samples into the DAC FIFO. The edge-grid
reference (``edge_reference``, one per channel) gives, for every edge of its channel, the stimulus at the ideal
edge time. Both are deterministic from the stimulus registers, so each half of the device has its own copy of
the generator and computes the references of its lane beside the lane. Only the copy near the DAC drives it.

The generator and the references share one timebase. A fixed delay between them (DAC FIFO, DAC, front end and
modulator) is common to both channels of a lane and cancels in the lane transfer. It must not change during an
accumulation, so the generator never stops its sample cadence, and every event that could move the delay
restarts the accumulation.

Generator
---------

A free-running cadence counter ``c`` of 3 bits advances by 5 every cycle (modulo 8). A sample is emitted in
every cycle with c < 5, which gives exactly 5 samples in every 8 cycles (50 MS/s from the 80 MHz clock). clk_dac
comes from the same PLL, so the DAC FIFO neither fills nor drains. The cadence is cleared only by rst_proc.

In sinusoidal mode the sample phase is a 32-bit NCO that advances by the FREQUENCY register once per sample
(50 MHz / 2^32 = 0.0116 Hz steps). The phase addresses a quarter-wave table of 1024 entries:

* bits [31:30] select the quadrant, bits [29:20] the entry, inverted in quadrants 1 and 3
* entry i holds round(32767 sin(π/2 (i + 0.5) / 1024)), so the mirror is exact and the table needs no
  extra entry
* the value is negated in quadrants 2 and 3

The waveform w is then scaled by the AMPLITUDE register A (unsigned 16 bits, 0x8000 is unity):

.. math::

   v = \mathrm{sat}_{16}\left((A \cdot w + 2^{14}) \gg 15\right)

Values of A above 0x8000 overdrive and saturate. The top converts v to the 14-bit offset-binary DAC code,
(v >>> 2) + 8192. In off mode, and in the reserved mode 3, which the RTL refuses, v is 0 and the cadence
continues.

The output ``dac_valid`` follows the emitting cycle by 4 cycles.

Restart
~~~~~~~

Every write to words 0x00 to 0x05 of the stimulus region arms a restart, whether or not the value changes. The
restart is applied at the clock edge that ends the next cycle with c = 3, so the first cycle of the new setting
has c = 0 and emits its first sample. In that cycle the generator asserts ``stim_changed`` for one cycle, and
the lanes restart their accumulation. A restart loads every setting at once, sets the sample phase to the PHASE
register, restarts the random generator from SEED and clears the shaping filter. Two copies that receive the
same writes therefore stay identical. Writes closer together than 8 cycles may be merged into one restart.

Continuous phase
~~~~~~~~~~~~~~~~

Besides the sample phase, the generator keeps the phase at every clk_proc cycle, ``stim_phase`` (Q32.3, 35 bits).
It is loaded with 8 P at a restart and advances by ``stim_step`` = 5 F every cycle, because one cycle is 5/8 of
a DAC sample. Sample m after a restart belongs to the time 8m/5 cycles after the restart cycle, that is 16m/5
ADC samples. In random mode the phase counts DAC samples instead, with F = 2^16 and P = 0, so its integer
part [31:16] is the sample number modulo 2^16.

.. list-table:: Generator ports besides the register port
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - dac_valid, dac_value
     - 1, 16
     - stimulus value v, 5 in every 8 cycles
   * - stim_changed
     - 1
     - pulse in the first cycle of a new setting
   * - stim_phase
     - 35
     - Q32.3 phase at this cycle
   * - stim_step
     - 35
     - Q32.3 phase step per cycle (5 F, or 5 · 2^16 in random mode)
   * - stim_mode
     - 2
     - mode in force
   * - stim_refused
     - 1
     - the mode in force is the reserved mode 3
   * - history_valid, history_first, history_value
     - 1, 1, 16
     - shaped random sample w ahead of the amplitude, and the flag of sample 0 of a setting

Random mode
-----------

The random generator is a 32-bit xorshift (x ^= x << 13, x ^= x >> 17, x ^= x << 5, modulo 2^32) loaded from
SEED at the restart, or from 0x6A09E667 when SEED is 0. Each sample steps it once and takes the white value
u = x[31:16] as a signed number. Two first-order low-pass sections with the shift k = SHAPE[3:0] shape it, with
24-bit states in Q16.8 that start at 0:

.. math::

   y_1 \leftarrow y_1 + (((u \ll 8) - y_1) \ggg k), \qquad y_2 \leftarrow y_2 + ((y_1 - y_2) \ggg k), \qquad
   w = \mathrm{sat}_{16}((y_2 \ll g) \ggg 8)

with the gain shift g = SHAPE[7:4]. The waveform w is scaled by A as in sinusoidal mode. The host chooses k from
the range and g so that w stays below full scale. The values below keep w near 8,000 LSB rms
(``PYTHONPATH=model python3 -m jta.stimulus shaping``, 400,000 samples).

.. list-table:: Shaping settings
   :header-rows: 1

   * - Range
     - SHAPE
     - Corner of one section
     - rms of w
     - Samples at full scale
   * - full (to f_e/4)
     - 0x01
     - 5.5 MHz
     - 8,161 LSB
     - 0
   * - decimated (to 100 kHz)
     - 0x36
     - 125 kHz
     - 9,780 LSB
     - 0.12 %
   * - 1 kHz range (to 10 kHz)
     - 0x5A
     - 7.8 kHz
     - 9,360 LSB
     - 0

For the 1 kHz range we chose k = 10 over k = 9 (0x49, 15.6 kHz, 6,849 LSB). Below the DAC rate the two
sections give a density in proportion to 4^g / (1 + (f / f_c)^2)^2, which for 0x5A is higher over the whole
range, by 5.9 dB at 1 kHz, 5.1 dB at 3 kHz and 0.5 dB at 10 kHz, although the top of the range lies above its
corner. The command above prints the figures of 0x5A since commit 85c4dc0. Those of 0x49 come from
``stimulus.random_sequence(7, 0x49, 400000)`` at commit fff7eb4, the seed and count of that command. The filter needs
no change for this setting, because SHAPE already holds k up to 15.

We kept this filter in the RTL. A cheaper filter would change the stimulus spectrum that the model and the
host settings assume. Its cost is mostly the two variable shifts by k, which sit in the recursions and stay in
LUTs (see Resources and timing).

Two samples can be emitted in consecutive cycles, so an update of y1 (a subtract, a shift and an add) must
finish in one cycle. The RTL runs the filter one sample ahead of the emission. Before sample n goes out, the
xorshift state holds x(n+2) and y1 holds y1(n), so the emitting cycle only finishes y2(n), and w(n) is formed
from it in the next cycle, in step with the sine table. A restart can follow the write of SEED by one cycle, so
the first xorshift step is taken when SEED is written. The restart takes the second step through the same
logic as the running steps, and it loads y1(0) = (u_0 << 8) >>> k from a multiplier, as u_0 · 2^(15-k) >>> 7.
The gain shift forms only bits [23:8] of y2 << g and saturates when the top g + 1 bits of y2 are not all
equal, which avoids a wide compare.

History stream
~~~~~~~~~~~~~~

Every random sample also goes out unscaled on ``history_value``, with ``history_valid``, 2 cycles after its
emitting cycle (``dac_valid`` follows 2 cycles later still). ``history_first`` marks sample 0 of each setting.
The references of the generator's half write it into their history RAMs. In other modes the stream is idle.

Edge-grid reference
-------------------

ADC sample n (sample index n of the capture stream) lies at time n in the ADC timebase, and clk_proc cycle c
covers samples 2c and 2c + 1. An anchor ties the two timebases together. In the anchor cycle the lane gives
the reference the sample index S of that cycle (smp_index[15:0] of the capture word in that cycle) and the
generator's ``stim_phase``, ``stim_step`` and ``stim_mode`` of the same cycle. Two anchors agree with each other
only while the capture stream delivers one word every cycle between them, which holds within an epoch because
clk_adc and clk_proc run at one frequency. The lane sends an anchor in two cases:

* the cycle of ``smp_epoch`` (S = 0), so the epoch phase is known to the lane and readable by the host
* the cycle of ``stim_changed``, with the sample index of that cycle

For an ideal edge time t the reference needs the phase

.. math::

   \varphi(t) = \frac{\Phi_a}{8} + \frac{5F}{16}\,(t - S)

with Φ_a the anchor phase in Q32.3. The reference computes it exactly and without drift. The ideal time is
truncated to 2^-13 sample, T_k = ideal_time[39:11] (29 bits, modulo 2^16 samples), and each edge adds the
step d_k = T_k - T_{k-1}, read as a signed 29-bit number, with T_0 = S · 2^13 at the anchor. With d_k split
into a low part l_k = d_k[16:0] and a signed chunk count h_k = d_k[28:17]:

* an accumulator W of 49 bits (Q32.17) is loaded with Φ_a · 2^14 at the anchor and adds 5F · l_k
  for every edge
* h_k is added to a signed 16-bit count ``pending``, and one chunk is drained per cycle by adding or
  subtracting 5F · 2^17 to W, except in the cycle of an anchor, which clears ``pending``
* the edge phase is W[48:17]

The sum telescopes, so φ is exact up to the truncation of t after any number of edges, as long as each true
step is shorter than 2^15 samples. A normal edge step (4 to 8 samples) never reaches the chunk path, which
only serves an ideal time that jumps by 16 samples or more, for example after a loss of tone, and the first
edges after an anchor, whose ideal times lie some tens of samples before S. An edge whose chunks are still
pending is not exact and is marked invalid. If ``pending`` leaves its 16-bit range the reference is lost until
the next anchor.

The anchor's index, step and mode take effect at the input, and its phase follows the edge pipeline to W. The
step d_k is formed ahead of the input register, from the new ideal time and the value that T_{k-1} takes at the
same clock edge (the anchor's S · 2^13 in the cycle of an anchor), and is registered there (commit c77e61e).
Its low 17 bits go from that register into the two multipliers (5F[17:0] · l_k and 5F[34:18] · l_k), so they
start from a flip-flop, and every product is the same as before the change. One adder forms the sum of the two
products and the drained chunk. The chunk is added
as (5F XOR s) + s with s its sign, so no negation is needed.

The phase goes through the same quarter-wave table as the generator, so the reference is the full-scale
waveform w at the ideal edge time, without the amplitude A. A scales both channels of a lane alike and
cancels in the transfer, and the FFT keeps its full input range at small amplitudes. In off mode the reference
is 0.

The reference also forms the raw TIE word from tie (Q8.16), tie[19:4], saturated to 16 bits when tie[23:19]
is not a sign extension. A saturated edge sets the sticky flag ``tie_saturated``, which ``sticky_clear``
clears. A saturation in the same cycle as a clear wins. ``z_time`` is ideal_time[39:24].

z_ok is chan_ok of the edge, and it is forced low while the reference is not ready or the mode is refused.
The reference is ready after its first anchor while ``pending`` is 0 and it is not lost. The level
``ref_ready`` shows this state.

An anchor and an edge in the same cycle are taken in that order. Every edge gives exactly one output record,
``REFERENCE_LATENCY`` = 8 cycles later. The levels follow their inputs by 2 cycles (``tie_saturated``) and
6 cycles (``ref_ready``).

.. list-table:: Reference ports
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - tie_valid, tie, ideal_time, chan_ok
     - 1, 24, 40, 1
     - stream 3 from the recovery loop (period is not used)
   * - anchor
     - 1
     - anchor pulse from the lane
   * - anchor_index
     - 16
     - sample index S of the anchor cycle, modulo 2^16
   * - anchor_phase, anchor_step, anchor_mode
     - 35, 35, 2
     - stim_phase, stim_step and stim_mode of the anchor cycle
   * - sticky_clear
     - 1
     - clears tie_saturated
   * - history_valid, history_first, history_value
     - 1, 1, 16
     - history stream of the generator of this half, wired without delay (the inputs default to 0)
   * - z_valid, z_tie, z_ref, z_ok, z_time
     - 1, 16, 16, 1, 16
     - stream 4 to the framer
   * - tie_saturated, ref_ready
     - 1, 1
     - levels for the lane status

Random reference
~~~~~~~~~~~~~~~~

In random mode the step is the constant 5 · 2^16, so the phase counts DAC samples. The edge lies at sample
m = φ[31:16] with the fraction f = φ[15:0], taken from the same accumulator as the sinusoidal phase. The
phase is exact whenever the edge is ready, and an edge that is not ready has z_ok = 0 anyway. The reference
reads w_m and the slope w_(m+1) - w_m from its history RAM and interpolates linearly:

.. math::

   r = w_m + \left(((w_{m+1} - w_m) \cdot f + 2^{15}) \gg 16\right)

The history RAM holds 256 words of 33 bits. Word k holds w_k and the 17-bit slope w_(k+1) - w_k, so one read
serves an edge and the slope is formed once per sample, at the write. A history sample is written as the word
of the sample before it, at address (k - 1) mod 256. The sample number k is 0 at ``history_first`` and counts
up from there, modulo 2^16, like the integer part of the random phase.

An edge is usable when both of its samples are in the RAM and belong to the setting in force. With ``newest``
the number of the latest written sample and ``reach`` the samples written since sample 0, less one, saturated
at 255, the lag ``newest - m`` (modulo 2^16) must lie between 1 and ``reach``. This is the history window:

* a lag of 0 or less means that w_(m+1) is not written yet (the ideal edge is too recent)
* a lag above 255 means that the word has been written over
* a lag above ``reach`` means that m lies before sample 0 of the setting

An edge is checked against the history as it stands 4 cycles after its input cycle, which holds every history
sample that entered up to 2 cycles after the edge. In the lane the lag is about 25 samples, because an edge
reaches the reference about 40 cycles after the sample that completes it. rst_proc clears ``newest``, ``reach``
and the flag that lets ``reach`` grow, so the random reference stays unusable until the next sample 0.

The interpolation has its own multiplier, 6 cycles after the input cycle, and one 16-bit adder serves both
modes. In random mode it adds w_m, bits [31:16] of the product and bit 15 as the carry in. In sinusoidal mode
it forms the table word t as t or (t XOR 1...1) + 1.

An unusable random edge has z_ref = 0 and z_ok = 0. Otherwise z_ok is chan_ok and ``ref_ready`` as in the
other modes.

The model (``reference.EdgeReference``) takes the history stream as inputs, or makes it up from a
``sequence`` of shaped samples as the generator would emit it from its restart on.

Accuracy
--------

The figures come from ``PYTHONPATH=model python3 -m jta.reference`` at commit 7123ce0, which compares the
model with floating point. The sinusoidal reference is checked at the exact phase of the Q16.24 ideal time over 200,000 edges per
offset, and the error shows no growth over the record (the last 1,000 edges have the same peak).

.. list-table:: Sinusoidal reference against floating point
   :header-rows: 1

   * - Offset
     - rms error
     - Peak error
     - Tone gain
     - Tone phase
   * - 10 kHz
     - 10.27 LSB
     - 25.6 LSB
     - +0.00001 dB
     - 0.0000 degree
   * - 1 MHz
     - 10.25 LSB
     - 25.7 LSB
     - +0.00001 dB
     - 0.0001 degree
   * - 8.333 MHz
     - 10.26 LSB
     - 26.5 LSB
     - +0.00001 dB
     - 0.0011 degree
   * - 10 MHz
     - 10.27 LSB
     - 26.9 LSB
     - +0.00001 dB
     - 0.0015 degree

The error is the phase step of the 4096-point table (peak 2π/8192 of full scale), so it lies at harmonics of
the phase pattern and not at the offset.

The random reference is compared with band-limited interpolation of the same sequence. Its in-band response is
the droop of linear interpolation, which is common to both channels of a lane when their edges share one grid
phase. The uncorrelated part adds noise to the cross-spectra but no bias.

.. list-table:: Random reference against band-limited interpolation
   :header-rows: 1

   * - Case
     - rms error
     - Response in band
     - Uncorrelated in band
   * - full range, f_e = 40 MHz, SHAPE 0x01
     - -19.3 dB
     - -1.36 to +0.04 dB
     - -24.5 dB
   * - full range, f_e = 20 MHz, SHAPE 0x01
     - -19.3 dB
     - -1.18 to +0.20 dB
     - -20.1 dB
   * - decimated range, f_e = 20 MHz, SHAPE 0x36
     - -66.3 dB
     - 0.00 dB
     - -85.5 dB

Random mode at frame level
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both channels of a lane start their frames at one common sample index, so both average the same stimulus
segment. We check this with an ideal retimer (H = 1) and no noise. Both channels carry the applied jitter,
which is the shaped sequence with an ideal reconstruction, at their own edges, and each frame is Hann-windowed
and transformed in floating point. H = S_out / S_in is taken over 16 frames of 4096 edges at 40 MHz, in
bins 1 to 1024 (``PYTHONPATH=model python3 -m jta.reference transfer`` at commit 7123ce0, SHAPE 0x01).

.. list-table:: Random-mode transfer with an ideal retimer
   :header-rows: 1

   * - Edge grids
     - Frame starts
     - Worst bin
     - rms over the bins
   * - same grid
     - common index
     - 0.0000 dB
     - 0.0000 dB
   * - same grid
     - output half a frame later
     - 10.95 dB
     - 3.01 dB
   * - output 0.4 sample later
     - common index
     - 0.49 dB
     - 0.075 dB
   * - output 3.2 samples (one DAC sample) later
     - common index
     - 0.57 dB
     - 0.114 dB

The common start gives H = 1 within 0.01 dB in every bin when the two channels sample the stimulus on the
same grid. When their grids differ, the two channels sample the stimulus at different instants and their
references carry different interpolation errors, so the stimulus power per bin no longer cancels frame by
frame. H then carries an error that falls with the number of frames (0.046 dB rms and 0.30 dB worst after
64 frames at an offset of 0.4 sample), as noise does. The mask check of a random-mode sweep must allow for it.

DAC images and the front-end filter
-----------------------------------

The 50 MS/s hold leaves images of an offset f at k · 50 MHz ± f. Relative to the offset itself an image at
f_i has the amplitude f / f_i before any filter. On the edge grid an image folds onto f when f_i modulo f_e,
folded into 0 to f_e/2, lies within two bins of f. The input channel sees a folded image and the output
channel sees it only through the retimer, which removes it at 40 MHz and above, so it does not cancel. The
error of the lane transfer is at most ε, the sum of all folding images relative to f, which gives
20 log10(1 + ε) dB and atan(ε) in phase.

At f_e = 25 MHz every image folds for every offset, and at f_e = 33.33 MHz and f = 8.33 MHz (f_e/4) the
images at 41.67, 58.33, 91.67 and 108.33 MHz all fold. A flat figure above 90 MHz does not bound the sum,
which grows with every image pair, so the figure covers the first eight pairs (to 410 MHz) and the filter
must keep falling beyond that. We give the image error a quarter of the accuracy limits, ε ≤ 0.0029
(0.025 dB, 0.17 degree), which leads to the assumed board figure:

* at least 44 dB of attenuation beyond the hold from 40 to 90 MHz
* at least 60 dB beyond the hold above 90 MHz

``PYTHONPATH=model python3 -m jta.stimulus`` searches f_e = 20 to 40 MHz (10 kHz steps and every rate
k · 50 MHz / j in that span) and every offset of both ranges at which an image folds exactly, with N = 4096.

.. list-table:: Worst image error over both ranges
   :header-rows: 1

   * - Front end
     - Worst ε
     - Case
     - Error of the transfer
   * - hold only
     - 0.917
     - f_e = 33.333 MHz, f = 8.333 MHz
     - 5.65 dB, 42.5 degrees
   * - 22 dB from 40 to 50 MHz only
     - 0.733
     - same
     - 4.78 dB, 36.3 degrees
   * - 32 dB from 40 to 90 MHz, 45 dB above
     - 0.0118
     - same
     - 0.102 dB, 0.68 degree
   * - board figure, 44 and 60 dB
     - 0.00274
     - same
     - 0.024 dB, 0.16 degree
   * - model filter
     - 0.00068
     - same
     - 0.006 dB, 0.04 degree

The model front end (``stimulus.front_end_response``) is a fifth-order Butterworth low-pass with its corner at
13 MHz. The same command shows that it exceeds the board figure by at least 4.8 dB from 40 to 400 MHz, and that
its droop at 10 MHz is 0.30 dB, which is common to both channels. ``stimulus.dac_image_filter`` gives its magnitude for the scenario
generator.

Tones of the 1 kHz range
~~~~~~~~~~~~~~~~~~~~~~~~

The 1 kHz range (decimator section) needs no change of the generator or the reference.

- The NCO steps by 50 MHz / 2^32 = 0.0116 Hz. A bin of this range is 19.1 to 38.1 Hz wide, so a tone set to
  the nearest F lies within 3.1 · 10^-4 of a bin of the intended frequency. Where f_e is locked to the sample
  clock, a frame-coherent tone k f_e / (256 N) falls exactly on the grid for some k. At N = 4096 its word is
  F = 1638.4 k at 20 MHz and 3276.8 k at 40 MHz, exact when k is a multiple of 5, and 2560 k at 31.25 MHz,
  exact for every k. Offsets between bins are measured as in the other ranges.
- The reference phase telescopes, so it stays exact over the 2^20 edges of a frame, and the table error is the
  same as in the accuracy table above. A residual frequency error of the tone is common to the TIE and the
  reference and cancels in the cross-spectrum.
- In random mode the shaping of the table above (SHAPE 0x5A) is used. The history window and its lag of about
  25 samples do not depend on the range.
- The DAC images of an offset f at k · 50 MHz ± f have at most f / (k · 50 MHz − f) of its amplitude before
  any filter. For f up to 10 kHz the first eight pairs sum to 2 f / 50 MHz · (1 + 1/2 + ... + 1/8) = 0.0011,
  which is below the image budget ε = 0.0029 even with the hold alone.

Sweep flag
~~~~~~~~~~

The sweep sequencer flags an offset f when one of the images k · 50 MHz ± f, k = 1 or 2, folds within two bins of
f on the edge grid of the range in use (bin f_e / N in the full range, f_e / (16 N) in the decimated range and
f_e / (256 N) in the 1 kHz range). The rule is ``stimulus.image_flag``. A flagged offset is still measured, and
with the board figure met its error stays within the bound above. The RTL of the flag is built in
``sweep_unit`` (``rtl/sweep/sweep_unit.sv``). The sweep testbench (test_each_image) and the top-level case
sweep_image_flag check its flags, the latter on three points of two lanes at 40 and 31.25 MHz.

Resources and timing
--------------------

We count each unit on its own with yosys, ``synth_ecp5 -nowidelut`` and ``stat`` as in ``flow/ooc.sh`` (the
same read of the cell library, the unit as top). LUT is LUT4 + 2 · CCU2C, because each carry cell holds two
LUT4. No unit uses distributed RAM (DPR16X4). The fmax is the out-of-context place and route of
``flow/ooc.sh TOP OUTDIR 107 rtl/stimulus/*.sv``, seed 1. The earlier figures are from commit 95bbb83, the
later ones from fc965f1 (stimulus_gen) and 7123ce0 (edge_reference). The last row is the reference after
b6d31fe and the input register of c77e61e, run with ``flow/ooc.sh edge_reference OUTDIR 107`` and every file
under rtl on a ``git archive`` of commit 12c5461, whose reference is that of c77e61e. With it the two
generators and four references take 4,316 LUT. The paragraphs below compare 95bbb83 with fc965f1 and 7123ce0.

.. list-table:: Per unit, before and after
   :header-rows: 1

   * - Unit
     - Commit
     - LUT4
     - CCU2C
     - LUT
     - FF
     - EBR
     - MULT18X18D
     - fmax
   * - stimulus_gen
     - 95bbb83
     - 847
     - 165
     - 1,177
     - 585
     - 1
     - 1
     - 111.2 MHz
   * - stimulus_gen
     - fc965f1
     - 796
     - 127
     - 1,050
     - 597
     - 1
     - 2
     - 116.4 MHz
   * - edge_reference
     - 95bbb83
     - 518
     - 197
     - 912
     - 1,234
     - 2
     - 2
     - 127.5 MHz
   * - edge_reference
     - 7123ce0
     - 313
     - 114
     - 541
     - 983
     - 2
     - 3
     - 124.2 MHz
   * - edge_reference
     - c77e61e
     - 342
     - 106
     - 554
     - 1,012
     - 2
     - 3
     - 130.8 MHz

Two generators and four references took 6,002 LUT, 10 EBR and 10 multipliers, and they now take 4,264 LUT,
10 EBR and 16 multipliers. In the nextpnr reports of the same runs the units take 1,092 and 587 TRELLIS_COMB
cells (1,235 and 982 before), which is 4,532 for the unit (6,398 before). The budget of the unit is 3,500 LUT, 6 EBR and 8 multipliers. Seeds 2 and 3 of
the same netlists (nextpnr-ecp5 with ``--seed``, the other options as in ``flow/ooc.sh``) reach 118.5 and
115.3 MHz for stimulus_gen and 127.3 and 130.2 MHz for edge_reference. The table ``quarter_sine_rom`` alone
is one EBR between ports and has no register-to-register path, so nextpnr reports no fmax for it. It is timed
inside both units. The changes were:

* In the reference, the random position comes from the phase accumulator, which is exact whenever the edge is
  ready. This removed the 35-bit position accumulator (about 110 LUT).
* The interpolation has its own multiplier, which removed the operand multiplexers and the collision rule of
  the shared one (about 75 LUT). The history RAM stores the slope, so the read data feeds the multiplier
  through one register and the lookup keeps the latency of 8 cycles.
* The drained chunks enter the phase increment at bit 17, with the sign applied as XOR and carry in. This
  removed the coarse phase, its negation and the final phase adder.
* The anchor's index, step and mode are taken at the input, which removed the multiplexers in front of the
  subtraction and the multipliers.
* In the generator, the saturations test sign bits instead of comparing with constants, the rounding adds
  only over the bits it reaches, the restart takes the second xorshift step through the running logic, and a
  multiplier forms the first filter value (u << 8) >>> k.

The rest of the excess is the random mode. Measured in the same way with the random mode tied off (random
samples forced to zero in the generator, no history lookup in the reference), a generator takes 456 LUT and a
reference 387 LUT, which is 2,460 LUT for the unit. The random mode therefore adds about 594 LUT per generator
and 154 LUT per reference:

* In the generator, the two variable shifts by k take about 200 LUT. Each sits inside a recursion that must
  finish in one cycle (two samples can be emitted in consecutive cycles), so it cannot be pipelined. We did
  not try a multiplier there, because the 25-bit difference needs two multipliers and an adder to join them
  inside the same cycle. The rest is the xorshift, the four filter adders and the gain shift.
* Both copies run the filter, because the references of each half are written by the copy of that half. The
  window check makes the references tolerant of a delayed history stream, so the far half could take the
  stream of the copy near the DAC through pipeline registers and drop its own filter. That would save about
  594 LUT and needs a change of the top level and of the chain model, which we have not made.
* The history RAM is one EBR per reference. Two references of a lane cannot share one EBR because they would
  need two reads and a write in one cycle.

The EBR count is one table per generator and one table and one history RAM per reference, 10 against the
budget of 6. The multipliers are two per generator (amplitude, first filter value) and three per reference
(two for the phase step, one for the interpolation), 16 against 8.

Both copies of the generator decode the same register writes. In the full design the read data and the DAC
path of the far copy are unused and are removed by synthesis, so the per-unit figures above overstate the far
copy. The chunk path of the reference (``pending`` and the drained chunk) takes about 165 LUT and serves only
large steps of the ideal time. It stays because the phase must remain exact after a loss of tone and after
every anchor.

The critical path of the generator is the y1 update (subtract, shift, add) into first_section, at 8.59 ns.
That of the reference runs from ``pending`` through its zero test and its two adders into the flag ``lost``,
at 8.05 ns.

The reference counts ``reach`` with ``ripple_increment`` and tests ``lag[7:0] <= reach`` with ``at_least`` of
jta_pkg. Both stay in LUTs, without a carry chain and the two feed slices that nextpnr adds to each chain.
Packed alone (``nextpnr-ecp5 --out-of-context --pack-only``), edge_reference goes from 587 TRELLIS_COMB at
commit 866f098 to 564 at 270bb78, and ``flow/ooc.sh`` with seed 1 routes it at 127.3 MHz.

Reset
-----

rst_proc clears the registers, the cadence and the active setting (off), and clears the references, which stay
not ready until their next anchor. The history RAM keeps its words, but a reference uses none of them until
the next sample 0 of a random setting. The DAC FIFO restarts with clk_proc, which moves the delay from the
generator to the modulator, so a clk_proc reset restarts the accumulation of every lane. A reset of clk_dac alone
moves the delay in the same way and restarts every lane too.
