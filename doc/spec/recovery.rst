Ideal-clock recovery
====================

Each channel has one recovery loop (``recovery_loop``). It takes the edge times of the timestamper, predicts
the time of every next edge with a type-2 loop, and gives for every edge the TIE, the ideal edge time and the
loop period. The loop accepts one edge per clk_proc cycle without a stall.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk_proc, rst_proc
     - in
     - 1
     - processing clock and reset
   * - edge_valid, edge_time, tone_ok
     - in
     - 1, 32, 1
     - edges from the timestamper, edge_time in Q16.16 samples
   * - tie_valid, tie, ideal_time, chan_ok, period
     - out
     - 1, 24, 40, 1, 24
     - one record per edge, 3 cycles after it: TIE (Q8.16, saturating), ideal edge time (Q16.24), channel
       valid, loop period (Q4.20, also read by the timestamper)
   * - reg_sel, reg_we, reg_addr, reg_wdata, reg_rdata
     - in/out
     - 1, 1, 6, 32, 32
     - register port, offsets 0x20 to 0x3F of the channel region

Loop
----

The loop holds three registers.

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Format
     - Meaning
   * - phase
     - 48
     - Q16.32, modulo 2^16 samples
     - predicted time of the next edge
   * - period
     - 56
     - Q4.52, unsigned
     - integral state, the loop period
   * - step
     - 48
     - Q16.32
     - period plus the proportional and slip terms, added to phase at every edge

At every edge the phase detector forms the raw error e = (edge_time << 16) - phase, modulo 2^48 and read as
signed. The error is folded by whole periods: with P the period in Q4.32, k = +1 when e is at least P/2, k = -1
when e is below -P/2, and k = 0 otherwise. The folded error e_f = e - k P gives the TIE and phase + k P the
ideal edge time. The record carries tie = e_f >>> 16 saturated to 24 bits, ideal_time = (phase + k P) >> 8 and
period = P >> 24 as it was when the edge arrived.

The folded error is clamped to plus or minus 8 samples, which fits 36 bits, and drives the filter.

* proportional term: e_f >>> kp_shift (Q16.32)
* integral term: (e_f << 20) >>> ki_shift (Q4.52), added to period

ki_shift is taken from 12 to 40, so the integral term is (e_f << 8) >>> (ki_shift − 12) on 44 bits. For a
ki_shift of 31 or less its low 8 bits are cleared (`Integral path`_).

Both shifts are arithmetic and truncate. The truncation bias is half an LSB of the integral term per edge,
which leaves a static phase offset of 2^-45 / Ki samples (0.05 ps at ki_shift = 28), or 2^-53 / Ki samples
from ki_shift = 32 on. It is harmless because TIE at DC is never used.

Every register of the loop, including the pipeline between the error and the filter, advances only when an
edge arrives. The loop is therefore defined per edge and its result does not depend on the spacing of the
edges. The correction computed from the error of edge n reaches the phase used for edge n + 7, which is a loop
delay of L = 6 edges more than the one edge that any digital loop has.

.. math::

   p_{n+1} = p_n + P + K_p e_{n-6} + j_{n-6} P, \qquad P \leftarrow P + K_i e_{n-6}

The model (``model/jta/recovery.py``) is written as the same register transfer per edge, so it is bit-exact
with the RTL and needs no cycle timing.

Gains
-----

With K_p = 2^-kp_shift and K_i = 2^-ki_shift per edge, the loop has a natural frequency
ω_n = f_e √K_i and a damping ζ = K_p / (2 √K_i) = 2^(ki_shift/2 - kp_shift - 1). We use
ki_shift = 2 kp_shift + 2, which gives ζ = 1. The 3 dB bandwidth of the jitter transfer of the ideal clock
is then 2.48 ω_n / 2π = 0.198 K_p f_e.

The narrow bandwidth must be at most a tenth of the lowest offset in use. The host chooses kp_shift from the
edge rate and the range. The last column of the table below gives the bandwidth that the model achieves, from
the TIE left by sinusoidal jitter (``tests/unit/loop/test_loop_model.py``, test_bandwidth_matches_setting).

.. list-table::
   :header-rows: 1

   * - Range
     - Limit
     - f_e
     - kp_shift
     - ki_shift
     - Bandwidth
     - Latency cost
     - Model
   * - 1 kHz range
     - 100 Hz
     - 20 MHz
     - 16
     - 34
     - 60.4 Hz
     - 0.007 degree
     - not run
   * - 1 kHz range
     - 100 Hz
     - 40 MHz
     - 17
     - 36
     - 60.4 Hz
     - 0.003 degree
     - not run
   * - 10 kHz range
     - 1 kHz
     - 20 MHz
     - 12
     - 26
     - 967 Hz
     - 0.10 degree
     - 966 Hz
   * - 10 kHz range
     - 1 kHz
     - 40 MHz
     - 13
     - 28
     - 967 Hz
     - 0.05 degree
     - 965 Hz
   * - 100 kHz full range
     - 10 kHz
     - 20 MHz
     - 9
     - 20
     - 7.7 kHz
     - 0.83 degree
     - 7.81 kHz
   * - 100 kHz full range
     - 10 kHz
     - 40 MHz
     - 10
     - 22
     - 7.7 kHz
     - 0.42 degree
     - 7.76 kHz
   * - wide gear
     - none
     - 20 MHz
     - 6
     - 14
     - 62 kHz
     - 6.7 degrees
     -

The loop closes through L = 6 edges more than a loop without a pipeline. At the bandwidth this delay costs
360 f_bw L / f_e degrees of phase margin, listed in the last column. At 1 kHz and 20 MHz it is 0.10 degree,
which is negligible. The wide gear at 62 kHz loses 6.7 degrees and still has more than 60 degrees left. The
error transfer of the loop is the same for both channels of a lane, because they see the same edge rate and
run the same gains, so it cancels in the lane transfer. With ζ = 1 the jitter transfer of the ideal clock
peaks by 1.25 dB at about 0.3 of the bandwidth, which the model reproduces.

Tests set wider gains through the registers (kp_shift = 7 and ki_shift = 16 in the narrow gear) so that
a loop settles within a few thousand edges.

The gains of the 1 kHz range need the 6-bit ki_shift field and the wider integral path of `Narrow gear of
the 1 kHz range`_.

Acquisition
-----------

The loop runs a small state machine, advanced by edges.

#. Idle. The first edge that arrives with tone_ok high starts the seed.
#. Seed. The loop counts 64 edges after the first one. The initial period is the time between the first
   and the last of them divided by 64. It is checked against the period limits at the next edge, and if it
   lies outside them the loop flags out of range and returns to idle. Otherwise phase is set at the edge after
   that to its time plus the period, the pipeline is cleared and the wide gear starts. The seed thus takes
   67 edges, none of which gives a record. The two extra edges keep the comparison out of the cycle that
   loads phase. With a full-scale stimulus (0.033 samples) the seed period is within 0.001 samples, which the
   wide gear removes in a few hundred edges.
#. Wide gear. The loop runs with the wide shifts for wide_edges edges and then changes to the middle shifts,
   or to the narrow shifts when middle_edges is 0. wide_edges is loaded into a countdown when the wide gear
   starts, so a new value applies from the next acquisition. The integral state carries over, so the change
   has no transient.
#. Middle gear. The loop runs with the middle shifts for middle_edges edges and then changes to the narrow
   shifts. middle_edges is loaded into the lock counter when the wide gear ends, because that counter has no
   other use before the narrow gear. Only the 1 kHz range uses this gear (`Middle gear`_). The reset value of
   middle_edges, 0, skips it.
#. Narrow gear. Lock is declared when the folded error stays under lock_limit for lock_count consecutive
   edges. Lock is kept until the tone is lost, the period leaves its limits or the host restarts the loop.

lock_count also sets how long the narrow gear may settle before the channel counts as valid. The period that the
wide gear leaves decays with the time constant 2^(kp_shift + 1) edges of the narrow loop, and a residue of it
reads as a frequency offset in the lane monitor. We therefore set lock_count to 2^(kp_shift + 3) edges, four time
constants, and to 2^(kp_shift + 4) in the 1 kHz range (`Lock count`_). With much shorter settings the monitor
flags the first frames after a lock when the applied jitter lies near f_e / 4, because the wide gear leaves more
of that jitter in the period.

The channel is valid (chan_ok) only when the loop is locked in the narrow gear, the period is in range and tone_ok
is high. An edge produces a record in every gear. Records of the seed are not produced, because phase is not
defined yet.

With the default settings the first valid record is edge 67 + 4,096 + 32,768 = 36,931 of a clean tone,
0.92 ms at 40 MHz and 1.85 ms at 20 MHz (test_default_settings_lock).

Narrow gear of the 1 kHz range
------------------------------

The 1 kHz range (decimator section) needs a narrow bandwidth of at most 100 Hz. From 0.198 K_p f_e that is
kp_shift of at least 15.3 at 20 MHz and 16.3 at 40 MHz, so we use 16 and 17, with ki_shift = 2 kp_shift + 2
(gains table above). Both give 60.4 Hz, ω_n = 152.6 rad/s and a time constant τ = 2^(kp_shift + 1) edges of
6.55 ms. kp_shift = 15 at 20 MHz would give 121 Hz.

Integral path
~~~~~~~~~~~~~

With the period in Q4.44 the integral term is e_f >>> (ki_shift − 12), so an error below 2^(ki_shift − 44) samples
leaves the period unchanged. That is 6.1 ps at ki_shift = 34 and 24.4 ps at 36, against 0.095 ps at 28 in the 10
kHz range. Errors below that step pass only through the proportional term, so the loop acts as a type-1 loop for
them. The ideal clock can then settle anywhere within one step of the tone's phase, and it moves when the tone
frequency moves by K_p times the step, which is only 0.0075 ppm at 40 MHz. A move of 24.4 ps is 2.7 times
MONITOR_LIMIT. The timing noise of about 3 ps per edge is too small to dither a step of that size.

We therefore widen the integral path by 8 bits.

- period and period_ahead are Q4.52 (56 bits)
- the integral term is (e_f << 8) >>> (ki_shift − 12) on 44 bits, with ki_shift from 12 to 40 (values outside
  act as the nearest end)
- ki_shift has a 6-bit field in LOOP_WIDE, LOOP_MIDDLE and LOOP_NARROW (interface document)

The step is then 2^(ki_shift − 52) samples, 0.024 ps at 34 and 0.095 ps at 36, and the truncation offset
2^-53 / K_i is 0.012 and 0.048 ps. The step, the range check, the records and LOOP_PERIOD take the same top bits
of the period as before (Q4.32 and Q4.20), so the model changes only in the integral path and in the seed load,
which writes the seed period into the top bits.

The 8 new bits of the integral term are kept only for a ki_shift of 32 and more (bit 5 of the field). Below
that the low 8 bits are cleared, so the term is (e_f >>> (ki_shift − 12)) << 8, exactly 2^8 times the Q4.44
term, and the period stays a whole number of Q4.44 LSBs. The full and the 10 kHz range and the middle gear
therefore give the records of the Q4.44 loop bit for bit, and the existing testbenches and model results stay
valid. Without the clear every ki_shift above 20 would change the low bits of the period and, through their
carries, the step. A ki_shift of 31 is the largest that the 5-bit field could hold, so every setting that a host
could write before keeps its loop. The narrow gear of the 1 kHz range starts from a period with the low 8 bits
clear and fills them from its first integral term on.

The phase register stays Q16.32. The proportional term resolves 2^-15 samples at kp_shift = 17, and the period
enters the step in Q4.32, which leaves a static phase offset of at most 2^-32 / K_p = 2^-15 samples.

Middle gear
~~~~~~~~~~~

The wide gear follows the applied jitter, and when it ends its integral path holds the frequency of the jitter at
that moment. With ζ = 1 the integral path passes the frequency of the input through ω_n² / (s + ω_n)², so a tone
of amplitude A at f leaves up to 2π f A / (1 + (f / f_n)²) in the period, with f_n = ω_n / 2π. For the wide gear
f_n is 24.9 kHz at 20 MHz and 49.7 kHz at 40 MHz. At 10 kHz and 205 ps the period is then off by up to 11.1 ppm at
20 MHz and 12.4 ppm at 40 MHz. The narrow gear of this range takes that as a frequency step, which it holds
without a slip only up to 10.4 and 5.2 ppm and locks from only below 2.6 ppm (`Hold-in and lock time`_). A
two-gear loop under the full-scale stimulus therefore slips and locks late (design review, L1).

We place a middle gear between the two. It runs the narrow gains of the 10 kHz range (LOOP_MIDDLE = 0x1A0C at
20 MHz and 0x1C0D at 40 MHz, f_n = 389 Hz at both) for 2^(kp_shift + 4) edges of its own kp_shift, eight of its
time constants. That is 65,536 edges at 20 MHz and 131,072 at 40 MHz, 3.3 ms.

- The middle gear starts from the wide gear's value, which is at most π A f_n with f_n of the wide gear, 16 ppm at
  20 MHz and 32 ppm at 40 MHz over all offsets. It holds 166 and 83 ppm without a slip.
- A frequency step decays in the period as (1 + t/τ) e^(−t/τ), which is 0.3 % after eight time constants. The
  wide gear's value is then down to 0.004 ppm at 1 kHz and 0.04 ppm at 10 kHz.
- The middle gear keeps its own sample of the jitter frequency, 2π f A / (1 + (f / 389 Hz)²). Over the offsets
  of this range that is largest at 1 kHz, 0.17 ppm, and falls to 0.02 ppm at 10 kHz.

The narrow gear thus starts within 0.18 ppm of the tone at any offset of this range, a fourteenth of the 2.6 ppm
from which it locks. The gear lengths follow from the same kp_shift as the gains, so the host table of the
interface document gives them per edge rate. In the full and the 10 kHz range middle_edges is 0 and the loop
acquires as before.

The middle gear counts its edges on the lock counter. The edge that ends the wide gear loads middle_edges, every
edge of the middle gear takes one off, and the edge that finds 1 there makes the narrow gear the next state and
loads lock_count. The middle gear therefore takes exactly middle_edges edges, each with a record, and LOOP_STATUS
reads state 3 with bit 6 set during it. A write of middle_edges during the middle gear changes nothing until the
next acquisition.

Lock count
~~~~~~~~~~

A frequency residue Δ that the narrow gear starts with gives it an error e(t) = Δ t e^(−t/τ). With
lock_count = 2^(kp_shift + 4) lock comes after eight time constants, and a frame of the 1 kHz range at 40 MHz
spans the next four. The error changes over them by (8 e^-8 − 12 e^-12) Δ τ = 0.0026 Δ τ, which the monitor
reads as drift. Δ τ is Δ · 2^20 samples at both edge rates, so the 0.18 ppm left by the middle gear gives at
most 0.0026 · 0.19 samples, about 8,200 LSB against the MONITOR_LIMIT of 24,000.

A shorter middle gear would need a longer lock count. With a middle gear of four time constants the residue is
about 1.3 ppm, and the first pair after a relock read up to 34,272 LSB at lock_count = 2^(kp_shift + 4) (design
review, L3). Lengthening lock_count to 2^(kp_shift + 5) would also fix it, but it doubles the time to a valid
channel to about 107 ms. Doubling the middle gear adds only 1.6 ms, so we keep lock_count = 2^(kp_shift + 4) in
this range (2^20 edges at 20 MHz and 2^21 at 40 MHz).

Model runs
~~~~~~~~~~

The first runs of the acquisition and the relock were made on an uncommitted copy of the loop model with the
middle gear and the Q4.52 integral path added. The committed model has both since commit c8577dd, and
``tests/test_low_range.py`` repeats the cases (last column, commit c2d7c75). Every case has 205 ps of jitter and
3 ps rms of timing noise per edge. The relock cases run two loops and drop the output tone for 5 ms. On the
copy the output jitter was the input jitter half a sample later, and the committed tests apply the retimer of
the scenario model (4 MHz, 0.8 dB of peaking, 3.2 ns). D is taken over monitor windows of 256 (N − 1) + 1 edges
from the relock on.

.. list-table::
   :header-rows: 1

   * - Case
     - 20 MHz
     - 40 MHz
     - Committed model, both rates
   * - Acquisition, 10 kHz at ten phases, 1 kHz at four phases
     - valid at edge 1,118,275, no slip
     - valid at edge 2,232,387, no slip
     - the same, with 1 and 10 kHz at four phases
   * - Acquisition, 100 kHz at three phases, random mode (SHAPE 0x5A) with four seeds
     - not run
     - valid at edge 2,232,387, no slip
     - the same at 40 MHz, 100 kHz at two phases
   * - Output tone lost for 5 ms, valid again after the tone returns
     - 55.9 ms, no slip
     - 55.8 ms, no slip
     - 55.91 and 55.81 ms, no slip
   * - Largest abs(D) after the relock, jitter at 1, 3 and 10 kHz
     - 5,021, 183 and 383 LSB
     - 5,277, 797 and 1,055 LSB
     - 7,167, 512 and 314 LSB at 20 MHz, 2,782, 1,972 and 740 LSB at 40 MHz

The largest value, 7,167 LSB at 1 kHz and 20 MHz, stays below the estimate of about 8,200 LSB above and leaves a
factor of 3.3 to the limit.

Without the middle gear the committed model repeats the failure of the review. We ran the edges of
test_acquire_under_full_scale_jitter (phase 0) with middle_edges = 0 on the model of commit c8577dd. Under 10 kHz
jitter the first valid record came at 83.0 ms after 7 slips at 20 MHz, and at 40 MHz the loop slipped 510 times
and had not locked after 223 ms. Under 1 kHz jitter both rates locked after 52.5 to 52.6 ms without a slip.

Hold-in and lock time
~~~~~~~~~~~~~~~~~~~~~

A frequency step of x (relative) gives a peak error of x P τ / 2.718 samples. The fold slips a period when the
error passes P/2, and an acquisition declares lock only with errors under lock_limit (1 sample by default).

.. list-table::
   :header-rows: 1

   * - f_e
     - kp_shift
     - τ
     - Step without a slip
     - Step that still locks
     - First valid record of a clean tone
   * - 20 MHz
     - 16
     - 2^17 edges
     - 10.4 ppm
     - 2.6 ppm
     - 67 + 4,096 + 2^16 + 2^20 = 1,118,275 edges, 55.9 ms
   * - 40 MHz
     - 17
     - 2^18 edges
     - 5.2 ppm
     - 2.6 ppm
     - 67 + 4,096 + 2^17 + 2^21 = 2,232,387 edges, 55.8 ms

The narrow gear of the 10 kHz range holds 166 and 83 ppm and locks up to 41 ppm. The seed and the wide gear are
unchanged, so an acquisition pulls in as it does today, and the narrow gear starts from the period that the
middle gear leaves. Once locked, lock is kept however large the error grows. A 5 ppm unlock of the retimer at
40 MHz drives the output loop to about 1.9 samples, just inside the fold, and the lane monitor flags the pair
(lane section). After a loss of tone, a retrain or a loop restart the channel is valid again after about
56 ms, the time of the table, so a short loss of tone costs a lane about two frames of this range at 20 MHz
and three at 40 MHz, the frame of the loss included.

Gains changed while locked
~~~~~~~~~~~~~~~~~~~~~~~~~~

A sweep that mixes ranges changes the narrow gains and lock_count with the loops locked (sweep section). The
loop takes new shifts at the next edge and keeps its lock, its period and its phase, so the change is a
change of bandwidth without a restart. lock_count applies from the next run of small errors and
middle_edges from the next acquisition. On the model copy of `Model runs`_ at 40 MHz, changes
from kp_shift 13 and from 10 to 17 and back, each with the stimulus moved at the same edge between 1 kHz and
10 or 100 kHz (205 ps), gave no slip and kept both loops locked. The loop error stayed below 0.09 sample, and
the drift D of the lane over a window that starts at the change stayed below 1,650 LSB. Both channels of a
lane change within 12 cycles of each other and see the same jitter, so their transients cancel in D. The
committed model repeats the two changes in test_gain_change_while_locked (retimer of the scenario model, the
gains written at the same edge on both loops). Both loops kept their lock without a slip, and D over the three
windows after the change and the two after the return stayed within 22 LSB from kp_shift 13 and within 1,052
LSB from kp_shift 10 (commit c2d7c75).

Size
~~~~

We expect each loop to grow by about 126 LUT sites and 61 flip-flops.

- The wider integral path takes 40 LUT4 for the eight more bits of the five-stage integral shifter, 4 CCU2C
  for the longer period_ahead adder and about 8 LUT4 for the 6-bit field and its clamp, 56 LUT sites and 25
  flip-flops.
- Clearing the low 8 bits of the integral term below ki_shift 32 takes about 8 LUT4, which can merge into
  the last shifter stage.
- The middle gear takes about 70 LUT4 and 36 flip-flops: 24 for the second load value of the lock counter,
  11 for a third input of the shift select, about 30 for the two registers in the read multiplexer and their
  decode, and about 5 for the gear flag and the status bit.

The four loops then add about 505 LUT sites, 6.3 % of the 8,072 of the Resources section. The sum of period
and integral term is one of the two paths that close in one cycle, and its carry chain grows by four CCU2C.
The middle gear adds no carry chain, and its shift select is registered from the next state like the other
two.

Out of context the loop grew by 143 LUT4 and 4 CCU2C, 151 LUT sites (7.5 %), and by 63 flip-flops
(`Size and timing`_). That is 25 LUT sites above the estimate and 50 below the tenth of 201 that a unit may
grow. For the four loops it comes to about 604 LUT sites, 7.5 % of the 8,072 against the limit of 807.

Period limits
-------------

The period is compared with period_min and period_max at every edge of every gear, and once for the seed. A
period outside them sets out of range and restarts the acquisition, so a tone of 45 MHz (3.56 samples) or of
15 MHz (10.7 samples) never becomes valid. The defaults are 3.9375 and 8.0625 samples. The margin of 1/16 sample
covers the slope of the applied jitter, which the period follows only through the loop low-pass. A full-scale
stimulus (205 ps, 0.033 samples) at 1 MHz in a 20 MHz edge grid moves the edge spacing by
2π · 1 MHz · 0.033 / 20 MHz = 0.010 samples, and the loop passes only a fraction of it to the period.

Slips
-----

A missing edge gives e close to +P and an extra edge gives e close to -P. The fold absorbs the whole period at
once, so neither TIE nor the loop filter sees the step. The phase register is then moved by the same number of
periods through the step register. The loop keeps two 4-bit counters, the periods decided and the periods
already added to phase, and carries the second with each error. The jump for edge n is
j = k - (decided - applied_n), clamped to plus or minus 2, so a slip is moved into phase exactly once although
six more edges are folded before the jump lands. Every edge with j not zero adds one to the slip count.

Tone loss
---------

When tone_ok falls, the loop returns to idle and drops the edge of that cycle. A host restart does the same for
the edge that arrives in the cycle after its register write. If the loop was in a gear, it emits one marker
record with chan_ok low, TIE zero and the ideal time set to the phase register. The marker carries the loss in
band to the lane framer, in order with the records of the channel. Edges that arrive while tone_ok is low are
dropped. The loop acquires again without the host as soon as tone_ok rises.

Pipeline and timing
-------------------

The loop registers edge_valid, edge_time and tone_ok on entry and works one cycle behind its ports. The
restart pulse is delayed with them, so edges, tone changes and restarts keep their order. Only the phase
register and its add of step, and the sum of period and integral term, close in one cycle. Every other part
of the loop is a stage that advances with the edges.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - raw error, snapshot of the period and of the applied count
   * - 1
     - fold decision k, and the error moved by one period towards zero, with its clamp test
   * - 2
     - selected and clamped error, jump decision j, comparison with the lock limit
   * - 3
     - gain shifts, lock decision
   * - 4
     - proportional term plus jump, period plus integral term
   * - 5
     - period update and new step

The decision whether an edge advances the loop is made one cycle ahead, from the input ports and the
next state, and is held in ten identical registers (advance), one for each group of datapath registers.
Each copy drives at most 76 loads. The copies carry a keep attribute because synthesis would otherwise merge
them.

The range check needs the period that the next edge will see. Stage 4 therefore keeps the integral term only
as its sum with the period (period_ahead), which is the value that the next period update writes. The check
is made on that sum, or on the period when no update is due, and held in a register (range_bad). A nonzero
fold always has the sign of the error, so stage 1 forms the error moved by one period in both directions
and stage 2 only selects. The gain shifts and the gear change are registered from the state that the next
edge will see, in the same way.

The records leave through a separate pipeline that runs on every cycle, so an edge never waits for the
next one. It shares the stage 0 registers and the adders of stage 1, registers the fold and the selected
error on every cycle, and saturates the TIE in its output register. The two pipelines cannot share later registers. A register written every
cycle holds the value of a different edge depending on the spacing of the edges, and the loop would then no
longer be defined per edge.

Each add of plus or minus a period uses one carry chain, with the subtraction formed by inversion and a carry
in, and the fold compares 36 bits after a sign-extension test of the raw error. The lock test uses bounds that
are registered from LOOP_LOCK_LIMIT, so that limit takes effect two cycles after its strobe.

Narrowed arithmetic
-------------------

Several carry chains are shorter than the registers they read, because the ranges of the loop allow it.

- Moved error. The period is below 16 samples, which is 2^36 in Q4.32. A raw error of 2^40 or more in size
  stays above 2^40 − 2^36 > 2^39 after the move by one period. That is beyond both the clamp (2^35) and the
  TIE range (2^39), so only its sign is used. A smaller error moves to at most max(\|e\|, P/2) < 2^40. The two
  moved errors of stage 1 are therefore formed on 41 bits, beside a sign-extension test of bits 47 to 40 of
  the raw error.
- Lock test. The bound B = lock_limit · 2^16 is a whole number of 2^-16 samples. With h = e >>> 16 and
  r = e mod 2^16, the test e < B holds exactly when h < lock_limit, and e > −B exactly when
  h + lock_limit − 1 + [r ≠ 0] ≥ 0. Both are 22-bit operations on bits 35 to 16 of the folded error, where
  two 37-bit comparisons were used before. The flag r ≠ 0 is formed in stage 1 for the error and for the
  moved error and selected with them, and lock_limit − 1 is registered beside the bound. A limit of 16 samples
  or more exceeds every clamped error and passes the test outright.
- Seed check. The seed period in Q4.20 is seed_spacing >> 2, so the limits are compared with bits 25 to 2 of
  seed_spacing, and bits 31 to 26 must be clear.
- Gear change. The wide gear counts wide_edges down, so its last edge is found by testing the count for 1 or
  2, not by adding to a count and comparing. The middle gear counts down on the lock counter and ends at the
  edge that sees a count of 1, found by the same test of bits 23 to 1 that the lock decision uses.
- The seed start (edge time plus period) uses the adder of the running phase.

The first two rest on arithmetic that the simulations reach only by chance at its boundaries. The
test_narrowed_comparisons_proved case of ``tests/unit/loop/test_loop.py`` compares them with the 48-bit and
37-bit forms for every input (``tests/unit/loop/recovery_narrowing.sv``, a SAT proof in yosys). The same case
fails, as it should, when the carry in r ≠ 0 is dropped or when errors of 2^40 and more are not set apart.

Size and timing
---------------

The first place and route of the full device missed clk_proc at 69.6 MHz. Its worst path ran from the
period register through the range comparison to the enable of every stage of the loop in channel 1, with
4.6 ns of routing into the comparison and 3.6 ns on the enable net. Out of context the same path had given
119.6 MHz, so the full device took back 42 %. We moved the range check and the step decision one cycle
ahead and split the enable into registered copies, as described above. The records are unchanged, edge for
edge and cycle for cycle.

The device budget gives each loop 2,000 LUT and two multipliers, counting LUT4 plus two per CCU2C. The
narrowed arithmetic above brought the loop from 2,262 to 2,014 with the records, the registers and the
cycle timing unchanged.

.. list-table::
   :header-rows: 1

   * - Version
     - LUT4
     - CCU2C
     - LUT
     - FF
     - Seed 1
     - Seed 2
     - Seed 3
   * - enable from the range comparison
     - not split
     - not split
     - 2,063
     - 1,336
     - 123.8 MHz
     - 122.2 MHz
     - 119.7 MHz
   * - registered step decision (commit 358d372)
     - 1,354
     - 454
     - 2,262
     - 1,320
     - 142.7 MHz
     - 141.9 MHz
     - 140.7 MHz
   * - narrowed arithmetic (commit b7d04ac)
     - 1,302
     - 356
     - 2,014
     - 1,306
     - 146.3 MHz
     - 148.9 MHz
     - 152.3 MHz
   * - before the 1 kHz range (commit bf5bbe2)
     - 1,298
     - 356
     - 2,010
     - 1,306
     - 132.1 MHz
     - 147.4 MHz
     - 142.9 MHz
   * - middle gear and Q4.52 period (commit 03694ae)
     - 1,441
     - 360
     - 2,161
     - 1,369
     - 142.6 MHz
     - 139.8 MHz
     - 120.2 MHz

Seed 1 is from ``flow/ooc.sh recovery_loop OUT 107 rtl/common/jta_pkg.sv rtl/channel/recovery_loop.sv`` (the
first two rows at 140 MHz), and seeds 2 and 3 are placed from the same netlist by nextpnr-ecp5 with
``--seed``. The last two rows take seed 1 from ``flow/ooc.sh recovery_loop OUT 107 $(find rtl -name '*.sv' |
sort)`` on the files of each commit. No version uses a block RAM, a distributed RAM or a multiplier. The worst
path of the b7d04ac row at seed 1 runs from seed_spacing through the seed range comparison and the step
decision into a copy of advance (6.8 ns, 4.4 ns of it routing).

In the last row the worst path at seed 1 runs from lock_left through the test for the end of the middle gear and
the ki_shift select into ki_offset (7.0 ns, 5.1 ns of it routing). At seed 3 it runs from valid4 through the
period select and the range comparison into a copy of advance (8.3 ns, 6.5 ns of it routing), which the change
did not alter. Every seed meets 107 MHz, seed 3 by 12 %. The full device has not been placed and routed with this
loop.

The narrowed arithmetic left the loop 14 LUT over its share, and the 1 kHz range leaves it 161 over. At commit
b7d04ac the two variable shifters of stage 3 took 371 LUT4 (a synthesis with fixed shifts had that many fewer)
and the register read-back 211. The two multipliers of the budget could take over one shifter only as a 36-bit
product through both of them followed by an adder, all in stage 3. We did not build it. A multiplier alone takes
6.4 ns from register to register in the accumulator, so the adder would leave little of the 9.3 ns cycle, and
another stage would add an edge to the loop delay and change the model.
