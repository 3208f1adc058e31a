Cross-spectral accumulation and lane transfer
=============================================

Every channel has one cross_accumulator. For each kept frame it adds X·conj(J) and \|X\|^2 of bins 1 to N/4
into three 36-bit fields per bin, and after ``avg_frames`` kept frames it swaps its two buffers so that the
finished average becomes the readable result. The two accumulators of a lane receive the same keep decisions
and restarts in the same cycle and therefore close every average on the same frames. One lane_transfer unit
serves both lanes. On a request (lane, bin) it reads S_in and S_out of that bin from one result of the lane
and returns H = S_out / S_in as magnitude in dB and phase.

=================== =================================================================================
Module              Contents
=================== =================================================================================
cross_accumulator   decision queue, average planner, product pipeline, two result buffers, read ports
accumulator_ram     one buffer of N/4 words of 108 bits, one read-write and one read port
accumulator_regs    lane registers at offsets 0x20-0x3F, average length and restart
lane_transfer       pairing of the two reads, normalization, CORDIC, log2 table, dB scaling
=================== =================================================================================

Accumulator
-----------

A buffer word holds three fields for one bin. Bin k is stored at address k mod N/4, so bin N/4 sits at
address 0, which is also how bin_index carries it.

=========== ====== ==========================================
Field       Bits   Sum over the frames of one average
=========== ====== ==========================================
cross_re    35:0   Re X·conj(J) = x_re·j_re + x_im·j_im
cross_im    71:36  Im X·conj(J) = x_im·j_re − x_re·j_im
power       107:72 \|X\|^2 = x_re^2 + x_im^2
=========== ====== ==========================================

Planning an average
~~~~~~~~~~~~~~~~~~~

Every decision about an average is taken when the keep decision arrives, not when the bins arrive. The two
channels of a lane see each keep decision and each restart in the same cycle, while their bins arrive at
different times. A decision taken at the bins would let a restart fall between the two channels of one
frame, and the model found exactly that (see below).

The keep decision, acc_restart and avg_frames first pass through a decision register, and the planner works
on its outputs in the following cycle. The route from the framer therefore ends in a flip-flop. The planner
counts down the kept frames that the open average still needs, and it keeps the test for the last of them
(one frame left) in a register beside the count. A restart then only selects between two registered flags,
the flag for a new average (avg_frames of 0 or 1) and the flag for the open one. The countdown and its compare run
in parallel with the push decision instead of in series with it. An entry is in the queue two cycles after
its keep decision arrives, and the frame control sees a bin one cycle after it arrives (see the pipeline), so
the decision must reach the accumulator at least one cycle before the first bin of its frame. The FFT latency
is at least 2N cycles, which leaves a wide margin.

The planner counts the kept frames planned into the open average. For each keep = 1 it either drops the frame
or pushes an entry (tag, first, last, shift) into a four-deep queue:

- first is set when the frame opens an average. Its bins are written without reading the old word, so the
  buffer needs no clearing.
- last is set when the frame completes the average (planned count reaches ``avg_frames``). The buffers swap
  after its last bin is written.
- shift is the product scaling of the average, fixed at its first frame.

A frame whose first bin carries the tag at the head of the queue takes that entry. A frame with no matching
entry is ignored. This covers keep = 0 (never queued) and a missing decision. When the head holds an older
tag than the arriving frame (tag distance 1 to 127), the head is dropped and counted, so a lost frame cannot
block the queue. A decision that finds the queue full is dropped, counted and flagged (queue_overflow). The
queue depth must exceed the number of kept frames between a decision and the first bin of its frame. Frames
are at least 2N cycles apart, so four entries cover an FFT latency of up to 6N cycles.

The swap toggles the write buffer, increments result_seq and copies the frame count and shift of the
finished average into result_frames and result_shift. A restart (acc_restart, or a write of AVG_FRAMES or
RESTART) makes the next kept frame open a new average. Frames already planned finish under the old plan, and
the old partial sums are simply overwritten by the next first frame. The readable result is kept.

Product scaling
~~~~~~~~~~~~~~~

Each 18x18 product has a magnitude of at most 2^34, so every per-frame sum above is at most 2^35 in
magnitude. The largest value is reached only when all four inputs are −2^17. An average of M frames is
accumulated from terms rounded to ``(sum + 2^(s-1)) >> s``, with the shift s equal to the bit length of M
(M = 1 gives s = 1, M = 65535 gives s = 16). Each term is then at most 2^(35−s), and M ≤ 2^s − 1 terms add to
at most 2^35 − 2^(35−s), which fits a signed 36-bit field. Every average that the 16-bit AVG_FRAMES register
allows is therefore safe. The power field never goes negative. The shift belongs to the result and is
readable as SCALING, so the host can bring results of different lengths to one scale. The transfer is a ratio
of two fields with the same shift and does not need it.

The terms are rounded to nearest because truncation would add a bias of half a field LSB per frame, which
a long average of a weak bin would show.

Pipeline and buffers
~~~~~~~~~~~~~~~~~~~~

The bin stream has no back pressure, so the accumulator takes one bin every cycle. A bin that enters in cycle
t is written at the end of cycle t+5:

===== ==========================================================================
Stage Work
===== ==========================================================================
s0    bin on the input ports
s1    input registers of the data, and of the flags and tag, from which the frame
      control decides on the queue head
s2    six 18x18 products
s3    two sums of 37 bits and the power on 36 bits, and port B of the write buffer reads the old word
s4    arithmetic shift by s − 1, whose bit 0 is the rounding bit, and the old word registered
      (cleared for a first frame)
s5    old word + term + rounding bit written on port A
===== ==========================================================================

Three choices keep this pipeline small. The shift amount is s − 1, which runs from 0 to 15 and so needs a
four-stage shifter, and the bit that falls out at the bottom is the rounding bit, so no separate selection of
bit s − 1 is needed. The rounding bit enters the add of s5 as its carry in. The old word of a first frame is
cleared by the synchronous reset of its register, not by a gate in front of the adder. Each square is at most
2^34, so the power sum is formed unsigned on 36 bits.

The old word is read two cycles before the write of the same address. The same address returns only after
N/4 bins, so no bypass is needed. A frame that follows a completing frame is always a first frame, so its
bins ignore the old word even when the swap falls between their read and their write.

Each buffer is an accumulator_ram. While a buffer is written, port A writes and port B reads the old word.
While it holds the result, port A serves the transfer reads and port B the host reads. Both clients are
therefore served in every cycle and there is no arbitration between them. A read issued in cycle t uses the
roles of cycle t and returns two cycles later with the result_seq of cycle t (rd_seq). A read in the cycle of
a swap still gets the old result, because the first write into that buffer comes at least one cycle later.
The memory carries ``no_rw_check``, because port B never reads the address that port A writes in the same
cycle. Without it yosys doubles the blocks to emulate that case.

Hold for host bursts
~~~~~~~~~~~~~~~~~~~~

A host spectrum read takes many cycles, and a swap inside it would mix two averages. The bridge therefore
raises spectrum_hold for the lane and reads only after spectrum_hold_ack of the accumulator it reads. While
spectrum_hold is high and a result has been planned since reset, the planner drops every frame that would
complete an average (counted in dropped_frames). Frames that do not complete it are still added, so the
average waits one frame short of its end. The acknowledge is registered and is high when the hold is high, a
result exists, and no completing frame is queued, in progress or in the pipeline. A completing frame planned
just before the hold therefore still swaps, and the host waits for it.

The hold is sampled in the planning cycle, one cycle after the keep decision arrived. A decision that waits
in the decision register when the hold rises is therefore planned under the hold, although the acknowledge
does not look at it. The acknowledge needs no term for it. It can be high in cycle t+1 only if the hold was
high in cycle t, and every decision planned from cycle t on sees the hold high, because the bridge keeps the
hold until its burst ends. A completing frame planned in cycle t−1 or earlier is already in the queue in
cycle t and holds the acknowledge low.

The hold is a lane signal. If it reached only the accumulator being read, the two channels would drop
different frames and later results with equal result_seq would no longer pair. The hold holds back only an
existing result. Until a completing frame has been planned it drops nothing, and the acknowledge comes after
the first swap.

Frames of the 1 kHz range
~~~~~~~~~~~~~~~~~~~~~~~~~

The accumulator needs no change for the 1 kHz range (decimator section). Its bound holds for any frame, because
it rests on the 18-bit FFT output alone, so every AVG_FRAMES value keeps the margin of 2^35 − 2^(35 − s)
derived above. The frames come 2^21 to 2^22 cycles apart instead of at least 2N, so the decision queue holds at
most one entry and the FFT latency is small against a frame. A result of the longest average (65,535 frames)
takes 28.6 min at 40 MHz and 57 min at 20 MHz. The 16-bit counts (RESULT_FRAMES, OPEN_FRAMES, DROPPED_FRAMES)
keep their widths. The wait for a hold acknowledge depends on the FFT latency and N, not on the range, so
HOLD_LIMIT stays.

Swap model
----------

We checked the swap against the transfer reads and a host burst in Murphi before writing the RTL
(``murphi/accumulator_swap.m``). The model has both accumulators of one lane at the smallest size at which
the requests collide: 2 bins, 2 frames per average, a decision queue of 2, 4 frame tags, one transfer read
and one host burst in flight. The framer issues keep decisions (0 or 1) and restarts to both channels at
once. Each channel delivers its frames bin by bin on its own timing. The transfer reads one bin of both
channels in one step, as the RTL does in one cycle. The host raises the hold for the lane, waits for the
acknowledge of one channel, and reads its two bins in separate steps. A word of the model records the set
of frame tags summed into it, so data errors show as sets that differ. Idle fields (empty queue slots, the
current frame of an idle channel, the host fields when idle) are undefined.

The model checks these properties:

- ownership: no bin write reaches the buffer that a host burst is reading, and no swap happens inside a burst
- data: every word read belongs to the newest complete result, both bins of a burst are equal, and equal
  result_seq on the two channels means equal frame sets
- order: a read never returns a result older than the newest complete one, and no average takes more
  frames than its length
- deadlock and progress: liveness properties that a host burst can always finish and that the two channels
  can always reach a common result

The chosen design has no error: 2,424,688 states and 15,000,744 rules in 41 s (rumur with 2 threads).
Each design choice can be undone by a constant in the model, and each counterexample became a harness case:

============================== ====================================================== =========================================
Variant                        Counterexample                                         Harness case
============================== ====================================================== =========================================
decisions taken at the bins    A restart arrives after channel A started frame 2 and  test_restart_between_channel_starts
                               before B did. Both channels reach result_seq 1, A over
                               frames 3 and 0, B over frames 2 and 3 (27 steps).
no hold                        A swap falls between the two bins of a host burst (36  test_hold_with_completing_frame_in_flight
                               steps).
acknowledge ignores a          The hold rises while the completing frame is in        test_hold_with_completing_frame_in_flight
completing frame               flight, and its swap lands inside the burst (31
                               steps).
hold before the first result   The host holds before any result, so the first average test_hold_before_first_result
                               can never complete (both liveness properties).
============================== ====================================================== =========================================

The decision register adds no new order of events. The rule for a keep decision stands for the planning
cycle, which both channels of the lane share, and the hold is read in that cycle as before. A decision that
waits in the register is, for the model, a decision that the framer has not issued yet. The model was
therefore left unchanged when the register was added, and a rerun gave the same state count (59 s with one
thread). test_hold_meets_decision_in_register covers the cycle that the model does not show.

The model leaves out the cycle timing of the pipeline. It reads a word in one atomic step, while the RTL reads
the RAM on the clock edge after the request. The RTL argument is given in the pipeline section, and the
harness issues transfer reads in up to 90% of all cycles, including the swap cycles. The model also leaves
out the queue overflow and stale-entry paths, the average length register and reset. The harness covers
those paths against the Python model.

The model runs outside CI with::

  rumur --threads 2 --output build/spectral/murphi/accumulator_swap.c murphi/accumulator_swap.m
  cc -O2 -mcx16 -o build/spectral/murphi/accumulator_swap build/spectral/murphi/accumulator_swap.c -lpthread
  build/spectral/murphi/accumulator_swap

The verifier exits with 1 on any error. With the hold disabled in the model it stops after 12,320 states.

Lane transfer
-------------

A request reads bin k of both accumulators of the lane in one cycle. The pair is used only when both report
a result and their rd_seq values agree. Otherwise the unit reads again, because the output channel's frames
may reach its accumulator a little later than the input channel's. After 1024 reads without agreement it
gives up and reports the pair as unpaired.

The rest of the request is sequential and shares one datapath between the four operands (S_in, S_out, P_in,
P_out):

#. Normalization. Both parts of S shift left together, eight bits at a time and then one, until one of them
   has no redundant sign bit left. The top 24 bits go to the CORDIC and the shift e is kept.
#. CORDIC. A vectoring CORDIC of 20 iterations on 27-bit x and y, with the angle in turns on 24 bits, gives
   the angle of S and a magnitude scaled by the CORDIC gain. A vector with negative x is first turned by half
   a turn.
#. log2. The value is shifted until its leading one reaches bit 35. The next 8 bits index a 257-entry table
   of log2(1 + i/256) with 16 fraction bits (one EBR), and the following 10 bits interpolate linearly between
   two entries. For S the shift e is subtracted again. The CORDIC gain and the 12 dropped bits are common to
   S_in and S_out and cancel.
#. Scaling. The magnitude is (L_out − L_in)·98642 / 2^22 rounded, where 98642 = 20·log10(2)·256·2^6. The
   power ratio uses the same constant with one more bit of shift, 10·log10(P_out/P_in). Both saturate to 16
   bits. The phase is the difference of the two angles, rounded to 16 bits.

Every CORDIC iteration takes two cycles, because one shifter serves x and y in turn (commit fbdc710). A request
that finds a paired result takes 146 to 204 cycles, including retries, 40 more than with one cycle per
iteration. We took these figures from the trace and log of test_lane_transfer_of_accumulated_results at commit
112eeec, over its 51 such requests. The 6 requests that found no result ended within 31 cycles.
The magnitude is not valid when either S is zero, and the power ratio is not valid when either power is zero.
Invalid fields read as 0.

In test_transfer_accuracy, 5,000 random pairs of magnitudes from 1 to 2^35 give 4,224 ratios inside the
16-bit range. On these the model differs from the exact ratio by at most 0.0025 dB in magnitude, 0.0029
degree in phase and 0.0024 dB in power ratio. Most of it is the output rounding of half an LSB (0.0020 dB and
0.0027 degree). The test asserts 0.004 dB and 0.01 degree.

Resources and timing
--------------------

Out-of-context runs at 107 MHz with ``flow/ooc.sh`` (FFT_LOG2N = 12, seed 1), for example
``flow/ooc.sh cross_accumulator build/spectral2/final/acc 107 rtl/spectral/accumulator_ram.sv
rtl/spectral/cross_accumulator.sv``. TRELLIS_COMB is the logic cell count of nextpnr, which includes two
cells per CCU2C. The accumulator row is from commit 112eeec (the bin register of b4242d7), synthesized as in
flow/ooc.sh and placed by nextpnr-ecp5 with ``--placer heap --seed 1``, because the static placer of flow/ooc.sh
does not legalise the two buffers of this netlist (see below). The lane_transfer row is from commit fbdc710, with
one CORDIC shifter. The accumulator_regs row is from an earlier run.

================== ========== ===== ===== ============ ===== ==== =====
Module             Fmax       LUT4  CCU2C TRELLIS_COMB FF    EBR  MULT
================== ========== ===== ===== ============ ===== ==== =====
cross_accumulator  155.9 MHz  958   149   1,302        1,281 12   6
lane_transfer      119.1 MHz  1,493 231   2,063        964   1    3
accumulator_regs   479.2 MHz  151   0     152          49    0    0
================== ========== ===== ===== ============ ===== ==== =====

The device budget gives each accumulator 1,250 LUT and 5 multipliers, counting LUT4 plus two per CCU2C. The
accumulator now takes 1,256 against 1,695 at commit b508c8e, with 6 multipliers and 12 EBR as before. The
changes are those of the pipeline section (four-bit shift amount, rounding bit as carry in, first-frame clear
by register reset, unsigned power), the occupancy of the decision queue kept as a mask instead of a count, and
a few counters and tests written without carry chains. The cycle behaviour is unchanged, so the model needed
no change and the harness passes as before. The later bin register (commit b4242d7) moved the products one
stage earlier and left the write in cycle t+5. It added 4 flip-flops and shortened the decision lead to one
cycle, which the model follows (DECISION_LEAD).

Two parts take most of what is left:

- The three shifters of stage s4 take 427 LUT4. A synthesis with the shift fixed at 1 had that many fewer.
  The shift is fixed per average, but the terms are rounded frame by frame, so it cannot move behind the
  accumulation without changing the fields.
- The selection between the two buffers on the old-word, transfer and host read paths takes one LUT4 per bit,
  3 × 108 in all. Each client reads either RAM in turn, and the two RAMs need their four ports at once.

The sixth multiplier is kept on purpose. The three-product form of X·conj(J), (a + b)c − b(c − d) and
(a + b)c − a(c + d), needs sums of 19 bits, so each product splits into an 18x18 product of the halved sum and
a correction by the dropped bit. A synthesis of that form had 5 multipliers and 1,717 LUT against 1,489 for
the same pipeline with six products (the version before the four-bit shift), so the saved multiplier costs
228 LUT. Logic is the scarce resource of the device (85% of the logic cells for the design at commit
587c05b, against 60% of the multipliers in the device budget), so we keep six.

With the bin register the critical path of the accumulator (heap placer, seed 1) runs from the block RAM
output of port B into the host read register (6.41 ns, 4.44 ns of it logic, mostly the RAM's clock to output).
Before it, at commit 161f2d7, the path ran from the queue head through the frame start to the enable of
closing_frames (6.7 ns at static seed 3, 4.6 ns of it routing), and the heap placer gave 159.0 MHz at seed 1 and
147.5 MHz at seed 2. The critical path of lane_transfer runs through one CORDIC iteration.

The static placer of nextpnr stalls on some accumulator netlists with its RAM overlap at 50% and was stopped
after 1,000 to 9,600 iterations, where a finished run takes 420 to 710. That happened at seeds 2, 3 and 4 for
commit b508c8e and at seeds 1 and 2 for commit 161f2d7, while commit 7389be4 finished at seed 1
(156.4 MHz). The full design is placed with the static placer as well. The design of commit 6f1f94d placed
and routed with it, and two floorplan forms of the same netlist stalled in the same way, with the RAM overlap
held at 19.5 % (``runs/floorplan-forms``).

We also timed the lane framer with both accumulators of a lane as one design (flow/ooc.sh with
rtl/lane/lane_framer.sv and a wrapper that connects the keep decisions to both accumulators). With the
accumulator of commit b508c8e and the framer before commit 3402515 it reached 111.2 MHz (static placer, seed
1) and 119.1 MHz (heap placer, seed 2), limited by a path from the framer's start comparison to the reset of a
counter. The framer now forms its arm test, its padding count and its counter enables without that comparison
in series, with outputs proved unchanged. With the accumulator of commit 161f2d7 and the framer of commit
228b149 the design reaches 132.3 MHz and 131.6 MHz with the heap placer at seeds 1 and 2, limited by the
arm reset of the framer's sample count (5.5 to 5.7 ns of the path is routing). The static placer did not
finish the wrapper at commit 3402515 (RAM overlap 25%), so the later netlists were placed with the heap
placer only.

Verification
------------

``tests/unit/spectral/test_spectral.py`` drives the RTL in Icarus with traces built by the Python model and
compares every output in every cycle (read data when valid). The lane cases instantiate both accumulators of
a lane, which carry the same samples, so equal rd_seq values must also return equal data. All 16 cases pass
(``python3 -m pytest tests/unit/spectral``, 26 s, commit 112eeec).

============================================ ======================================================================
Case                                         Covers
============================================ ======================================================================
test_model_matches_frame_reference           cycle model against a frame-level average
test_overflow_bound                          worst-case term times the longest average, for six lengths
test_random_frames                           random gaps, lag between channels, keep = 0, a few extreme samples
test_back_to_back_frames_single_average      no gap between frames, a swap after every frame, reads in 90% of cycles
test_decision_at_the_shortest_lead           every keep decision exactly DECISION_LEAD (one cycle) before the first
                                             bin of its frame
test_extreme_inputs                          every sample at −2^17
test_restart_between_channel_starts          restarts between the two channels' first bins of a frame
test_hold_before_first_result                hold raised before any result, burst after the first swap
test_hold_with_completing_frame_in_flight    hold raised one cycle before the last bin of a completing frame,
                                             dropped frames
test_hold_meets_decision_in_register         hold raised in the planning cycle of a completing decision, and one
                                             cycle after it
test_change_of_average_length                new AVG_FRAMES without restart, then a restart
test_reset_in_mid_traffic                    rst_proc inside a frame and with a swap in the pipeline, reads in the
                                             first cycle after each reset
test_missing_decisions_and_overflow          frames without decision, stale entries, queue overflow
test_transfer_accuracy                       model accuracy against the exact ratio
test_transfer_matches_model                  814 requests: random, zero S and P, extreme fields, saturation,
                                             1023 and 1024 unpaired reads, no result, both request sources,
                                             rst_proc inside two requests with a status read in the first
                                             cycle after it
test_lane_transfer_of_accumulated_results    accumulators, registers and transfer together, restarts, register reads
============================================ ======================================================================

Open items
----------

- The device budget gives 5 multipliers and 1,250 LUT per accumulator. We use 6 multipliers on purpose and 1,256 LUT
  (LUT4 plus two per CCU2C), as derived under resources and timing.
- The model and the harness run at N = 256. The full size is only synthesized.
