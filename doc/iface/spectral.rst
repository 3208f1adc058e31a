Accumulator and transfer registers
==================================

Accumulator registers
---------------------

Offsets 0x20 to 0x3F of each lane region (word 0x0200 + 0x40 · l) control both accumulators of the lane.
Where a register has two halves, [15:0] belongs to the input channel (channel A, 2l) and [31:16] to the
output channel (channel B, 2l + 1). Unlisted offsets read 0 and ignore writes.

====== ================ ====== ==============================================================================
Offset Name             Access Contents
====== ================ ====== ==============================================================================
0x20   AVG_FRAMES       RW     [15:0] kept frames per result, 0 acts as 1. Reset 1. A write restarts both
                               accumulators.
0x21   RESTART          W      Any write restarts both accumulators. Reads 0.
0x22   STATUS           R      [0] result valid A, [1] result valid B, [2] spectrum_hold, [3] hold
                               acknowledged by A, [4] by B, [5] decision queue overflow on A (sticky),
                               [6] the same on B, [7] result_seq equal on A and B
0x24   RESULT_SEQ       R      result_seq of A and B, incremented by each swap
0x25   RESULT_FRAMES    R      kept frames in the current result of A and B
0x26   SCALING          R      [4:0] shift s of the result of A, [20:16] of B
0x27   OPEN_FRAMES      R      kept frames started in the write buffer of A and B, 0 after a swap
0x28   DROPPED_FRAMES   R      kept frames not accumulated on A and B (hold, full queue, stale entry),
                               wrapping
====== ================ ====== ==============================================================================

A keep decision must reach the accumulator at least one cycle before the first bin of its frame. The FFT
latency of at least 2N cycles leaves far more than that. A restart takes effect from the next kept frame. Frames whose keep decision came earlier still complete their
average, and the current result stays readable. A new AVG_FRAMES value is used from the first frame after the
restart that its write causes.

A result of M frames holds sums of terms (p + 2^(s-1)) >> s, where p is the per-frame product sum and
s = SCALING is the bit length of M. A field times 2^s therefore equals the sum of the unscaled products to
within M · 2^(s-1). A spectrum read by the host returns bits [35:4] of each field.

Transfer registers
------------------

The transfer region is word 0x0340.

====== ================ ====== ==============================================================================
Offset Name             Access Contents
====== ================ ====== ==============================================================================
0x00   REQUEST          RW     [15:0] bin (1 to N/4, taken modulo N/4), [16] lane. A write starts a request.
                               A read returns [16] the lane and [15:0] the bin modulo N/4.
0x01   STATUS           R      [0] busy, [1] magnitude and phase valid, [2] power ratio valid, [3] the two
                               channels did not agree on a result within 1024 reads, [4] a channel had no
                               result. Bits [4:1] describe the last completed request.
0x02   MAGNITUDE        R      20·log10|S_out/S_in|, signed 16 bits sign-extended, LSB 1/256 dB
0x03   PHASE            R      arg(S_out/S_in), signed 16 bits sign-extended, LSB 2^-16 turn
0x04   POWER_RATIO      R      10·log10(P_out/P_in), signed 16 bits sign-extended, LSB 1/256 dB
0x05   RESULT_SEQ       R      [15:0] result_seq of the pair used
====== ================ ====== ==============================================================================

A result register holds 0 when its valid bit is 0. Magnitude and power ratio saturate at −128 and
+127.996 dB. A request that finds a paired result completes in 146 to 204 cycles (measured in
test_lane_transfer_of_accumulated_results, commit 112eeec) and updates 0x01 to 0x05 together. A REQUEST write while
busy is kept and started when the current request ends. A second write before that start replaces the first.
A reset ends a request without a result and clears all transfer registers.

The sweep sequencer can request without the register bus. A register request waiting to start has priority.
Sweep requests update the transfer registers as well, so a host request made while a sweep runs can read a
sweep result.

=============================== ===== ==========================================================================
Signal                          Dir   Meaning
=============================== ===== ==========================================================================
req_valid, req_lane, req_bin    in    request, taken in a cycle with req_ready high
req_ready                       out   idle, no register request waiting and not in reset
done                            out   one-cycle pulse when the h_* outputs and the registers are updated
h_valid, h_power_valid          out   as STATUS [1] and [2]
h_unpaired, h_no_result         out   as STATUS [3] and [4]
h_magnitude, h_phase            out   as MAGNITUDE and PHASE
h_power_ratio, h_seq            out   as POWER_RATIO and RESULT_SEQ
=============================== ===== ==========================================================================

Read ports
----------

Each accumulator has a transfer read port and a host read port. Both are served in every cycle, so there is
no arbitration between them.

============================== ===== ==========================================================================
Signal                         Dir   Meaning
============================== ===== ==========================================================================
xfer_rd_en, host_rd_en         in    read the bin on xfer_rd_bin or host_rd_bin (FFT_LOG2N−2 bits, bin mod N/4)
xfer_rd_valid, host_rd_valid   out   two cycles after the read
\*_rd_cross_re, \*_rd_cross_im out   36-bit signed fields of the result
\*_rd_power                    out   36-bit field, never negative
\*_rd_seq                      out   result_seq when the read was issued, belongs to the data
spectrum_hold                  in    lane level from the host bridge, to both accumulators of the lane
spectrum_hold_ack              out   per accumulator, registered
result_valid, result_seq       out   levels, result_valid stays 0 until the first swap after reset
============================== ===== ==========================================================================

Read data before the first result is undefined. A read in the cycle of a swap returns the old result with
the old rd_seq. A host burst that must cover one result follows this order:

#. Raise spectrum_hold for the lane.
#. Wait for spectrum_hold_ack of the accumulator to be read. It comes after the first result exists and after
   a completing frame already planned has swapped. There is no time limit, so the bridge applies its own
   timeout.
#. Read the bins. The acknowledged accumulator does not swap while spectrum_hold stays high. The other
   accumulator of the lane can still swap once for a completing frame planned before the hold.
#. Lower spectrum_hold. Frames that would have completed an average during the hold are counted in
   DROPPED_FRAMES, and the next kept frame completes it.

A transfer read needs no hold. It reads both accumulators of the lane in one cycle and uses the pair only
when the two rd_seq values agree.

During rst_proc the read ports return nothing, and the acknowledge and result_valid are 0. A read in the
first cycle after reset is answered with rd_seq 0.
