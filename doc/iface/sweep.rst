Sweep and mask registers
========================

The sweep region starts at word address 0x0380. The offset table fills 0x1000 to 0x13FF and the mask table
0x2000 to 0x20FF. Unlisted words read 0 and ignore writes. rst_proc returns the registers to the values in
the table and leaves both tables and the result memory unchanged.

Control and status
------------------

====== ============ ====== =========== ====================================================================
Word   Name         Access Reset       Contents
====== ============ ====== =========== ====================================================================
0x0380 CONTROL      RW     0x00000003  [1:0] lanes enabled, [2] random mode, [3] random mode uses the
                                       decimated range, [5:4] TIE shift written with the range,
                                       [6] random mode uses the 1 kHz range (with or without [3]),
                                       [7] the sequencer writes the loop table
0x0381 COMMAND      W      -           [0] start, [1] stop. Reads 0.
0x0382 STATUS       R      0           [0] busy, [1] done, [2] stopped, [4] a write was refused,
                                       [5] a start was refused, [24:16] point or bin record in progress
0x0383 POINT_COUNT  RW     0           [8:0] points of a sweep, values above 256 act as 256
0x0384 MASK_COUNT   RW     0           [6:0] breakpoints, values above 64 act as 64, 0 checks nothing
0x0385 SETTLE       RW     0           [31:0] cycles from the stimulus writes to the lane restart
0x0386 TIMEOUT      RW     0x00100000  [31:0] cycles from the lane restart to the end of the lane wait
0x0387 AVERAGE      RW     0           [15:0] frames each result must hold, 0 accepts any count
0x0388 BIN_RANGE    RW     0x00010001  [10:0] first and [26:16] last bin of random mode
0x0389 POINTS_DONE  R      0           [8:0] points or random-mode bins finished since the last
                                       start
0x038A FAILS        R      0           [15:0] lane 0, [31:16] lane 1: valid records at a checked offset
                                       that failed
0x038B INVALIDS     R      0           [15:0] lane 0, [31:16] lane 1: records of an enabled lane that
                                       are not valid
0x038C LAST_BIN     R      0           [15:0] lane 0, [31:16] lane 1: bin k of the last record of
                                       an enabled lane
0x0390 RESULT_POINT RW     0           [7:0] point shown in the result window
0x0391 RESULT_0_H   R      -           word 0 of lane 0 at RESULT_POINT: [15:0] magnitude, [31:16] phase
0x0392 RESULT_0_S   R      -           word 1 of lane 0: [15:0] margin, [31:16] status
0x0393 RESULT_1_H   R      -           word 0 of lane 1
0x0394 RESULT_1_S   R      -           word 1 of lane 1
0x0398 LOOP_TABLE_0 RW     0x0F001A0C  loop words of the full range: [13:0] LOOP_NARROW, [20:16] m with
                                       LOOP_MIDDLE_EDGES = 2^m or 0 for m = 0, [28:24] c with
                                       LOOP_LOCK_COUNT = 2^c, values of m or c above 23 act as 23
0x0399 LOOP_TABLE_1 RW     0x0F001A0C  loop words of the 10 kHz range, as LOOP_TABLE_0
0x039A LOOP_TABLE_2 RW     0x0F001A0C  loop words of the 1 kHz range, as LOOP_TABLE_0
====== ============ ====== =========== ====================================================================

A start is taken only while STATUS bit 0 is 0. It clears the done, stopped and both refused bits and the
counters. CONTROL bit 2 selects random mode for the sweep. A stop ends the sweep at the next settling time,
lane wait, point or bin boundary, and sets the stopped bit. The window can be read while a sweep runs. A
record that has not been written in this sweep holds an older sweep's record, so the host reads records below
POINTS_DONE only. Magnitude, phase and margin are signed and use 1/256 dB and 2^-16 turn. STATUS bit 3 reads
0.

Writes during a sweep
~~~~~~~~~~~~~~~~~~~~~

From the cycle after a start command is written until STATUS bit 0 falls, these host writes are refused:

- CONTROL, POINT_COUNT, MASK_COUNT, SETTLE, TIMEOUT, AVERAGE, BIN_RANGE and LOOP_TABLE_0 to LOOP_TABLE_2
- every word of the offset table and the mask table
- every word of the stimulus region (0x0300), the range region (0x0440) and both lane regions (0x0200 and
  0x0240, framer, monitor and accumulator registers alike)
- with CONTROL bit 7 set, LOOP_NARROW, LOOP_MIDDLE_EDGES and LOOP_LOCK_COUNT (offsets 0x22, 0x2E and 0x25) of
  the four channel regions, which the sequencer then writes (`Loop words`_)

A refused write changes nothing and sets STATUS bit 4 until the next start. The bridge answers it with
status 0 as usual, so the host learns of it from STATUS. COMMAND and RESULT_POINT writes are always taken, and
reads of every region are taken as usual. Writes to other regions, and to the other words of the channel
regions, are not refused.

Every record of a sweep therefore follows the settings, the offsets and the mask as they were at its start,
and a table read during or after the sweep returns what the sweep used. The stimulus, range and lane
registers take only the sequencer's writes, so every record was measured with the stimulus and range that
its entry names and with the lane settings of the start. A register of these regions that the sweep does not
write keeps the value of the start and reads it back. A host that writes any of them while a sweep runs finds
bit 4 set and writes again once the sweep has ended.

Random mode
~~~~~~~~~~~

With CONTROL bit 2 set, a start runs one random-mode measurement. The host has programmed the stimulus (mode 2)
and the range, and CONTROL bits 3 and 6 tell the sequencer which range that is (bit 6 the 1 kHz range, else bit 3
the decimated range). The sequencer writes the loop words of that range when CONTROL bit 7 is set (`Loop words`_),
and then only LANE_CONTROL = 0x3 to each enabled lane, after SETTLE cycles, and waits for the results of the lanes
within TIMEOUT. It then holds both lanes' accumulators (spectrum_hold) until the sweep ends, so every bin of a
lane comes from one result.

Record j (RESULT_POINT = j) holds bin k = BIN_FIRST + j of both lanes, for j from 0 to the smaller of
BIN_LAST − BIN_FIRST and 255. With BIN_LAST below BIN_FIRST the start ends at once with done set and no
record. The record format is that of a sinusoidal point. Bin k of a lane is checked against the mask at the
offset word F_k = round(k · 2^56 / (5 · P · M)), with P the loop period of the lane's input channel (Q4.20
samples, sampled when the lane's result is held) and M = N, 16 N in the decimated range or 256 N in the 1 kHz
range. The status of a random-mode record never has the image bit, and carries the range of CONTROL bits 3 and
6 in bits [26:25]. A bin outside
1 to N/4 is recorded with the bin range bit, a lane without a held result by TIMEOUT with the timeout bit.

Record status
~~~~~~~~~~~~~

===== ============ ==============================================================================
Bit   Name         Set when
===== ============ ==============================================================================
16    valid        the lane had its result, the bin was in range and the transfer was valid
17    pass         valid, checked, and the magnitude lies within both limits
18    checked      valid and the offset lies inside the mask
19    image        an image at 50 or 100 MHz ± f folds within two bins of f
20    timeout      no result before TIMEOUT
21    frames       a result with a frame count other than AVERAGE
22    bin range    bin k outside 1 to N/4
23    transfer     lane_transfer reported an invalid magnitude or an unpaired or missing result
24    disabled     the lane is not enabled in CONTROL, and no other bit is set
25    decimated    the entry uses the decimated range (random mode: CONTROL bit 3 without bit 6)
26    1 kHz range  the entry uses the 1 kHz range (random mode: CONTROL bit 6)
===== ============ ==============================================================================

An invalid record never has the pass bit, and its margin is 0.

Offset table
------------

Entry e (0 to 255) takes words 0x1000 + 4e to 0x1000 + 4e + 3. Words 2 and 3 of an entry read 0.

======= ========= ==============================================================================
Word    Name      Contents
======= ========= ==============================================================================
+0      FREQUENCY [31:0] stimulus frequency word F, f = F · 50 MHz / 2^32
+1      SETTING   [15:0] stimulus amplitude A, [17:16] range: 0 full, 1 decimated, 2 the 1 kHz range,
                  3 acts as 2
======= ========= ==============================================================================

For each point the sequencer writes, in this order, stimulus FREQUENCY = F, AMPLITUDE = A, CONTROL = 1
(sinusoidal), range CONTROL = {TIE shift, range}, and after SETTLE cycles LANE_CONTROL = 0x3 to each enabled
lane. Other stimulus and range registers keep the values that the host wrote before the start.

With an idle bus, the FREQUENCY write of the first point is issued 6 cycles after STATUS bit 0 rises, and the
lane restart write 8 + SETTLE cycles after each FREQUENCY write. The lane wait ends at the latest in cycle
r + 1 + TIMEOUT, r being the cycle of the lane restart write. The steps from there to the next FREQUENCY write
are listed in the sweep specification (Timing of a point). The loop period that sets the bin and the
image flag of a point is the value of the lane's input channel in the last cycle of the lane wait.

Loop words
~~~~~~~~~~

Each range needs its own narrow gains, middle gear and lock count (loop registers). With CONTROL bit 7 set, the
sequencer writes LOOP_NARROW, LOOP_MIDDLE_EDGES and LOOP_LOCK_COUNT of channel 0, then of channels 1, 2 and 3,
from LOOP_TABLE_r of the point's range r (3 acts as 2). The 1 kHz range takes 0x14102210 at 20 MHz and
0x15112411 at 40 MHz. It writes them before the stimulus writes of
the first point and of every point whose range differs from that of the point before, and in random mode once
before the lane restart. It never restarts a loop, so a locked loop stays locked through the change. The host
writes LOOP_MIDDLE itself, once for the edge rate.

With CONTROL bit 7 clear the sequencer writes no loop register, and every point runs on the loop settings
that the host wrote. A sinusoidal start with bit 7 clear is refused when points 0 to POINT_COUNT − 1 hold both
range 2 or 3 and range 0 or 1, because one set of gains cannot serve both. The sequencer reads the ranges of
these points after the start, one entry a cycle with busy set, before it writes anything. A refused start
then ends with done and STATUS bit 5 set, no record and POINTS_DONE at 0.

The 1 kHz range values (CONTROL bits 6 and 7, STATUS bit 5, LOOP_TABLE_0 to LOOP_TABLE_2, SETTING values 2 and
3, status bit 26) are specified and not built. Until they are, CONTROL bits 6 and 7, STATUS bit 5 and status bit
26 read 0, words 0x0398 to 0x039A read 0 and ignore writes, and SETTING bit 17 is stored and read back but not
used, so bit 16 alone selects the range.

Mask table
----------

Breakpoint i (0 to 63) takes words 0x2000 + 4i to 0x2000 + 4i + 3. Word 3 reads 0.

======= ========= ==============================================================================
Word    Name      Contents
======= ========= ==============================================================================
+0      OFFSET    [31:0] offset as a frequency word, ascending with i
+1      UPPER     [15:0] upper limit, signed, 1/256 dB
+2      LOWER     [15:0] lower limit, signed, 1/256 dB
======= ========= ==============================================================================

Each word listed in the two tables stores and reads back all 32 bits, and the sequencer ignores the bits
outside its fields. Writes to the tables while a sweep runs are refused (STATUS bit 4).

Sweep write port
----------------

The sequencer writes the stimulus (0x0300), range (0x0440) and lane (0x0200, 0x0240) regions itself, and with
CONTROL bit 7 the channel regions (0x0100 + 0x40 · c). The top merges its port into the register bus in front
of the bus register that leads to the units:

- reg_sel of the stimulus, range, lane l and channel c regions is ORed with wr_stimulus, wr_range, wr_lane[l]
  and wr_channel[c]
- in a cycle with any of these selects, reg_we = 1, reg_addr = wr_addr and reg_wdata = wr_data
- bus_active is the OR of all reg_sel outputs of reg_bus, before that register, and the sequencer writes only
  when it is low
- the merged fields are registered once on their way to the units, so a sweep write lands one cycle later than
  the sequencer issues it, as a host write does

Both copies of the stimulus generator take the writes, as they take bus writes. While the sweep is busy,
the top drops host writes to the same regions:

- target_write is a host write strobe (reg_we with reg_sel of the stimulus, range or either lane region)
  ahead of the outgoing register
- the sweep unit returns target_refused = busy AND target_write in the same cycle, and sets STATUS bit 4
- the top removes that strobe from reg_sel before the merge, so the unit never sees the write
- with CONTROL bit 7 set, a host write strobe of a channel region at offset 0x22, 0x25 or 0x2E (loop_write) is
  refused in the same way through loop_refused (1 kHz range, not built)

In random mode the sequencer also holds the accumulators of each enabled lane once the lane has its fresh
result, until the sweep ends:

- spectrum_hold of lane l at the accumulators is the OR of the bridge's hold of lane l and hold[l]
- hold_ack[l] is spectrum_hold_ack of the two accumulators of lane l, index 0 the input channel
