Capture registers
=================

The capture region starts at word address 0x0400. Words 0x07 to 0x3F read 0 and ignore writes. CONTROL and
LENGTH return to the values in the table on rst_proc. The other registers are status and keep their values
through rst_proc, so that a capture cut by a reset or by a lost sample clock can still be read back.

====== ======= ====== ======== ======================================================================
Word   Name    Access Reset    Contents
====== ======= ====== ======== ======================================================================
0x0400 CONTROL RW     0        [0] lane to capture. Write only: [4] arm, [5] disarm (both read 0)
0x0401 LENGTH  RW     0xFFFFFF [23:0] pairs to capture minus 1
0x0402 STATUS  R      0        [2:0] state, [7:4] cause, [8] record valid, [9] SDRAM ready,
                               [10] an input word at full scale, [11] an output word at full scale,
                               [12] lane of the capture, [13] first input edge taken,
                               [14] first output edge taken
0x0403 PAIRS   R      0        [24:0] pairs written
0x0404 START   R      0        [15:0] start index S of the capture
0x0405 OFFSET  R      0        [31:0] signed, LSB 2^-24 sample: ideal time of output edge 0 minus
                               that of input edge 0, 0 until both are taken
0x0406 FIRST   R      0        [31:0] ideal time of input edge 0, bits [39:8] (Q16.16 samples)
====== ======= ====== ======== ======================================================================

===== ======= ==================================================================
State Name    Meaning
===== ======= ==================================================================
0     IDLE    never armed since power-up
1     ARMING  waiting for the SDRAM, which may still be initializing
2     WAITING granted, waiting for the lane's next start index
3     RUNNING pairing and writing
4     ENDING  writing the last pairs and handing the SDRAM back
5     DONE    LENGTH + 1 pairs written
6     ABORTED ended early, see the cause
===== ======= ==================================================================

===== ============================================================================
Cause Meaning
===== ============================================================================
0     none (DONE)
1     disarmed by the host
2     input channel invalid: chan_ok low, or a record with z_ok low
3     output channel invalid, the same for the output channel
4     a pairing queue overflowed (one channel ran 16 edges ahead of the other)
5     rst_sdram, so the record is lost
6     rst_proc, which a loss of the sample clock also asserts
7     the capture FIFO was full when a pair had to enter it
===== ============================================================================

An arm is taken in states IDLE, DONE and ABORTED, and ignored in the others. It clears the status registers,
takes the lane and length settings, and starts a new capture, which overwrites the SDRAM from word 0. A disarm
in states 1 to 4 ends the capture with cause 1 and is ignored otherwise. When arm and disarm are written
together, the arm wins in an ended state and the disarm in an active one. A write to CONTROL or LENGTH changes
nothing in a capture already armed.

PAIRS counts the words written to the SDRAM, from word address 0. With record valid set, word k for k below
PAIRS holds pair k: output TIE word in [31:16], input TIE word in [15:0]. Record valid is set when the state
becomes DONE, or ABORTED with cause 1, 2, 3, 4 or 7. It is cleared by the next arm and by any rst_sdram.

Ports of sdram_capture
----------------------

================================== ====== =========== ===========================================================
Port                               Dir    Clock       Use
================================== ====== =========== ===========================================================
clk_proc, rst_proc                 in                 processing clock and its reset
reg_sel, reg_we, reg_addr,         in     clk_proc    register port of region 0x0400
reg_wdata
reg_rdata                          out    clk_proc    read data, one cycle after the strobe
lane_valid[1:0][1:0]               in     clk_proc    z_valid of [lane][channel], channel 0 = input (A)
lane_tie[1:0][1:0][15:0]           in     clk_proc    z_tie, the raw TIE word
lane_ideal[1:0][1:0][39:0]         in     clk_proc    ideal_time of the same edge, Q16.24, so [39:24] = z_time
lane_ok[1:0][1:0]                  in     clk_proc    z_ok of the same record
chan_ok[1:0][1:0]                  in     clk_proc    chan_ok level of the channel's loop
frame_arm[1:0], frame_start[1:0]   in     clk_proc    arm pulse and start index S of each lane framer
clk_usb, rst_usb                   in                 bridge clock and its reset
sdram_ready                        out    clk_usb     SDRAM initialized and out of reset
read_request                       in     clk_usb     level, held until the end entry of the read is taken
read_tag[3:0], read_address[23:0], in     clk_usb     stable while read_request is high. The count is the
read_count[23:0]                                      number of words minus 1.
read_word_valid, read_word_end,    out    clk_usb     head of the read FIFO
read_word_tag[3:0],
read_word_data[31:0]
read_word_pop                      in     clk_usb     takes the head entry, only while read_word_valid is high
clk_sdram, rst_sdram               in                 SDRAM clock (100 MHz) and its reset
clk_sdram_rd                       in                 read capture clock, clk_sdram delayed by 270 degrees
sdram_clk, sdram_cke, sdram_csn,   out    clk_sdram   device pins, registered in the I/O cells
sdram_rasn, sdram_casn, sdram_wen,
sdram_ba[1:0], sdram_a[12:0],
sdram_dqm[3:0]
sdram_dq[31:0]                     inout  clk_sdram   data pins, write data and enable registered in the I/O
                                                      cells, read data in fabric flip-flops on clk_sdram_rd
                                                      beside the pads
================================== ====== =========== ===========================================================

The lane inputs take the records of both lanes, and the capture selects one by CONTROL bit 0. jta_lane brings
out z_ok, chan_ok and ideal_time of each channel beside z_valid, z_tie, frame_arm and frame_start, and jta_top
connects them (commit 587c05b). z_time is not needed, because it equals ideal_time[39:24].

Host read port
--------------

The port serves opcode 3 of the host protocol. The bridge checks the count limit of 32,768 words and then
works as follows:

#. While sdram_ready is low it answers status 1 and raises no request.
#. Otherwise it raises read_request with a new tag, the start address and the count minus 1, and holds them.
#. It takes entries while read_word_valid is high. An entry with another tag is dropped. A data entry
   (read_word_end low) carries one word.
#. The end entry (read_word_end high) carries the status in read_word_data[7:0]: 0 after the whole count, 3
   when the capture took the SDRAM. An end entry that comes before any word means the read was refused
   (status 3, no data). An end entry after some words ends a shortened read, which the bridge pads and closes
   with a trailer of status 3.
#. The bridge drops read_request after it has taken the end entry. The controller takes no new read until it
   has seen the request low.
#. If sdram_ready falls before the end entry, the read is aborted. The bridge drops read_request, pads the
   response and sends a trailer of status 4. Entries of that tag that still arrive are dropped.

The words of a read come in address order, from the start address upward, wrapping from 0xFFFFFF to 0. A read
issued while a capture holds or requests the SDRAM gets only an end entry of status 3, and when an arm and a
read reach the controller in the same cycle the arm wins. The controller issues a read word only when the FIFO
has room for it, so the bridge may pause taking entries for any time without a word being lost.
