Recovery loop registers
=======================

Each channel region (word 0x0100 + 0x40 · c) holds the loop registers at offsets 0x20 to 0x3F. Offsets 0x2F
to 0x3F read 0 and ignore writes. A setting takes effect in the cycle after its write and applies to the edges
that arrive from that cycle on. The gains and limits can be written at any time. A change of the narrow gains
while the loop is locked changes its bandwidth and keeps the lock, which the sweep sequencer uses at a change
of range (sweep registers). While a sweep with CONTROL bit 7 set runs, host writes to LOOP_NARROW,
LOOP_MIDDLE_EDGES and LOOP_LOCK_COUNT are refused, because the sequencer writes them. The host otherwise writes
them before it starts the loop (restart) or while the channel is not in use.

====== ================= ====== =================================================================================
Offset Name              Access Contents
====== ================= ====== =================================================================================
0x20   LOOP_CONTROL      W      [0] restart: drop lock and acquire again, [1] clear SLIPS, ACQUISITIONS and the
                                sticky bits of LOOP_STATUS. Both bits act once and read 0.
0x21   LOOP_WIDE         RW     [4:0] kp_shift, [13:8] ki_shift of the wide gear. Reset 0x0E06.
0x22   LOOP_NARROW       RW     [4:0] kp_shift, [13:8] ki_shift of the narrow gear. Reset 0x1A0C.
0x23   LOOP_WIDE_EDGES   RW     [15:0] edges in the wide gear. Reset 4096.
0x24   LOOP_LOCK_LIMIT   RW     [23:0] error limit for lock, Q8.16 samples. Reset 0x010000 (1 sample).
0x25   LOOP_LOCK_COUNT   RW     [23:0] consecutive edges under the limit for lock. Reset 32768.
0x26   LOOP_PERIOD_MIN   RW     [23:0] lowest valid period, Q4.20 samples. Reset 0x3F0000 (3.9375).
0x27   LOOP_PERIOD_MAX   RW     [23:0] highest valid period, Q4.20 samples. Reset 0x810000 (8.0625).
0x28   LOOP_STATUS       R      [1:0] state (0 idle, 1 seed, 2 wide gear, 3 middle or narrow gear), [2] locked,
                                [3] chan_ok, [4] out of range, [5] tone_ok, [6] middle gear, [8] out of range
                                seen (sticky), [9] lock lost (sticky)
0x29   LOOP_SLIPS        R      [15:0] edges with a slip correction, wrapping
0x2A   LOOP_ACQUISITIONS R      [15:0] seeds that passed the period check, wrapping
0x2B   LOOP_PERIOD       R      [23:0] current period, Q4.20 samples
0x2C   LOOP_TIE          R      [31:0] TIE of the last record, Q8.16 sign-extended
0x2D   LOOP_MIDDLE       RW     [4:0] kp_shift, [13:8] ki_shift of the middle gear. Reset 0x1A0C.
0x2E   LOOP_MIDDLE_EDGES RW     [23:0] edges in the middle gear, 0 for none. Reset 0.
====== ================= ====== =================================================================================

A ki_shift below 12 acts as 12, and one above 40 as 40. A LOOP_WIDE_EDGES or LOOP_LOCK_COUNT of 0 acts as 1. A ki_shift of 31 or less keeps the integral path at
the Q4.44 resolution that the 5-bit field had, bit for bit (recovery specification, Loop). LOOP_WIDE_EDGES is
loaded into a down-counter when the wide gear starts, so a value written during the wide gear applies from the
next acquisition. LOOP_MIDDLE_EDGES is loaded into the lock counter when the wide gear ends, so a value written
during the middle gear applies from the next acquisition. LOOP_LOCK_COUNT is loaded into the same counter when
the middle gear ends and at the start of every run of small errors, so a new value counts from the next such
run. Because the loop registers its edge inputs, LOOP_LOCK_COUNT, LOOP_MIDDLE_EDGES and the seed check against
the period limits already apply to an edge that arrives in the cycle of the write. LOOP_LOCK_LIMIT takes effect
two cycles after its write. It is compared with each error one edge before the lock decision that uses the
result. The host sets the narrow gains from the edge rate and the range as in the table below. LOOP_LOCK_COUNT
is 2^(kp_shift + 3), or 2^(kp_shift + 4) in the 1 kHz range. In that range LOOP_MIDDLE holds the narrow gains
of the 10 kHz range at the same edge rate and LOOP_MIDDLE_EDGES is 2^(kp_shift + 4) of LOOP_MIDDLE. The other
ranges have no middle gear.

=================== ====== ======== ======== ================ =================
Range and f_e       kp     ki       Register LOOP_LOCK_COUNT  LOOP_MIDDLE_EDGES
=================== ====== ======== ======== ================ =================
1 kHz, 20 MHz       16     34       0x2210   1048576          65536
1 kHz, 40 MHz       17     36       0x2411   2097152          131072
10 kHz, 20 MHz      12     26       0x1A0C   32768            0
10 kHz, 40 MHz      13     28       0x1C0D   65536            0
100 kHz, 20 MHz     9      20       0x1409   4096             0
100 kHz, 40 MHz     10     22       0x160A   8192             0
=================== ====== ======== ======== ================ =================

Out of range (bit 4) is set when the seed or the running period leaves the limits, and cleared when the loop
locks again. chan_ok (bit 3) is the level the records carry: locked, in the narrow gear and tone_ok high.
