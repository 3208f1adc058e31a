Range and decimator registers
=============================

The range region starts at word address 0x0440 and serves both lanes. Words 0x06 to 0x3F read 0 and ignore
writes. A reset of clk_proc returns every register to the value in the table.

====== ========= ====== ===== ===================================================================
Word   Name      Access Reset Contents
====== ========= ====== ===== ===================================================================
0x0440 CONTROL   RW     0     [1:0] range: 0 full, 1 the 10 kHz range (D = 16), 2 the 1 kHz range
                              (D = 256), 3 acts as 2; [5:4] TIE shift s (0 to 3)
0x0441 ALIGN_GAP RW     64    [15:0] samples from the seek to the group start
0x0442 STATUS    R      0     [1:0] lane 0 state, [3:2] lane 1 state, [7:4] channels 0 to 3 running
0x0443 OVERFLOW  R, W1C 0     [3:0] channels 0 to 3: a decimated TIE word saturated
0x0444 SEEKS     R      0     [15:0] lane 0, [31:16] lane 1: seeks since reset, wrapping
0x0445 FORM      R      -     0x02400410: [7:0] decimation 16, [11:8] order 4, [23:16] 64 records
                              discarded after the start, [27:24] 2 stages. Each field but the last
                              describes one stage.
====== ========= ====== ===== ===================================================================

The state is 0 while a lane seeks, 1 while it is armed and 2 when both channels have started their groups. A
channel is running when it has started and its first four groups are done, so that it sends records.

A write to CONTROL with a new value takes effect in the next cycle for both lanes. Every channel then sends one
record with z_ok low, groups in flight are dropped, and each lane seeks again and restarts its accumulation. A
write of the value already held changes nothing. ALIGN_GAP is used at the next seek. A 1 written to a bit of
OVERFLOW clears it, and a saturation in the same cycle as its clear wins.

In the decimated range the TIE word has an LSB of 2^-(12+s) sample. The host sets s = 2 for noise
measurements and for any applied jitter up to full scale, which keeps the word at plus or minus 2 samples and
the range of the FFT engine at plus or minus 391 ps. At s = 3 that range is plus or minus 195 ps, below the
205 ps of full-scale jitter, and the lane framer drops every pair with a word beyond it (LANE_STATUS bit 7). The decimated records of a lane are available
after the seek, the gap, and 64 records of each channel, which is about 100 edges or 2.5 to 5 us.

The 1 kHz range applies the shift in its first stage, so the LSB, the FFT range and the choice of s = 2 are
the same there. Its records are available after the seek, the gap and 1,280 records of each channel, about
33 to 65 us. A channel counts as running in STATUS after its first four groups of 256 records, and OVERFLOW is
set by a first-stage TIE word that saturates in first-stage group 19 or later after the start, the first group
that enters an output.

CONTROL reads back the range field as written, 3 included. A field of 3 selects the 1 kHz range. A write that
only changes the field between 2 and 3 marks no record and starts no seek, because the range in force stays
the same.
