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
                                       decimated range, [5:4] TIE shift written with the range
0x0381 COMMAND      W      -           [0] start, [1] stop. Reads 0.
0x0382 STATUS       R      0           [0] busy, [1] done, [2] stopped, [3] refused (random mode),
                                       [24:16] point in progress
0x0383 POINT_COUNT  RW     0           [8:0] points of a sweep, values above 256 act as 256
0x0384 MASK_COUNT   RW     0           [6:0] breakpoints, values above 64 act as 64, 0 checks nothing
0x0385 SETTLE       RW     0           [31:0] cycles from the stimulus writes to the lane restart
0x0386 TIMEOUT      RW     0x00100000  [31:0] cycles from the lane restart to the end of the lane wait
0x0387 AVERAGE      RW     0           [15:0] frames each result must hold, 0 accepts any count
0x0388 BIN_RANGE    RW     0x00010001  [10:0] first and [26:16] last bin of random mode
0x0389 POINTS_DONE  R      0           [8:0] points finished since the last start
0x038A FAILS        R      0           [15:0] lane 0, [31:16] lane 1: valid records at a checked offset
                                       that failed
0x038B INVALIDS     R      0           [15:0] lane 0, [31:16] lane 1: records of an enabled lane that
                                       are not valid
0x038C LAST_BIN     R      0           [15:0] lane 0, [31:16] lane 1: bin k of the last record
0x0390 RESULT_POINT RW     0           [7:0] point shown in the result window
0x0391 RESULT_0_H   R      -           word 0 of lane 0 at RESULT_POINT: [15:0] magnitude, [31:16] phase
0x0392 RESULT_0_S   R      -           word 1 of lane 0: [15:0] margin, [31:16] status
0x0393 RESULT_1_H   R      -           word 0 of lane 1
0x0394 RESULT_1_S   R      -           word 1 of lane 1
====== ============ ====== =========== ====================================================================

A start is taken only while STATUS bit 0 is 0. It clears the done, stopped and refused bits and the
counters. A start with CONTROL bit 2 set only sets the refused bit, because this image does not build random
mode. A stop ends the sweep at the next settling time, lane wait or point boundary, and sets the stopped bit.
The window can be read while a sweep runs. A record that has not been written in this sweep holds an older
sweep's record, so the host reads records below POINTS_DONE only. Magnitude, phase and margin are signed and
use 1/256 dB and 2^-16 turn.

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
25    decimated    the entry uses the decimated range
===== ============ ==============================================================================

An invalid record never has the pass bit, and its margin is 0.

Offset table
------------

Entry e (0 to 255) takes words 0x1000 + 4e to 0x1000 + 4e + 3. Words 2 and 3 of an entry read 0.

======= ========= ==============================================================================
Word    Name      Contents
======= ========= ==============================================================================
+0      FREQUENCY [31:0] stimulus frequency word F, f = F · 50 MHz / 2^32
+1      SETTING   [15:0] stimulus amplitude A, [16] range: 0 full, 1 decimated
======= ========= ==============================================================================

For each point the sequencer writes, in this order, stimulus FREQUENCY = F, AMPLITUDE = A, CONTROL = 1
(sinusoidal), range CONTROL = {TIE shift, range}, and after SETTLE cycles LANE_CONTROL = 0x3 to each enabled
lane. Other stimulus and range registers keep the values that the host wrote.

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

Writes to the tables while a sweep runs are allowed but change the points that follow.

Sweep write port
----------------

The sequencer writes the stimulus (0x0300), range (0x0440) and lane (0x0200, 0x0240) regions itself. The top
merges its port into those units' register ports:

- reg_sel of the stimulus, range and lane l regions is ORed with wr_stimulus, wr_range and wr_lane[l]
- in a cycle with any of these selects, reg_we = 1, reg_addr = wr_addr and reg_wdata = wr_data
- bus_active is the OR of all reg_sel outputs of reg_bus, and the sequencer writes only when it is low

Both copies of the stimulus generator take the writes, as they take bus writes. A host write to the same
registers during a sweep is not refused, and the later write wins.
