Lane framing and monitor
========================

A lane is the channel pair on one ADC. Channel A carries the lane input tone and channel B the lane output
tone. The lane framer cuts both record streams into frames of exactly N = 2^FFT_LOG2N records for the two FFT
engines, keeps or drops the two frames of a pair together, and tells both accumulators the decision before the
first bin of the frame arrives. The lane monitor checks, once per pair, that the output tone still runs at the
frequency of the input tone.

Ports
-----

The framer and the monitor sit between the two edge references and the two FFT engines of the lane. Index 0 of
every two-wide port is channel A and index 1 channel B.

.. list-table::
   :header-rows: 1

   * - Unit
     - Port
     - Dir
     - Meaning
   * - lane_framer
     - z_valid, z_tie, z_ref, z_ok, z_time
     - in
     - records of both channels (stream 4)
   * - lane_framer
     - restart_event
     - in
     - any restart source of the lane
   * - lane_framer
     - fft_in_valid, fft_in_first, fft_in_tag, fft_in_re, fft_in_im
     - out
     - frames to both FFT engines (stream 5)
   * - lane_framer
     - keep_valid, keep_tag, keep, acc_restart
     - out
     - decisions to both accumulators (stream 7)
   * - lane_framer
     - monitor_arm, monitor_disarm, monitor_start, monitor_limit
     - out
     - arm and limit of the monitor
   * - lane_monitor
     - rec_valid, rec_ideal
     - in
     - tie_valid and ideal_time of both loops (stream 3)
   * - lane_monitor
     - range
     - in
     - range setting (0 full, 1 the 10 kHz range, 2 and 3 the 1 kHz range), taken at each arm
   * - lane_monitor
     - result_valid, result_flag, result_difference
     - out
     - result of the armed pair, held until the next arm

Frames
------

Frames are made in pairs. Pair k has one tag (8 bits, counting from 0 after reset) and one start index S, a
16-bit sample index compared with the integer part of the ideal edge time (z_time). The framer registers the
records, the restart input and the monitor result on entry and compares z_time with S on the way in, so the
steps below take place one cycle after a record reaches its ports.

#. Each channel waits until it is ready. A channel is ready after it finished its frame of the previous pair
   normally, or, after an abort, a restart or reset, as soon as it delivers a record with z_ok high. After a
   restart that record must come after the restart hold (`Restart hold`_). A ready channel that delivers a
   record with z_ok low is no longer ready.
#. When both channels are ready, the pair is armed with its tag. The start index S is formed in the two
   cycles after the arm. Records that reach the ports from the fourth cycle after the arm on are compared with
   it, and earlier ones are not.
#. Each channel starts its frame at its first record whose z_time is at or after S, which means
   (z_time - S) mod 2^16 < 2^15.
#. The frame takes the next records of that channel until it holds N. The FFT input is the raw TIE word
   (real part) and the reference (imaginary part). Every sample carries the tag of the pair, and the first one
   carries fft_in_first.
#. The pair is kept when both frames completed with z_ok high on every record, every TIE word they took lies
   within the range of the FFT engine, and the monitor did not flag it.

A record with z_ok low aborts the frame of its channel, whether the frame is running or still waiting for S.
A running frame that holds n samples is then padded with N - n zeros, so that every frame that reaches the FFT
engine has exactly N samples. A frame still waiting for S holds no sample and is not padded, and its pair
sends nothing to that engine. The accumulators match frames and decisions by tag, so a tag that one engine
never sees does no harm. The zeros go out at one sample per two cycles, which is the rate at which the FFT
input FIFO drains, so the padding never adds to its backlog and the padded frame passes the FFT like any other.
An abort decides the pair at once (keep low), which is long before the padded frame leaves the FFT. The other
channel runs its own frame to its end, so the decision never depends on the order in which the two streams
arrive.

A running channel never has padding left, because a frame starts only when the padding has ended. Padding
therefore always starts from zero, and repeated aborts never add up. A lane whose tones drop out again and
again, or that is restarted again and again, starts its next pair at its own start index once the cause has
cleared, whatever the number of aborts before.

The decisions of the framer depend on the records of each channel, on the order in which records of the two
channels and restarts arrive and, for a collision, on the cycle in which the padding ends. The model
(``model/jta/lane.py``) therefore processes the records in their order of arrival, cycle by cycle, with
channel A before channel B in a cycle, and gives the same frames and decisions as the RTL for the same
schedule. For a channel that pads N - n zeros after an abort or restart in cycle t, the last zero leaves in
cycle t - 1 + 2 (N - n), counted as the model counts record cycles. The content of a padded frame is defined,
so frames are compared in full, dropped ones included.

Start index
-----------

The start index of the next pair is derived from the ready times R_A and R_B, the z_time of the record at
which each channel became ready.

* If R_A and R_B lie within 2^14 samples of each other, the base is the later of the two.
* Otherwise the base is the ready time of the channel that became ready last in time (channel B if both became
  ready in the same cycle). Such a distance only arises after a long loss, when the modular comparison can no
  longer tell which time is later.
* S = base + gap, with gap_abort instead of gap when the previous pair had an abort or a restart.

The gap must cover the skew between the two channels, the four cycles from the arm to the valid start index
(six to the monitor's arm) and the lead of the loop records over the framer records, because the monitor looks
for the same start in the loop records. The default of 128 samples is 64 cycles against a need of about 16.

After an abort or a restart the padding must end before the next frame starts, which sets gap_abort.

* A channel pads at most N - 1 samples, from the cycle after the abort or restart at one sample per two
  cycles, so the padding ends less than 2N cycles later.
* The channel becomes ready again at a record that arrives at or after the abort, and the base is the later
  of the two ready times. Records advance the sample index by two per cycle, so the first record at or after S
  arrives about gap_abort / 2 cycles after the abort at the earliest. gap_abort must therefore exceed 4N.
* The arrival cycle of a record scatters around its ideal time by the TIE (up to 8 samples either way for a
  raw TIE word in range) and by the skew between the channels. We add 256 samples (128 cycles) for that.

The minimum is thus 4N + 256 samples, 16,640 at N = 4096 and 1,280 at N = 256. It is also the reset value,
and a smaller value written to LANE_GAP_ABORT is raised to it. A channel that reaches S while padding is left
still takes no sample. Its pair is lost (collision), LANE_STATUS bit 6 is set, and nothing more is padded,
because the frame holds no sample. The next pair uses gap_abort again. The start comparison is modular on 16
bits and needs S within 2^15 samples of the records, so the minimum limits N to 4096. At a 40 MHz tone a frame
spans about 4N samples, so the lane loses about one frame time after every abort.

Keep decisions and restart
--------------------------

Exactly one keep decision is issued per pair, on stream 7 to both accumulators of the lane. An aborted pair is
decided at the abort. A completed pair is decided at the completion, with the monitor result of the same pair.
The FFT engine needs at least 2N cycles to deliver the first bin of a frame after its last sample, and the two
frames of a pair end within the channel skew of each other, so the decision arrives with a margin of nearly
2N cycles.

A restart input (an ADC epoch of this lane, a capture FIFO fault or ADC reset, a stimulus change, a clk_dac or
clk_proc reset, a PLL relock, or the host restart bit) drops the pair in progress. If it was not decided, keep
low is issued for it at once, running frames are padded, waiting frames are dropped, and both channels must be
ready again. Records that arrive in the cycle of a restart are dropped.

acc_restart is issued with the decision of the first completed pair after the restart, and the accumulators
start a new accumulation with that pair. A completed pair is one whose two frames both ran to their N-th
sample, so it is kept, flagged by the monitor or dropped for its TIE range. A pair that aborts, even after it
took samples, and a pair that a further restart drops never carry acc_restart. LANE_STATUS bit 5 stays set
from the restart until that decision.

The rule makes sure that the frames of every pair decided before the restart have left the FFT and swapped
when acc_restart is issued, which the sweep relies on. With the restart in cycle r at the framer ports:

* The last frame decided before the restart has its last sample in the engine by r + 2. Its last bin leaves
  at most T + 2F = 9,435 cycles later at N = 4096 and 647 cycles later at N = 256 (FFT specification, Elastic
  ranks and self-flush), and its swap follows by 6 cycles. That is r + 9,443 at N = 4096 and r + 655 at
  N = 256.
* The channels become ready at records from r + HOLD + 1 on, and S lies at least gap_abort samples after both
  ready times. The last sample of a frame lies another N - 1 loop periods later, each at least period_min
  (3.9375 samples by default). A record reaches the framer a fixed latency after the capture word of its edge
  (`Restart hold`_), and words bring two samples a cycle. The arrival cycles of two records of a channel
  therefore differ by at least half their z_time difference, less the TIE E of each in samples and three
  cycles for rounding and the spread of the latency.
* A completed pair is therefore decided no earlier than

  .. math::

     r + HOLD + 1 + \frac{gap\_abort + 3.9375 (N - 1)}{2} - E - 3

  which is r + 16,500 at N = 4096 and r + 1,260 at N = 256 for E = 8 samples, the largest TIE that the FFT
  engine takes. A pair dropped for its TIE range can have E up to 256 samples, the limit of the raw word,
  which still gives r + 16,252 and r + 1,012. The margin over the swap is at least 6,809 cycles at N = 4096
  and 357 at N = 256. Decimated frames are 16 or 256 times longer.
* A pair that takes its first sample and then aborts can be decided as early as
  r + HOLD + 1 + gap_abort / 2 - E - 3, which is r + 8,438 at N = 4096, before the swap. A further restart
  can drop a pair at any time. Neither may carry acc_restart.

Restart hold
~~~~~~~~~~~~

For HOLD = 128 cycles after a restart no channel becomes ready. A record that reaches the framer ports in
cycles r + 1 to r + 128 leaves an unready channel unready whatever its z_ok, and a restart during the hold
starts it again. Every channel is unready after a restart anyway, so the hold only delays the next arm, and
the records of the hold are taken by nothing else.

The records in flight when a restart arrives were formed before it, under the old anchor, epoch or range, and
many carry z_ok high. A pair armed on them would be aborted by the first records after a stimulus change,
which the edge reference marks invalid while its phase chunks are pending, and the lane would count a lost pair
and wait a second gap_abort. Records from before the fall of adc_up are held off in the same way. The restart reaches
the framer in the cycle of its event, and a record reaches it this many cycles after the capture word that
holds the sample of its edge:

.. list-table:: Record latency from the capture stream to the framer ports
   :header-rows: 1

   * - Stage
     - Cycles
   * - capture word to edge_valid (timestamper)
     - 32 to 33
   * - edge_valid to tie_valid (recovery loop)
     - 4
   * - edge reference
     - 8
   * - range select, full, 10 kHz and 1 kHz range
     - 2, 12 and 21
   * - total
     - 46 to 47, 56 to 57 and 65 to 66

The framer's input register delays restarts and records alike. The first two stages were measured on the taps of
the top-level cases sweep_image_flag, reset_adc0, tone_dropouts and decimated_frame, and the last two are the
latencies of the reference and decimator models. Over the 27 top-level cases of the test suite that deliver
records, the taps gave 45 to 48 cycles from word to framer in the full range (25 cases) and 55 to 59 in the 10
kHz range (decimated_frame and monitor_late_unlock). Those figures find the word from z_time and the TIE word,
which places it to within one cycle, and less closely for a decimated TIE word. The latest record with z_ok high
from a word before a restart reached the framer 46 cycles after the restart in the full range and 53 in the 10
kHz range. No top-level case runs the 1 kHz range, so its figure rests on the decimator latency. HOLD = 128
leaves 62 cycles above the longest path and fits an 8-bit count. It delays the next start by up to 256 samples,
which is small against gap_abort. The model applies the same hold to the records it processes, counted from the
cycle of the restart (``RESTART_HOLD``).

TIE range
---------

The FFT engine takes the raw TIE word only from -1024 to 1023 LSB and clips it beyond (FFT specification, Word
widths and scaling). That is 1.56 ns in the full range and 195 ps in the decimated range with a TIE shift of
3. A frame with a clipped word would give a wrong spectrum without any flag, so the framer drops its pair. A
retimer that relocks, a large wander or the shift of 3 with jitter near full scale can cause it. The width is
defined once for the RTL, as TIE_BITS = 11 in ``jta_pkg``, which the framer and the engine both import, and
once for the model, in ``jta.fft``.

* Every record that a frame takes is checked, on both channels. Records before the start or between pairs and
  the zeros of padding are not checked.
* A completed pair with a word beyond the range gets keep low at its decision. It is counted in PAIRS_RANGE,
  apart from the pairs that had z_ok low in PAIRS_LOST, and it sets LANE_STATUS bit 7. Both frames still run
  to their end and pass the FFT, and the next pair uses gap, not gap_abort.
* An abort or a restart decides the pair as before, and a pair that the monitor flags is counted as flagged.
  Each pair is counted once.

The check must stay off the take decision, which lies on the longest paths of the framer. The hit of a
taken record is therefore registered (range_hit) and collected into range_seen one cycle later. range_seen is
cleared in the cycle after the arm, in which no record can be taken. The decision of a completed pair can fall
in the cycle that takes the last record of the later channel, so that record is checked directly. The model
sets the pair's flag at every taken record beyond the range, clears it at the arm and tests it after the
monitor flag.

Lane monitor
------------

A retimer that loses lock keeps its output tone, and the output loop follows it. The monitor measures, for
every pair, how far the output ideal clock has moved against the input ideal clock during the frame. It reads
the loop records, one per edge, and takes the ideal time (Q16.24) at the first record at or after the start
index S and at the record W − 1 later on each channel, with

.. math::

   W = 1 + R (N - 1)

records, R = 1 in the full range, R = 16 in the 10 kHz range and R = 256 in the 1 kHz range. In the full range
these are the first and the last of the N edges that the framer takes. A decimated sample stands for the R edges
of its group, so the window then runs over the R (N − 1) + 1 edges from the first to the last sample of the
frame, the whole frame time. The monitor forms

.. math::

   D = (t_{B,last} - t_{B,first}) - (t_{A,last} - t_{A,first})

in units of 2^-24 sample, modulo 2^40 and read as signed. The pair is flagged when abs(D) exceeds monitor_limit.
Both ideal clocks follow the applied jitter through the same loop, so the jitter cancels in D except for the
small part that the retimer itself changes, and that part is low-passed by the loop. A frequency offset x of the
output adds up over the whole frame.

The monitor reads the loop records, which run ahead of the framer records by the reference latency and the
range select (10 cycles in the full range). It takes its start index from a copy of S, one cycle after S
becomes valid, so that S itself has only the loads beside the record comparison. The monitor is armed in that
cycle, the fourth after the framer's arm, takes the range setting then, and looks for the first record at or
after S as the framer does. Its result is ready 5 cycles after its last record. The framer registers the result
on entry as it does the records, so it waits for the result if it is late, and the model assumes that it never
is, which holds for a lead of 5 cycles or more. An arm that a restart overtakes is not passed to the monitor.

In the decimated range the framer's first sample has the ideal time of the last edge of its group, which is
the monitor's first edge or up to 15 edges after it. The monitor's last edge therefore comes at or before the
last edge of the frame's last group, and that edge reaches the framer only after the reference latency and the
decimator's 12 cycles. The window may start up to 15 edges, less than one decimated sample, before the
frame's first sample.

The model (``lane.LaneFramer``) takes the loop records of the monitor as a separate stream, with their arrival
cycles counted like those of the framer records, and finds the same window. It lists every pair whose monitor
result would come later than the framer's decision, and the tests require that list to be empty. In the full
range the framer records can stand in for the loop records when no separate stream is given.

Detection floor
~~~~~~~~~~~~~~~

An offset x that lasts the whole frame gives D = x N P, with P the period in samples. For a step at
mid-frame the ideal clock follows a frequency ramp with the error e(t) = Δ t e^(-ω_n t) of a type-2 loop with
ζ = 1, so D = x (N/2) P (1 - e^(-ω_n T)) with T the half frame. In the full range at 40 MHz (kp_shift = 10,
ω_n = 2π · 3.1 kHz, T = 51 us) this is x · 0.0052 samples, or 87,000 LSB per ppm.

The default monitor_limit is 24,000 LSB (0.0014 samples, 8.9 ps). The floor is therefore

* for an offset over the whole frame, 24,000 / (2^24 N P) = 0.087 ppm at 40 MHz and 0.044 ppm at 20 MHz
* for a step at mid-frame, 0.28 ppm at 40 MHz and 0.10 ppm at 20 MHz

A fixed limit of 1 ns on the phase difference of the two ideal clocks would let a retimer free-run 5 ppm off
(0.51 ns in a frame at 40 MHz), and about ten frames in a row at 1 ppm. We use the drift over the frame
instead.

Model results
~~~~~~~~~~~~~

The cases below run both loops and the lane model on edges with the retimer of the scenario model (4 MHz,
0.8 dB of peaking, 3.2 ns latency), full-scale sinusoidal jitter (205 ps) and 3 ps rms of timing noise per edge,
with N = 4096 (``tests/unit/loop/test_monitor_model.py``). The loop settings are those of the recovery
specification, with lock_count = 2^(kp_shift + 3).

.. list-table:: Locked retimer, largest abs(D) over all pairs
   :header-rows: 1

   * - f_e
     - Jitter
     - Full range loop
     - 10 kHz range loop
   * - 40 MHz
     - 10 kHz
     - 921
     - 251
   * - 40 MHz
     - f_e / 4
     - 1,541
     - 4,587
   * - 20 MHz
     - 10 kHz
     - 1,426
     - 453
   * - 20 MHz
     - f_e / 4
     - 2,275
     - 4,226

No pair of these runs is flagged. The largest value is a fifth of the limit.

.. list-table:: Output frequency step at mid-frame, full range loop, jitter at f_e / 4
   :header-rows: 1

   * - Step
     - D at 40 MHz
     - D at 20 MHz
     - Result
   * - 20 ppm
     - -1,733,081
     - -4,750,768
     - flagged in that frame
   * - 5 ppm
     - -432,588
     - -1,186,786
     - flagged in that frame
   * - 1 ppm
     - -85,791
     - -236,392
     - flagged in that frame

Every pair before the step is kept. The 1 ppm step at 40 MHz clears the limit by a factor of 3.6, and the
locked cases stay below it by a factor of 5.

In the decimated range the cases run the 10 kHz range loop on 6 · 16 N edges with 30 kHz sinusoidal jitter,
decimate the loop records with the decimator model for the framer, and feed the loop records themselves to the
monitor (``test_decimated_unlock_in_last_quarter``, commit 4ab63f8). The locked retimer gives at most 3,058
LSB at 40 MHz and 1,944 LSB at 20 MHz, so the default limit holds in both ranges. A 5 ppm unlock three quarters
into a frame is flagged in that frame.

.. list-table:: Output frequency step of 5 ppm three quarters into a decimated frame, 10 kHz range loop
   :header-rows: 1

   * - f_e
     - D
     - Result
   * - 40 MHz
     - -3,469,190
     - flagged in that frame
   * - 20 MHz
     - -9,495,168
     - flagged in that frame

A window of N loop records, as the monitor had before, ends in the first sixteenth of a decimated frame, so it
misses such a step until the next frame.

Monitor and framer in the 1 kHz range
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1 kHz range (decimator section) needs the monitor and the framer as they are, with the window of R = 256.

- W = 256 (N − 1) + 1 = 1,048,321 loop records at N = 4096, 26.2 ms at 40 MHz and 52.4 ms at 20 MHz. The window
  count grows from 17 to 20 bits and the range input from 1 to 2 bits. The framer's first sample comes up to
  255 edges after the monitor's first edge.
- The loop records lead the framer records by the reference latency and the two stages, 8 + 21 = 29 cycles
  (58 samples). The monitor is armed in the fourth cycle after the framer's arm, so its records are 33 cycles
  (66 samples) ahead of the base, inside the gap of 128 samples. The framer registers the monitor result on
  entry as it does the records, so the result still comes at least 24 cycles before the framer's decision.
- Each span t_last − t_first covers W P samples, 4.2 M to 8.5 M, far beyond the 2^16 samples of the ideal time.
  The spans of both channels wrap alike, so D must be their difference modulo 2^40 read as signed, which is
  exact while abs(D) stays below 2^15 samples. A 5 ppm offset over a whole frame at 20 MHz gives 42 samples.
- The framer counts records and samples, and none of its counts depends on D. Its sample and padding counts keep
  their FFT_LOG2N bits, because a frame holds N records whatever their spacing, so the framer RTL is unchanged. A
  decimated record follows the one before by 256 P samples, at most 2,064, well inside the 2^15 samples of the
  start comparison. gap and gap_abort keep their values. An abort costs the frame in progress and about gap_abort
  (16,640 samples, 104 us) before the next start, which is little against a frame.

The monitor used to subtract the two wrapped spans on 41 bits, each read as signed. When the spans of a pair
fell on either side of 2^39 LSB, D came out near 2^40 and the pair was flagged with MONITOR_D saturated. In the 10 kHz range, and at
20 MHz near the upper period limit in the full range, this happened with a probability of about abs(D) / 2^40
per pair (D in LSB). The subtraction is now made on 40 bits in every range. A pair whose D lies within
plus or minus 2^39 LSB gives the same result as before, so the change removes only the false flags.

With the loop of the 1 kHz range (ω_n = 152.6 rad/s at both rates, recovery section) a frequency step x at a
time t before the frame's last sample gives

.. math::

   D = x f_s t \left(1 - e^{-\omega_n t}\right)

samples, with f_s = 160 MHz. The same formula gives 3.47 M and 9.51 M LSB for the 5 ppm step three quarters
into a frame of the 10 kHz range, against the 3,469,190 and 9,495,168 that the model measured.

.. list-table:: 1 kHz range, default limit of 24,000 LSB
   :header-rows: 1

   * - f_e
     - Floor, offset over the frame
     - 5 ppm step flagged in its frame if at least this long before its end
     - D of a 5 ppm step three quarters into the frame
   * - 40 MHz
     - 0.00034 ppm
     - 108.7 us (0.41 % of the frame)
     - 55.6 M LSB (3.31 samples)
   * - 20 MHz
     - 0.00017 ppm
     - 108.7 us (0.21 % of the frame)
     - 152.1 M LSB (9.07 samples)

A 5 ppm unlock is therefore flagged in the frame in which it happens unless it falls in the last 109 us of that
frame. Then the next frame flags it, which ends at most one frame and 109 us after the unlock. The same holds
in the 10 kHz range with 27.5 us. MONITOR_D saturates at 2^31 LSB (128 samples), far above these values.

The floor is 256 times lower than in the full range, and the limit of 8.9 ps now applies to a drift over 26
to 52 ms. The middle gear and the lock count of the recovery section bound the drift of a locked retimer in the
first pair after a relock at about 8,200 LSB, and runs on a copy of the loop model gave at most 5,277 LSB
(recovery section, Model runs). test_monitor_model has not been run in this range with the retimer of the
scenario model. If it shows locked pairs near the limit, MONITOR_LIMIT is raised for this range, which lifts
the 109 us in proportion to its square root.

Verification
------------

The harness (``tests/unit/loop/test_lane.py``) runs the framer and the monitor in Icarus at N = 256, with an
``fft_engine`` behind each channel, and compares them with the model. Every case checks that

* both FFT input streams and every keep decision equal those of the model, and so do the six pair counters
  and LANE_STATUS bits 6 and 7 (collision and TIE range),
* a write of LANE_CONTROL with bits 0 and 2 set at the end of the run clears the six counters and LANE_STATUS
  bits 6 and 7, and leaves the tag in bits 15 to 8,
* frame_error never pulses, and every whole frame, padded ones included, leaves its engine with its tag,
* the keep decision of a pair comes before the first bin of that pair on both engines.

The cases are pairs kept, a frequency step flagged by the monitor, loss and recovery, a restart in mid-frame, a
long outage, an abort of both channels at the second sample of a frame followed at once by a pair that must be
kept, repeated aborts, a collision, a decimated frame and two TIE range cases. The collision case aborts both
channels at the second sample as well, makes them ready again at records whose ideal time is 1024 samples early
and writes a gap_abort below the minimum. Its pairs are kept, lost, lost by the collision and kept.

In the repeated-aborts case both channels alternate between z_ok low and high on the ten records before the
start of pair 1. Pairs 1 to 4 are armed and lost before they take a sample, nothing is padded, and pair 5
takes its first sample 644 cycles after the last abort, which is gap_abort / 2 plus the arrival of the next
record. The model of commit f6d99e6, which padded every aborted frame to N, runs the same records into 16
collisions and keeps no pair until the end of the run, and with 12,000 records per channel it keeps its next
pair 7,724 cycles (15 frame times) after the last abort.

The testbench gives the monitor every loop record and the framer the same records 10 cycles later, as jta_lane
does. In the decimated case the framer takes only every sixteenth record, and the output clock drifts 5 ppm
from three quarters into the third frame. That pair is flagged with D = -419,838, and the two before it are
kept. The same case with a monitor window of N records keeps the pair in the model, and a copy of the RTL
whose decimated window is N records keeps it too and fails the case (``JTA_MONITOR_RTL=<copy>``).

The records carry TIE words from -1024 to 1023, so only the range cases drop pairs for their words. The first
range case puts -1024 and 1023 on the first, a middle and the last sample of both frames of pair 1, and words
beyond the range on the records just before its start. Later pairs get 1024 on the first sample of channel B
(pair 2), -1025 on the last sample of the channel that completes the pair (pair 3), -32768 in mid-frame
(pair 5), and 1101 in pair 6, which z_ok low aborts later. Pairs 0 to 7 are kept, kept, dropped, dropped,
kept, dropped, lost and kept. PAIRS_RANGE counts 3 and PAIRS_LOST 1. The second range case puts 1024 on every
fortieth record of channel A in the run of the frequency step case, and its flagged pairs are counted as
flagged.

The cases were run on copies of the framer with one fault each (``JTA_FRAMER_RTL=<copy>``), and on a copy of
the model with one fault. Every copy fails. The first five rows were run at commit 5ca210f and the last three
at commit ee9fd4e.

.. list-table:: Cases on faulty copies
   :header-rows: 1

   * - Fault
     - Failure
   * - bound one bit wider (TIE_BITS = 12)
     - pairs 2 and 3 kept, both range cases fail
   * - last record of the frame not checked in its own cycle
     - pair 3 kept
   * - range flag cleared at the arm instead of one cycle later
     - pair 4 dropped
   * - bit 7 set by z_ok aborts instead of range drops
     - LANE_STATUS bit 7 differs
   * - model bound excluding -1024
     - pair 1 dropped by the model
   * - range drops counted in PAIRS_LOST as well
     - PAIRS_LOST reads 4 instead of 1 in the first range case
   * - LANE_STATUS bit 7 not cleared by LANE_CONTROL bit 2
     - the first range case reads bit 7 set after the clear
   * - framer of commit f6d99e6, which pads frames that took no sample
     - the repeated-aborts case gets 3,328 samples on channel A instead of 1,945

All 11 cases pass (``python3 -m pytest tests/unit/loop/test_lane.py``, 150 s, commit ee9fd4e). In the abort
case the padding ends 136 and 134 cycles before the first sample of the next pair. A framer that pads at one
sample per cycle failed that case at commit 5ca210f with one frame_error pulse on each engine.

With the restart hold and the completed-pair rule for acc_restart (commit 719c1bd) the cases pass unchanged.
The framer of commit 7ca847e, which has no hold, fails the restart case against the present model with 1,997
samples on channel A instead of 1,933. A copy of the present framer in which every decision clears
restart_pending and carries acc_restart passes all cases, because no case decides an aborted or restarted pair
between a restart and the next completed pair. The unit cases therefore do not check the acc_restart rule.

Out-of-context results
----------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Fmax (107 MHz target)
     - Logic cells
     - FF
   * - lane_framer (N = 4096)
     - 171.9 MHz
     - 927
     - 668
   * - lane_monitor (N = 4096)
     - 173.3 MHz
     - 461
     - 388

The framer figures come from ``flow/ooc.sh lane_framer OUT 107 $(find rtl -name '*.sv' | sort)`` (seed 1,
commit 3cc8970). Before the restart hold the same command gave 188.4 MHz, 913 cells and 658 FF (commits
ee9fd4e and 03694ae). The hold adds 10 flip-flops and 14 cells. The worst path (5.82 ns, 4.52 ns of it
routing) runs from the padding count through the collision test to the enable of PAIRS_LOST and does not pass
the hold, and seeds 2 and 3 of commit ee9fd4e already spread from 188.4 down to 171.5 MHz. The monitor figures come from ``flow/ooc.sh lane_monitor OUT 107 $(find rtl -name '*.sv' |
sort)`` (seed 1, commit 03694ae). Fmax is the routed figure. Logic cells are nextpnr's TRELLIS_COMB count.
Neither unit uses EBR or multipliers.

The monitor's window counter grew by four bits for the decimated range, which cost 15 logic cells and 10
flip-flops against the full-range monitor (231.1 MHz, 445 cells, 372 FF, commit 4ab63f8). For the 1 kHz range
it grew by three more bits and the range input by one, while the difference lost its 41st bit. The same command
on the files of commit bf5bbe2 gave 194.1 MHz, 453 cells and 382 FF. The monitor thus grew by 8 LUT4, 8 LUT
sites or 1.9 %, and 6 flip-flops. Its worst path at 173.3 MHz runs from the start register through the start
comparison into the window count (5.8 ns, 3.5 ns of it routing), as it did at commit bf5bbe2 into the span
registers (5.2 ns).

Start path
~~~~~~~~~~

On the full device the worst clk_proc path of one seed ran from lane 0's start register through the record
comparison, fft_in_valid and the sample count into the tag enable, with about 10 ns of its 12.52 ns in
routing. The start register also fed the monitor and, through frame_start, the SDRAM capture in the middle of
the device, which pulled it away from the records. We changed the framer as follows.

* Records, restarts and the monitor result are registered on entry, with the comparison of z_time against S.
  The comparison now ends in a flip-flop beside the start register.
* S is formed in two cycles (base, then sum), and the monitor and the capture take a copy one cycle later. The
  start register keeps only the loads beside the comparison.
* The frame tag is the pair tag, so there is no tag counter and no enable behind the sample count. The sample
  count keeps a registered flag for its last sample.
* Padding starts from zero only, so the padding count is a plain load and decrement.

The pair decisions and frames are the same as before except for the padding rule. The model follows the
extra cycles with its start delay (4 cycles from the arm) and monitor arm delay (6 cycles). The seed 2 and 3
figures below come from nextpnr-ecp5 with the options of flow/ooc.sh and ``--seed 2`` or ``--seed 3`` on the
netlist that it wrote.

.. list-table:: lane_framer before and after the pipelined start
   :header-rows: 1

   * - Figure
     - Commit f6d99e6
     - Commit ee9fd4e
   * - LUT4, CCU2C, LUT4 + 2 CCU2C
     - 491, 170, 831
     - 495, 172, 839
   * - FF
     - 531
     - 658
   * - Routed Fmax, static placer, seeds 1, 2, 3
     - 139.33, 138.26, 141.16 MHz
     - 188.43, 181.00, 171.47 MHz

Before the change the seed 1 critical path ran from the padding count through the collision test and the pair
decision to the enable of PAIRS_FLAGGED (1.84 ns of logic, 5.34 ns of routing). After it the path runs from a
channel state through the ready test and the arm to the enable of the state register (1.48 ns of logic, 3.83
ns of routing). The separate PAIRS_RANGE counter is part of the after figures. The full device with this
framer (design of commit ee9fd4e, seed 1, static placer with the overlap floorplan and the lane RAM placement
of commit f0ade1a) routed clk_proc at 91.77 MHz, limited by a path in the output reorder of the lane 1 FFT
engine. The framer is no longer the worst path there. Its own worst path was not extracted, because that run
wrote no routed netlist.
