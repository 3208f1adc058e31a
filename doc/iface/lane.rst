Lane registers
==============

Each lane region (word 0x0200 + 0x40 · l) holds the framer and monitor registers at offsets 0x00 to 0x0F and
the lane status at 0x10 to 0x1F. Offsets 0x20 to 0x3F belong to the accumulators. Unlisted offsets read 0 and
ignore writes.

====== ================== ====== ==============================================================================
Offset Name               Access Contents
====== ================== ====== ==============================================================================
0x00   LANE_CONTROL       RW     [0] enable framing (reset 1). Write only: [1] restart the lane as a stimulus
                                 change does, [2] clear the pair counters and LANE_STATUS bits 6 and 7.
0x01   LANE_GAP           RW     [15:0] samples from the ready time to the next start. Reset 128.
0x02   LANE_GAP_ABORT     RW     [15:0] the same after an abort or a restart. Reset and minimum 4N + 256
                                 (16640). A smaller write is raised to the minimum.
0x03   MONITOR_LIMIT      RW     [31:0] limit of abs(D), LSB 2^-24 sample. Reset 24000.
0x07   PAIRS_RANGE        R      [31:0] pairs dropped for a TIE word beyond the range of the FFT engine
0x08   LANE_STATUS        R      [1:0] channel A state, [3:2] channel B state (0 not ready, 1 ready, 2 armed,
                                 3 running), [4] pair undecided, [5] restart pending, from a restart until
                                 the decision that carries acc_restart, [6] collision seen, [7] pair dropped
                                 for its TIE range seen, [15:8] tag of the next pair
0x09   PAIRS_ARMED        R      [31:0] pairs armed
0x0A   PAIRS_KEPT         R      [31:0] pairs kept
0x0B   PAIRS_LOST         R      [31:0] pairs dropped because a record had z_ok low or a start collided with
                                 padding
0x0C   PAIRS_FLAGGED      R      [31:0] pairs dropped by the monitor
0x0D   PAIRS_RESTARTED    R      [31:0] pairs dropped by a restart
0x0E   MONITOR_D          R      [31:0] D of the last monitored pair, signed, saturating
0x0F   FRAME_START        R      [15:0] start index S of the last pair
0x10   EPOCH_PHASE        R      [31:0] stim_phase at the last smp_epoch, bits [31:0]
0x11   EPOCH_PHASE_HIGH   R      [2:0] bits [34:32] of the same
0x12   LANE_FLAGS         R      [0] reference A ready, [1] reference B ready, [2] TIE saturated on A (sticky),
                                 [3] the same on B, [4] FFT frame error on A (sticky), [5] the same on B,
                                 [8] tone_ok A, [9] tone_ok B, [10] adc_up
0x13   LANE_CLEAR         W      [0] clear the sticky bits of LANE_FLAGS
====== ================== ====== ==============================================================================

The counters of decided pairs (PAIRS_KEPT, PAIRS_LOST, PAIRS_RANGE, PAIRS_FLAGGED and PAIRS_RESTARTED) add
up to PAIRS_ARMED, or one less while a pair is undecided. A write of LANE_CONTROL with bit 2 set clears all
six counters and LANE_STATUS bits 6 and 7 in the next cycle. The write must keep bit 0 set to leave framing
enabled. With bit 0 clear the framer arms no new pair, and a pair in progress runs to its decision. When framing
is enabled again without bit 1, the next pair keeps the old ready times and can start up to 2^15 samples
(205 us) late. Bit 1 set with bit 0 starts afresh.

A completed pair is dropped and counted in PAIRS_RANGE when a TIE word that either of its frames took lies
outside -1024 to 1023, the words that the FFT engine passes unclipped, and LANE_STATUS bit 7 is then set until
the counters are cleared. A pair that the monitor flags is counted in PAIRS_FLAGGED whatever its TIE words.
Words of records that no frame takes are not checked.

MONITOR_D is the drift of the output ideal clock against the input one from the first to the last sample of the
pair's frames, in every range, taken modulo 2^40 LSB and read as signed before it saturates. In the decimated
range that spans 16 (N − 1) + 1 edges of each channel, the whole frame time, and in the 1 kHz range
256 (N − 1) + 1 edges. A pair is flagged, dropped and counted in PAIRS_FLAGGED when abs(MONITOR_D) exceeds MONITOR_LIMIT. At
the reset limit, a frequency step of the output tone of 1 ppm at mid-frame in the full range, and of 5 ppm three
quarters into a frame in the decimated range, is flagged in that frame. A step near the end of a frame moves D
too little and is flagged in the next frame. In the 1 kHz range a 5 ppm step is flagged in its own frame unless
it falls within the last 109 us of it (lane specification).

Stream to the accumulators
--------------------------

Exactly one keep decision (keep_valid, keep_tag, keep) is issued per armed pair, to both accumulators of the
lane, before the first bin of that pair leaves either FFT engine. acc_restart is asserted in the cycle of the
keep decision of the first completed pair after a restart, a pair whose two frames both ran to their end and
which is then kept, flagged or dropped for its TIE range. The accumulators start a new accumulation with that
pair whatever the decision. A pair that aborts or that a further restart drops does not carry acc_restart.
Records that reach the framer during the restart hold (lane specification, Restart hold) make no channel
ready, so no pair is armed on records from before the restart. A restart comes from an ADC epoch of this lane
(smp_epoch), the fall of adc_up, stim_changed, restart_all from the top (a clk_dac reset or a PLL relock), a
change of the range setting and LANE_CONTROL bit 1.

Ports of jta_lane
-----------------

=============================================== ===== ====================================================
Port                                            Dir   Meaning
=============================================== ===== ====================================================
clk_proc, rst_proc                              in    processing clock and its reset
smp_valid, smp_a0, smp_a1, smp_b0, smp_b1,      in    capture stream of this lane's ADC
smp_index, smp_epoch, adc_up
stim_changed, stim_phase, stim_step, stim_mode  in    generator of this half, for the reference anchors
restart_all                                     in    restart from the top (clk_dac reset, PLL relock)
reg_sel_channel[1:0], reg_sel_lane, reg_we,     in    register port, one strobe per channel region and
reg_addr, reg_wdata                                   one for the lane region, and reg_we, reg_addr and
                                                      reg_wdata [2:0], a copy for channel A, channel B and
                                                      the lane region
reg_rdata                                       out   read data, one cycle after the strobe
xfer_rd_en, xfer_rd_bin                         in    transfer read of both accumulators at once
xfer_rd_valid, xfer_rd_cross_re, _cross_im,     out   per accumulator, index 0 input, 1 output
_power, _seq
host_rd_en[1:0], host_rd_bin                    in    host spectrum read, per accumulator
host_rd_valid, host_rd_cross_re, _cross_im,     out   per accumulator
_power, _seq
spectrum_hold                                   in    hold of the current result
spectrum_hold_ack, result_valid, result_seq,    out   accumulator status, per accumulator
result_frames
z_valid, z_tie, z_time                          out   raw TIE records of both channels, for the capture
frame_arm, frame_start                          out   arm pulse and start index of each pair, for the capture
=============================================== ===== ====================================================
