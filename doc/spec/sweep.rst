Sweep sequencer and mask check
==============================

The sweep sequencer measures both lanes against the host-loaded mask without the host. In sinusoidal mode it
steps through the offset table. For every entry it programs the stimulus and the range, waits for the front end
to settle, restarts the accumulation of both lanes, waits for a fresh result of every enabled lane, computes H
at the offset's bin through lane_transfer and checks the magnitude against the mask. In random mode the host
programs a random stimulus, and the sequencer checks every bin of one result of each lane. Every point or bin
leaves one result record per lane in the result memory. Both lanes share the stimulus and the sequencer, but
each lane finishes on its own, so a lane that produces no result delays the other lane by at most the time
limit and never changes its verdict.

========== ======================================================================================
Module     Contents
========== ======================================================================================
sweep_unit registers, offset and mask tables, result memory, point sequencer, bin and image
           arithmetic, mask interpolation, random-mode bin loop and accumulator hold
========== ======================================================================================

Point sequence
--------------

A sweep starts with a write of COMMAND bit 0 and runs the points 0 to POINT_COUNT − 1 in order. Each point
takes these steps:

#. Read the offset entry (frequency word F, amplitude A, range r).
#. With CONTROL bit 7 set, at the first point and whenever r differs from the range of the point before, write
   the loop words of range r to the four channels (`Sweeps in the 1 kHz range`_).
#. Write the stimulus FREQUENCY (F), AMPLITUDE (A) and CONTROL (1, sinusoidal), then the range CONTROL
   ({TIE shift, r} from the sweep CONTROL register). The stimulus restarts and raises stim_changed.
#. Wait SETTLE cycles.
#. Write LANE_CONTROL = 0x3 (framing enabled, restart) to every enabled lane. The point timer starts.
#. For each enabled lane, wait for its acc_restart, then for a swap of both accumulators of the lane.
#. When every enabled lane has its result, or when the point timer reaches TIMEOUT, compute the mask limits
   at F and then the record of lane 0 and of lane 1.

The lane restart in step 5 makes the average start after the settling time. The stimulus change of step 3
already restarts the lanes, but its first pairs may start while the modulator still settles.

Lane wait
~~~~~~~~~

The sequencer listens to acc_restart of a lane from the fourth cycle after the restart write, so a keep
decision of a pair armed before the restart is never taken. Eight cycles after each acc_restart it samples
result_seq of both accumulators of the lane as the base. The lane issues acc_restart only with the first pair
after the restart whose two frames both completed, by which time every pair decided before the restart has
left the FFT and swapped (lane specification, Keep decisions and restart). The new average cannot swap within eight
cycles because its first frame alone takes N/4 bins. When SETTLE is small, the restart of the stimulus change
can reach the lane after the restart write, and acc_restart then follows the later of the two. Every later
acc_restart during the point (a retrain or a dropped tone) samples a new base.

The lane has its result when both result_seq values differ from their bases. When AVERAGE is not 0, both
result_frames must equal it, or the lane is reported with the frames flag and invalid. A lane that has no
result when the point timer reaches TIMEOUT is reported with the timeout flag and invalid, with magnitude,
phase and margin 0. Its transfer is not requested, because the only result it has belongs to an earlier
point. Lanes not enabled in CONTROL are not waited for and are reported disabled.

TIMEOUT must cover the lane restart, the gap after a restart (LANE_GAP_ABORT), AVERAGE frames and the FFT
latency, about AVERAGE + 2 frames of N edges. At N = 4096 and a 20 MHz tone a frame takes 204.8 us (16,384
cycles), so 16 frames need about 0.3 M cycles. The reset value of 2^20 cycles (13.1 ms) covers 64 frames at
20 MHz. In the decimated range a frame holds 16 N edges, so the host must raise TIMEOUT sixteenfold there,
and 256-fold in the 1 kHz range (see `Sweeps in the 1 kHz range`_).

Timing of a point
~~~~~~~~~~~~~~~~~

The sequencer's steps have fixed lengths while the bus is idle, so the cycle of every write follows from
SETTLE, the lane wait and the mask. ``sweep.PointTiming`` gives them, and test_target_writes_and_step_counts
compares its FREQUENCY write cycles with the RTL on twelve points with both lanes timed out. A host access or
table strobe that meets a sequencer write or table read delays it by its own cycles.

=================================================== ============================================================
Step                                                Cycles
=================================================== ============================================================
STATUS bit 0 rising to the first FREQUENCY write    6, plus the range scan or the loop words below
range scan, CONTROL bit 7 clear                     POINT_COUNT + 1, once after the start
loop words, CONTROL bit 7 set                       24 (12 writes of 2 cycles), before the FREQUENCY write of
                                                    the first point and of each point that changes the range
FREQUENCY write to the lane restart write (r)       8 + SETTLE
lane wait                                           from r to its last cycle, at most r + 1 + TIMEOUT
mask scan                                           3 per breakpoint read, up to the first offset above F
limits                                              2 per limit word read, 86 per interpolated limit, and 1
                                                    (2 for limits taken as they are)
each disabled lane                                  3
each enabled lane                                   37, plus the transfer request (146 to 204) and 1 when
                                                    the lane asks lane_transfer
last record to the next FREQUENCY write             6, plus the loop words at a change of range
=================================================== ============================================================

The range scan and the loop words belong to the 1 kHz range, which is not built in the sweep unit.
``sweep.PointTiming`` adds the loop words whenever the sequencer writes them, and the range scan only when it is
asked to (range_scan), because the present RTL starts a sweep without the scan. A point of the 1 kHz range
takes the same lane steps as the other ranges, because its bin is another shift of the same product and its
image flag keeps its four stages.

The lane wait ends in the cycle after the one in which the last enabled lane shows its fresh result, or when
the timer runs out. The sequencer takes the loop period of both lanes in that last cycle.

Bin of an offset
----------------

The offset is f = F · 50 MHz / 2^32 and the edge rate of the lane is f_e = 160 MHz / P, with P the loop
period of the lane's input channel (period, Q4.20 samples, sampled in the last cycle of the lane wait). The bin
index is f · M / f_e with M = N in the full range, M = 16 N in the decimated range and M = 256 N in the 1 kHz
range. The sequencer keeps the
offset in bins with 16 fraction bits,

.. math::

   b = \left\lfloor \frac{5 \cdot F \cdot \mathrm{period} \cdot M}{2^{40}} \right\rfloor,
   \qquad k = \left\lfloor \frac{b + 2^{15}}{2^{16}} \right\rfloor

so k is round(f / f_e · M) with halves rounded up. A bin k outside 1 to N/4 sets the bin flag, and the
lane's record is invalid. The transfer is requested at k modulo N/4, which is how lane_transfer addresses it.

DAC image flag
~~~~~~~~~~~~~~

The images of f at 50 MHz ± f and 100 MHz ± f are folded onto the edge grid and compared with f, the rule of
``stimulus.image_flag`` in integer form. In the same units as b, 50 MHz is D = 5 · period · M / 2^8, and the
edge rate is E = M · 2^16, both exact because M is at least 2^8. For x in {D − b, D + b, 2D − b, 2D + b},

.. math::

   r = x \mathrm{mod} E, \qquad \mathrm{fold}(x) = \min(r, E - r)

and the flag is set when \|fold(x) − fold(b)\| ≤ 2^17 (two bins) for any of the four. The flag is set
whether the record is valid or not. It only warns, and the verdict does not depend on it. The model
test compares the integer rule with ``stimulus.image_flag`` on random offsets and edge rates.

Mask
----

The mask holds MASK_COUNT breakpoints (1 to 64), each with an offset (a frequency word in the units of F),
an upper and a lower limit (signed, 1/256 dB). The offsets must ascend. Breakpoints with equal offsets make a
step. The sequencer scans the offsets from breakpoint 0 and stops at the first offset above F. The last
breakpoint i before the stop gives the segment:

- With no breakpoint at or below F, or with F above the last offset, the offset is not checked.
- When F equals the offset of the last breakpoint, its limits apply.
- Otherwise the limits are interpolated between i and i + 1.

For each limit, with ΔL = L(i+1) − L(i), t = F − f(i) and d = f(i+1) − f(i) > 0,

.. math::

   L = L(i) + \mathrm{sign}(\Delta L) \left\lfloor \frac{2 \lvert\Delta L\rvert t + d}{2 d} \right\rfloor

which rounds to the nearest 1/256 dB with halves away from zero. L lies between L(i) and L(i+1), so it
needs no saturation. With MASK_COUNT = 0 no offset is checked.

Verdict and margin
~~~~~~~~~~~~~~~~~~

A record is valid when the lane had its result with the expected frames, the bin is in range, and the
transfer returned a valid magnitude with a pair of equal result_seq (h_valid set, h_unpaired and h_no_result
clear). A valid record at a checked offset gets

.. math::

   \mathrm{margin} = \mathrm{sat}_{16}(\min(U - m, m - L_{low}))

with m the magnitude, and passes when the margin is 0 or more. A record that is invalid or not checked
never passes and has margin 0. An upper limit below the lower one fails every magnitude.

Result record
~~~~~~~~~~~~~

Each point has two words per lane. The status bits are listed with the result window in the register
section.

====== ======= ====================================================
Word   Bits    Contents
====== ======= ====================================================
0      [15:0]  magnitude, 1/256 dB (0 when no transfer was done)
0      [31:16] phase, 2^-16 turn
1      [15:0]  margin, 1/256 dB, signed
1      [31:16] status flags
====== ======= ====================================================

Random mode
-----------

In random mode the host programs the stimulus (mode 2) and the range itself, and gives the sequencer the
range in CONTROL bit 3. The sequencer writes no stimulus or range register. It waits SETTLE cycles, writes
LANE_CONTROL = 0x3 to every enabled lane and waits for the results as for one sinusoidal point. It then checks
the bins k = BIN_FIRST to BIN_LAST of that one result of each lane, at most 256 of them, and record j of the
result memory holds bin BIN_FIRST + j. The bins are taken in ascending order, and at each bin lane 0 before
lane 1, so POINTS_DONE counts the bins whose two records are written.

Each bin of a lane is checked at the offset word

.. math::

   F_k = \left\lfloor \frac{1}{2} \left( \left\lfloor \frac{k \cdot 2^{57}}{5 \cdot \mathrm{period} \cdot M}
   \right\rfloor + 1 \right) \right\rfloor

which is the inverse of the bin rule, rounded to nearest, so the bin rule maps F_k back to k for every bin
(test_random_mode_model). The mask limits are interpolated at F_k by the sinusoidal rules. A lane whose period
is 0, and a bin whose F_k is 2^32 or more, is not checked. That happens only with a loop period far outside
the 4 to 8 samples of a valid tone. The verdict, margin and flags follow the sinusoidal rules, a bin outside 1
to N/4 sets the bin flag, and the image flag is 0 because no single offset is applied.

One result per lane
~~~~~~~~~~~~~~~~~~~

Checking up to 256 bins of both lanes takes a few milliseconds (see the arithmetic below), while a result
of two full-range frames lasts 0.2 ms at 40 MHz, so the accumulators would swap during the bins. The
sequencer therefore holds them. When a lane has its fresh result in the lane wait, the sequencer raises its hold output for that
lane, which the top ORs into spectrum_hold of the lane. The lane is ready when spectrum_hold_ack of both of its
accumulators is high. The frame counts for the frames flag and the loop period for F_k are sampled in that
cycle, so they belong to the result that is held. A completing frame already on its way may still swap before
the acknowledge, which then holds a newer result of the same average.

The lane wait of random mode ends when every enabled lane is ready, or at TIMEOUT. A lane that has its result
but no acknowledge at TIMEOUT is reported with the timeout flag. The holds fall when the sweep ends, is
stopped or is reset. While they are high, both accumulators of the lane drop every frame that would complete
an average and count it in DROPPED_FRAMES. A host spectrum read of a held lane works as usual, because the
accumulator only sees the OR of the two holds.

The accumulator acknowledges a hold only once a result exists, and the sequencer raises its hold only after
the fresh result, so it never waits on a lane without one. The Murphi model of the accumulator swap checks the
hold of a single holder. The accumulator sees the OR of the two holds as one level, so random mode needs no
model of its own.

The model (``sweep.SweepSequencer`` with ``random_mode``) works at the record level. It takes one lane outcome
per lane, with the fields at every bin, and gives the same writes, transfer requests and records as the RTL.

Settings and tables during a sweep
----------------------------------

While a sweep runs (STATUS bit 0 high, from the start command on), every write to the settings (CONTROL,
POINT_COUNT, MASK_COUNT, SETTLE, TIMEOUT, AVERAGE, BIN_RANGE, the loop table) and to both tables is refused. So
is every host write to the stimulus, range and lane regions, which the sweep programs itself, and with CONTROL
bit 7 set every host write to the loop words of the channels that the sequencer writes (`Sweeps in the 1 kHz
range`_). A refused write changes nothing and sets STATUS bit 4, which stays set until the next start. COMMAND
(for a stop) and RESULT_POINT (to read records during the sweep) are always taken, and reads are never refused.

We refuse rather than double-buffer for these reasons.

- A lab instrument is trusted for its verdicts only if the limits that made them can be shown. With refused
  writes, the mask that the host reads back is always the mask of the running or last sweep. With a second
  buffer the read-back would show the next sweep's mask while the records still follow the old one.
- An operator who edits a mask during a scan expects either the edit or an error, never a silent mix. A mask
  written breakpoint by breakpoint while the scan reads it would check some offsets against old and some
  against new breakpoints, or against a segment made of one of each. The refusal bit makes the conflict
  visible, and the host repeats the write after the sweep.
- A second buffer costs a second EBR and a copy at every start. The refusal costs a few LUTs.

The same rule covers the offset table and the settings, so every record of a sweep follows the state at its
start. A sweep of 256 decimated points can take several seconds, and a host that prepares the next mask in
that time keeps it until the sweep ends. The model states the rule in ``sweep.write_refused`` and runs every
sweep with the tables of its start.

Host writes to the stimulus, range and lane registers are refused for the same reason. Taken, they would
change a measurement without a trace in its record. A FREQUENCY or range write would leave the records of the
running point labelled with the entry's offset and range, and a MONITOR_LIMIT, AVERAGE or LANE_CONTROL write
would change which pairs make the result. Deferring them to the end of the sweep would need a queue of
arbitrary length for what is most likely an operator error. The refusal is taken in front of the bus
register, where the top merges the sequencer's writes. The sweep unit compares a host write strobe of those
regions (target_write) with its busy flag and returns target_refused in the same cycle, and the top removes the
strobe. The model states the rule in ``sweep.target_write_refused``. The refusal does not involve the bridge,
which answers the write with status 0, so the bridge protocol and its Murphi model are unchanged.

Interfaces to the rest of the image
-----------------------------------

The sequencer writes other units' registers through its own write port, merged into the register bus at the
top level. It asserts one select per target for one cycle, together with wr_addr and wr_data, and only in a
cycle in which the bus selects no unit (bus_active low). The top ORs each select into the reg_sel of its unit
and drives reg_we = 1, reg_addr = wr_addr and reg_wdata = wr_data in that cycle, in front of the register that
carries the bus across the device (host section, Register bus). Sweep and host writes therefore reach the
units one cycle after the merge, in the order of the merge. A unit registers the data of a bus read in the cycle
in which its strobe arrives, so a sweep write merged after that strobe cannot change it. The host reaches the
sweep unit's own registers and tables through the same registers as every other unit.

===================================== ====== =====================================================
Port                                  Dir    Meaning
===================================== ====== =====================================================
clk_proc, rst_proc                    in     processing clock and reset
reg_sel, reg_we, reg_addr, reg_wdata  in     register region 0x0380
reg_rdata                             out    read data, one cycle after the strobe
offset_sel, mask_sel                  in     strobes of the table regions 0x1000 and 0x2000
table_addr[9:0]                       in     word offset in the table region (bus_address[9:0])
table_rdata                           out    table read data, one cycle after the strobe
bus_active                            in     reg_bus selects a unit in this cycle (OR of reg_sel)
target_write                          in     host write strobe of the stimulus, range or a lane region,
                                             ahead of the bus register
target_refused                        out    target_write while busy, dropped by the top
wr_stimulus, wr_range, wr_lane[1:0]   out    one-cycle write selects of regions 0x0300, 0x0440,
                                             0x0200 and 0x0240
wr_addr[5:0], wr_data[31:0]           out    word offset and data of the write
acc_restart[1:0]                      in     acc_restart of each lane (stream 7)
period[1:0][23:0]                     in     loop period of each lane's input channel (channel 2l)
in_result_seq, out_result_seq         in     [1:0][15:0], result_seq of each lane's accumulators
in_result_frames, out_result_frames   in     [1:0][15:0], result_frames of the same
hold[1:0]                             out    random mode, hold of each lane, ORed into its
                                             spectrum_hold, registered
hold_ack[1:0][1:0]                    in     spectrum_hold_ack of each lane, index 0 the input
                                             accumulator
req_valid, req_lane, req_bin          out    request to lane_transfer
req_ready, done, h_valid, h_magnitude in     answer of lane_transfer (its sweep port)
h_phase, h_unpaired, h_no_result
busy                                  out    a sweep is running or its start is being taken
===================================== ====== =====================================================

Arithmetic
----------

The products 5 · F · period and \|ΔL\| · t use one shift-and-add multiplier of 24 steps. One restoring
divider serves the interpolation and F_k, both in LUTs, and the unit uses no multiplier block. The multiplier
shifts its product right, so its adder is only as wide as the multiplicand (37 bits).

The divider takes its dividend from the top of the product register one bit per step, so its remainder,
subtractor and comparator are 33 bits wide, as wide as the largest divisor (d < 2^32) and one bit more. Both
results are rounded to nearest with halves up, floor((2X + d) / (2d)) = floor((floor(2X / d) + 1) / 2). The
divider therefore runs one step more than the quotient needs, which gives floor(2X / d), and a step of its own
adds one and halves the result before it is used.

- For a limit, X = \|ΔL\| · t < 2^48 and the divider runs 57 steps.
- For F_k, X = k · 2^(52 − log2 N) with d = 5 · period. It runs 57 steps in the decimated range and 61 in the
  full range, where the four extra steps shift in zeros and multiply X by 16. A quotient bit that leaves the
  34-bit quotient register marks F_k as 2^32 or more. The 1 kHz range stops after 53 steps, which divides by 16
  exactly, because the quotient of the first steps is the floor of the shortened dividend.

A sinusoidal point takes 3 cycles per breakpoint scanned, about 170 cycles for the two limits, and per lane
about 45 cycles besides the transfer request (146 to 204 cycles in lane_transfer). From the state sequence, a
random-mode bin takes per lane 65 cycles for F_k, 3 per breakpoint scanned, about 180 for the limits and the
transfer, about 400 to 660 cycles in all. 256 bins of both lanes therefore take 0.2 M to 0.34 M cycles (2.6
to 4.2 ms), which is short against a decimated average. The lanes drop their frames only during that time.

The image flag runs through four register stages (sum, fold, difference and compare). Step 0 passes b itself
through the fold and keeps the result, and steps 1 to 4 the four images, so one fold serves both. The fold
needs no comparator, because the edge rate is a power of two. The mask scan compares each offset one cycle
after the block RAM output. The first out-of-context run reached 69 MHz
through the image flag computed in one cycle, and the second 98 MHz through the 4.1 ns block RAM output
followed by the 32-bit compare. With random mode, the rounding compare and add in series with the limit adder
gave 93 MHz, which the registered rounding step removed.

The tables and the result memory are block RAMs with one write and one read port. The bus writes the
tables, and its table reads and the sequencer share the read port, the bus first. The sequencer writes the
results and the bus reads them through the window.

Sweeps in the 1 kHz range
-------------------------

The 1 kHz range (decimator section) is specified and not built. The sequencer handles it like the decimated
range, with M = 256 N.

- An offset entry carries the range in SETTING bits [17:16] (0 full, 1 the 10 kHz range, 2 the 1 kHz range,
  3 acts as 2), and the sequencer writes it into range CONTROL bits [1:0] as it is stored. In random mode
  CONTROL bit 6 selects the 1 kHz range together with bit 3. The record status carries the range in force in
  bits [26:25] (interface document), so an entry of 3 sets bit 26 alone. The loop words and the scan for a mixed
  start also compare ranges in force, so 2 and 3 count as one range.
- The bin b takes the product shifted by 32 − log2 N, four bits less than in the decimated range. b stays below
  2^38 for any offset word and edge rate in range, inside its 40 bits.
- The image flag works on E = M · 2^16 = 2^36 at N = 4096 and on 50 MHz as D = 5 · period · M / 2^8 < 2^39, so
  its sum, fold and difference grow by 4 bits. The edge mask gains a third value.
- F_k stops the divider after 53 steps (see Arithmetic).
- The loops need the narrow gains, middle gear and lock count of the range in use. One set for a whole sweep
  fails. With the gains of the 1 kHz range, a 1 ppm step at mid-frame of a full-range frame is flagged only
  three frames later, and an acquisition under a 100 kHz stimulus did not lock within 750 ms (design review,
  L2). The sequencer therefore writes the loop words of each range from LOOP_TABLE_r, at the first point and at
  every change of range, to LOOP_NARROW, LOOP_MIDDLE_EDGES and LOOP_LOCK_COUNT of the four channels. These are
  12 bus writes, before the stimulus writes of the point. The loops are not restarted, and they keep their
  lock through the change (recovery section, Gains changed while locked).
- The writes are enabled by CONTROL bit 7, so a host that sets the loops itself keeps doing so. With bit 7 clear,
  a sinusoidal start whose points mix the 1 kHz range with another range is refused with STATUS bit 5. The
  sequencer finds such a mix by reading the range of every point of the sweep after the start, one entry a
  cycle. The scan takes POINT_COUNT + 1 cycles (at most 257) before the first point, because the range of the
  last entry arrives one cycle after its read.
- With bit 7 set, the loop words that the sequencer writes belong to the sweep as the stimulus, range and lane
  registers do, and host writes to them are refused while it runs (`Settings and tables during a sweep`_). The
  top forms loop_write, a host write strobe of a channel region at offset 0x22, 0x25 or 0x2E ahead of the bus
  register. The unit returns loop_refused = busy AND CONTROL bit 7 AND loop_write in the same cycle, sets
  STATUS bit 4, and the top removes the strobe as it does for target_refused. With bit 7 clear the host owns
  these words during a sweep, as before.
- The table holds one word per range. Its middle-gear length and lock count are powers of two, as every value
  of the loop register tables is, so each takes a 5-bit exponent.

A frame takes 2^22 cycles at 20 MHz (52.4 ms) and 2^21 at 40 MHz. A point restarts the lane, waits about
gap_abort, AVERAGE frames and one FFT latency. A change of range never waits for an acquisition, because the
loops stay locked. With AVERAGE = 4 that is about 6 frame times, 0.31 s at 20 MHz, and 256 such points take
about 80 s. TIMEOUT must then cover (AVERAGE + 2) · 2^22 cycles at 20 MHz. Its reset value of 2^20
covers a quarter of one frame, and its 32 bits hold up to 1,022 frames at 20 MHz and 2,046 at 40 MHz.

SETTLE keeps its meaning for the front end. A stimulus change also starts a transient of each recovery loop at
its natural frequency, 24 Hz in this range, which decays with τ = 6.55 ms. It lies at bin 0.6 to 1.3, far below
the lowest offset (bin 26 to 52), and is common to both channels of a lane. We do not add settling time for it.

We expect sweep_unit to grow by about 260 LUT sites and 85 flip-flops, 5.5 % of the 4,722 of the transfer,
sweep and mask, with no EBR or multiplier added:

- a third shift of the product for b and of 5 · period for D, 40 and 39 bits wide, about 80 LUT4
- 4 more bits in the image sum, fold, difference, compare and their registers, about 35 LUT sites
- the range field, CONTROL bit 6, the status field and the divider step count, about 15 LUT4
- the loop table of three 24-bit words, its read multiplexer and the selection of a word by range, about
  50 LUT4
- one 5-bit decoder to 24 bits shared by the two exponents and the selection of the written value, about 50 LUT4
- the 12-write sequence (channel and word counts, address, wr_channel), the range scan, STATUS bit 5 and
  loop_refused, about 30 LUT4

The random-mode hold lasts 2.6 to 4.2 ms against a frame of 26 to 52 ms, so a scan drops at most one frame
that would complete an average.

Reset
-----

rst_proc stops a sweep at once, clears the registers, the write port and the holds, and leaves the tables and
the result memory as they were. A request already given to lane_transfer is ended by the same reset there.

A COMMAND stop is taken while the sequencer waits (settling, lane wait) or between points or bins, so a
transfer request in flight always finishes first. The points already finished keep their records, and STATUS
shows the stop. The holds fall with the stop.

Verification
------------

``tests/unit/sweep/test_sweep.py`` runs sweep_unit together with lane_transfer in Icarus at N = 256. The
testbench stands in for the lanes. After each lane restart write it answers with acc_restart and a swap after
delays chosen per lane and point, or never, and it can add an older swap before acc_restart and a second
acc_restart. Until the fresh swap of a point its accumulator reads return zeros, so a record taken from an
older result shows up as a transfer error. In random mode it returns the fields of the bin read, acknowledges
a hold two cycles after it rises, and swaps again at a fixed interval while the lane is not held, after which
its reads return zeros, so a bin read after such a swap differs from the model. It raises bus_active in 30% of
the cycles at random. The model (``model/jta/sweep.py``) gives the writes, the transfer requests and every
record, and the test compares them bit for bit, with the counters and the tables read back through the bus.

===================================== ============================================================
Case                                  Covers
===================================== ============================================================
test_sweep_matches_model              12 points on both lanes, both ranges, offsets below, on, and
                                      above the mask, a step, an image, a bin beyond N/4, a zero
                                      S_in, table read-back
test_dead_lane                        lane 1 never completes an average (no acc_restart, or one
                                      and no swap). Its 12 records time out and are invalid, and
                                      lane 0 passes and fails as the model says.
test_late_swap_and_frames             an old swap before acc_restart, a second acc_restart, wrong
                                      frame counts, a lane that restarts but never swaps, f_e = 25 MHz
test_single_lane                      lane 0 disabled
test_each_image                       eight points in both ranges, each flagged by exactly one of
                                      the four images
test_reset_and_stop                   rst_proc inside a sweep with register reads in the first cycle
                                      after it, then a stop inside a sweep
test_random_mode_matches_model        random mode over bins 1 to N/4 + 2 of both lanes at 40 and
                                      31.25 MHz, with later swaps every 960 and 720 cycles unless
                                      held, a zero S_in, a mask whose first breakpoint sits on a
                                      rounded-up F_k, and LAST_BIN
test_random_mode_decimated_dead_lane  the decimated range over bins 20 to 40 with lane 1 timed out,
                                      a lane with a period of 0, and an empty bin range
test_mask_write_refused_during_sweep  mask, MASK_COUNT, offset table and CONTROL writes during a
                                      sweep, refused with STATUS bit 4, the records following the
                                      mask of the start, the tables reading back unchanged, and a
                                      second sweep following the mask written after the first
test_target_writes_and_step_counts    stimulus, range and lane writes before, at and during a sweep and
                                      after it, refused only while busy, STATUS bit 4 cleared by the
                                      next start, and every FREQUENCY write on the cycle of
                                      ``sweep.PointTiming``
test_image_flag                       the integer rule against ``stimulus.image_flag`` at 20,000
                                      random offsets and edge rates, and known folding cases
test_mask_interpolation               rounding against exact rationals at 20,000 segments, and the
                                      segment rule at steps and ends
test_random_mode_model                random mode in the model, F_k against the bin rule
===================================== ============================================================

All 12 cases passed at commit 80f6e50 (``python3 -m pytest tests/unit/sweep``, 33 s), and all 13 pass with
test_target_writes_and_step_counts on the commit that added it. The 1 kHz range adds two cases, to be written
with its RTL. test_loop_words_at_range_change runs points in the order full, 1 kHz, 1 kHz, 10 kHz and 1 kHz
with CONTROL bit 7 set, and checks the 12 loop writes at each change of range, none at the repeated point, no
loop restart, and a host write to a loop word during the sweep refused with STATUS bit 4.
test_mixed_range_start_refused starts the same table with bit 7 clear and expects STATUS bit 5, done and no
write, and a table of one range that starts. Planted faults in copies of
the RTL were each caught (``SWEEP_RTL=<copy> python3 -m pytest tests/unit/sweep``, the image faults in copies
of commit 39e20da and the others of the newer ones in copies of commit 2d409e2):

- hold dropped as soon as the lane is ready: 2 cases fail
- 2D + b or D + b computed as a difference: test_each_image fails (before that case was written, the first of
  these passed every case)
- write refusal removed: 1 case fails
- F_k truncated instead of rounded: 1 case fails
- a timed-out lane reported without the timeout flag, the bin truncated instead of rounded, and a lane wait
  without the time limit, from the first version of the unit, each failed 2 to 5 cases then
- target_refused tied low: test_target_writes_and_step_counts fails

The testbench holds each lane's period for a whole point, so a period taken at another cycle of the point
passes here. In the top-level cases the period of a locked loop moves by a few LSB within a point, which
rarely changes a bin or an image flag, so such a fault has not been shown to fail any case.

Without iverilog on the path the harness fails with an error.

Resources and timing
--------------------

Out of context at 107 MHz (FFT_LOG2N = 12, seed 1), with ``flow/ooc.sh sweep_unit build/sweep2/ooc_sweep 107
rtl/sweep/sweep_unit.sv`` at commit 80f6e50 and ``flow/ooc.sh lane_transfer build/sweep2/ooc_transfer 107
rtl/spectral/lane_transfer.sv`` at commit fbdc710:

============= ========== ===== ===== ============ ===== ==== =====
Module        Fmax       LUT4  CCU2C TRELLIS_COMB FF    EBR  MULT
============= ========== ===== ===== ============ ===== ==== =====
sweep_unit    128.2 MHz  1,900 387   2,828        1,517 4    0
lane_transfer 119.1 MHz  1,493 231   2,063        964   1    3
============= ========== ===== ===== ============ ===== ==== =====

The offset table takes one EBR (512 words of 32 bits, because words 2 and 3 of an entry are not stored), the
mask one and the result memory two. The transfer, sweep and mask take 3,393 LUT4, 5 EBR and 3 multipliers
against a budget of about 3,000 LUT, 6 EBR and 6 multipliers.

.. list-table:: sweep_unit before and after random mode
   :header-rows: 1

   * - Version
     - Fmax
     - LUT4
     - CCU2C
     - FF
   * - sinusoidal only (figures of the first version)
     - 144.5 MHz
     - 1,698
     - 435
     - 1,465
   * - random mode, first build (commit cf3744c)
     - 117.7 MHz
     - 1,978
     - 467
     - 1,515
   * - one fold, rounding by a divider step (commit 39e20da)
     - 123.2 MHz
     - 1,915
     - 388
     - 1,515
   * - rounding by the last quotient bit, zero period as a flag (commit 80f6e50)
     - 128.2 MHz
     - 1,900
     - 387
     - 1,517

The LUT4 count is over the budget by 393 (13%), against 297 (10%) before random mode. The random mode adds
202 LUT4 to sweep_unit: the bin counter and range check, the dividend load of F_k, the hold and its
acknowledge, and the period and frame counts of the held result. The narrower divider and the shared fold paid
for part of it. lane_transfer now runs each CORDIC iteration in two cycles through one shifter instead of two,
which saves 105 LUT4 and costs 40 cycles per request (1,598 LUT4, 241 CCU2C, 909 FF at 116.9 MHz before, at
commit 265b3e2). The rest of the excess was there before. The budget line is an estimate from the plan, and the unit holds its own
image arithmetic, mask interpolation and result window besides the transfer. We have not moved any of it into
multiplier blocks, although the unit uses 3 of its 6, and we list the excess as a missed budget.

The register-window and bin-range compares, the scan index and the step count of the divider use
``at_least``, ``ripple_increment`` and ``ripple_difference`` of jta_pkg, which keeps them off carry chains and
the feed slices that nextpnr adds to each chain. The saturation of lane_transfer tests the sign and top bits.
Packed alone (``nextpnr-ecp5 --out-of-context --pack-only``) at commit 270bb78, sweep_unit takes 2,769
TRELLIS_COMB (2,818 at 866f098) and lane_transfer 2,050 (2,063), and ``flow/ooc.sh`` with seed 1 routes them
at 128.3 and 119.5 MHz.

Top-level cases
---------------

Three top-level cases run the sequencer with the lanes, accumulators and transfer unit of the image at N = 256
and compare its writes, transfer requests, records and counters with ``sweep.SweepSequencer``, fed with what
each lane delivered (verification section).

- In ``sweep_missing_tone`` lane 0 loses its output tone, so both of its points time out and are invalid,
  while lane 1 completes both points and fails the mask at one of them.
- In ``sweep_image_flag`` the sequencer flags 5.0 and 5.15 MHz on the 40 MHz lane and 3.125 MHz on the
  31.25 MHz lane, each on its own lane only.
- In ``sweep_random`` a random-mode sweep checks bins 4 to 15 of both lanes under the holds on the
  accumulators, and every record is valid.
- ``sweep_host_writes`` is ``sweep_missing_tone`` with three host writes in the lane wait of the second
  point: stimulus PHASE, range CONTROL (decimated, TIE shift 3) and MONITOR_LIMIT of lane 1 (100). The checker
  follows every write to those registers, host and sweep alike, through ``sweep.target_write_refused``, and
  compares every read-back and STATUS bit 4 with it. After the sweep a MONITOR_LIMIT write is taken.

The samples carry each point's stimulus from the time of its FREQUENCY write, so the case generator needs
those times before the run. It takes them from ``sweep.PointTiming``. In ``sweep_missing_tone`` every point
runs to TIMEOUT. In ``sweep_image_flag`` the lane wait of each point ends with the lanes' results, which the
generator finds with the lane model (``chain.run_lane`` and ``chain.fresh_result``) on samples that hold the
changes of the earlier points. The checker requires each FREQUENCY write within SETTLE / 2 of the change in
the samples. The image case starts at 70 us, after both lanes are first ready (cycle 4,623 on the
31.25 MHz lane), because the lane model reaches that state about 1,000 cycles earlier than the RTL, which
would move the first point.

Monitor limit in the sweep cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sweep cases used to raise MONITOR_LIMIT to 60,000, on the assumption that pairs just after a stimulus
change drift apart. The monitor results of those runs do not bear that out. The largest abs(MONITOR_D) came
in ``sweep_random``, which has no stimulus change, and pairs after a change were no larger than later ones.

The drift comes from the test loops. The cases run the loops 8 times wider than the product (narrow kp 7
instead of kp_shift 10, so that they settle within a few thousand edges), and such a loop follows jitter
near the sweep offsets at about f_L / f of its amplitude. The retimer of the scenario (4 MHz, 0.8 dB of
peaking, 3.2 ns latency) changes the jitter between input and output in that range, so the two ideal clocks
follow different parts of it. The full-scale sinusoid of a sweep point and the broadband random stimulus give
the largest D. The other cases run a limit of 6,000, which most pairs of their steady tones pass. With the product
loops the same jitter gives at most 4,587 (lane specification, Model results).

The sweep cases now leave MONITOR_LIMIT at its reset value of 24,000, which a user gets, and the sweep does
not program it. The 5 ppm unlock within one frame at that limit is shown in the lane specification and in
``monitor_late_unlock``.

The table gives the largest abs(MONITOR_D) of each lane over the monitored pairs and the pairs above 6,000.
The first column comes from the cases at 60,000 (commit fff7eb4, ``JTA_BUILD=h-sweep python3 -m pytest
tests/test_top.py -k sweep``), the second from the cases at the reset value with the times of this section,
run with the same command on the commit that brought this section. No pair of either run exceeds 24,000, so
no pair was flagged in the second.

================== ==== ======================= =======================
Case               Lane Limit 60,000            Limit 24,000
================== ==== ======================= =======================
sweep_random       0    18,540 (16 above 6,000) 18,540 (16 above 6,000)
sweep_random       1    23,085 (18)             23,085 (18)
sweep_missing_tone 1    6,992 (1)               7,782 (1)
sweep_image_flag   0    6,519 (1)               15,518 (2)
sweep_image_flag   1    13,908 (9)              16,655 (11)
================== ==== ======================= =======================

Lane 0 of ``sweep_missing_tone`` has no output tone and so no monitored pair. ``sweep_random``
runs the same samples in both columns, while the other two cases moved their stimulus changes.

Open items
----------

- The LUT4 count of the transfer, sweep and mask is 13% over its budget.
- The unit harness and the top-level cases run at N = 256. The full size is only synthesized.
- During a random-mode scan both lanes drop every frame that would complete an average, for about 2.6 to
  4.2 ms at N = 4096 (from the state sequence, not measured).
- The change times of ``sweep_image_flag`` rest on the lane model and on three latencies that the generator
  adds to it (capture, FFT input wait and swap). The RTL wrote FREQUENCY 0.8 us before the change of the
  second point and 1.6 us before that of the third, within the 2.5 us that the checker allows, and the error
  grows by about 0.8 us per point. The transfer request is taken as 175 cycles, the middle of its range.
- The lane model reaches its first pair about 1,000 cycles earlier than the RTL after the board reset, so
  a sweep that starts before the lanes are first ready cannot be timed from it.
