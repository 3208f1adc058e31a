Host bridge
===========

The host reaches the image through a 32-bit synchronous FIFO bridge chip of the FT601 kind, run in its
245 mode at 100 MHz on usb_clk. Commands and responses are streams of 32-bit words. The bridge takes one
command at a time, so responses return in command order and at most one access is outstanding in any clock
domain. Registers of the global region live in clk_usb and answer even while clk_proc is stopped. Every
other register and the accumulator read ports live in clk_proc and are reached through a tagged crossing.

Pins
----

Every pin is registered in its I/O cell by the top level, in both directions. The bridge itself drives the
output-side flops and takes the input-side flops, so each pin adds one usb_clk cycle of latency each way and
the bridge accounts for both.

============== ===== ===========================================================================
Pin            Dir   Use
============== ===== ===========================================================================
usb_clk        in    100 MHz bridge clock, clk_usb
usb_data[31:0] inout words, little-endian bytes, driven by the image only in a write burst
usb_be[3:0]    inout byte enables, 1111 for every word in both directions
usb_rxf_n      in    low while the chip holds host data for the image
usb_txe_n      in    low while the chip can take a word from the image
usb_oe_n       out   low to let the chip drive usb_data and usb_be
usb_rd_n       out   low to take a word at each rising edge of usb_clk
usb_wr_n       out   low to give a word at each rising edge of usb_clk
usb_siwu_n     out   held high (no send-immediate)
usb_reset_n    out   held high (the image never resets the chip)
usb_wakeup_n   inout not used, left as an input
============== ===== ===========================================================================

Handshake
~~~~~~~~~

A word moves from the chip to the image at a rising edge at which usb_rxf_n and usb_rd_n are both low at
the pins, and the other way at a rising edge at which usb_txe_n and usb_wr_n are both low. usb_oe_n goes low
one cycle before usb_rd_n and rises with it. The image stops driving usb_data one cycle before usb_oe_n falls
and starts driving again no sooner than two cycles after it rises, so the bus never has two drivers.

With one I/O register each way, the bridge learns whether a word moved three cycles after it decided to move
it. It therefore keeps reading into a 16-word command buffer only while at least 5 words are free, and it keeps
the response words that it has put on the bus until they are known to have been taken. A read burst starts when
the bridge sees usb_rxf_n low and then holds usb_rd_n low whatever the flag does, until a response waits or the
buffer is that full, so words move however briefly the chip holds usb_rxf_n low. A word refused by a
high usb_txe_n is sent again, and so are the words that followed it. A word follows one whose outcome is still
open only when usb_txe_n was low three cycles before the word meets the chip. Any other word goes alone, in a
cycle picked by a 16-bit LFSR, so the lone words do not lock onto a periodic pattern of the flag.

We assume the chip timing below. The figures are not taken from its data sheet and must be checked against
the board part.

======================================================== ===========
Figure                                                   Assumed
======================================================== ===========
usb_clk to usb_data, usb_be, usb_rxf_n, usb_txe_n valid  7.0 ns max
setup of usb_data, usb_be, usb_wr_n, usb_rd_n, usb_oe_n  1.0 ns min
hold of the same                                         0.0 ns min
usb_oe_n low to usb_data driven by the chip              1 cycle
usb_txe_n high, once risen                               3 cycles min
======================================================== ===========

The last line keeps the words in order. Two more words can be on their way when a refused word is seen, and
each of them was sent only after usb_txe_n was seen low three cycles before its own edge. The flag therefore rose
at most two cycles before that edge and still refuses the word.

Commands
--------

A command is a header word followed by at most one argument word.

====== ================ ======================================== ====================
Opcode Command          Header bits [23:0]                       Argument word
====== ================ ======================================== ====================
0      sync             0x53594E (the whole word is 0x0053594E)  none
1      register write   [15:0] word address, [23:16] zero        data
2      register read    [15:0] word address, [23:16] zero        none
3      SDRAM read       [23:0] word count minus one              start word address
4      spectrum read    [23:20] source, [19:0] bin count         first bin
====== ================ ======================================== ====================

Header bits [31:28] hold the opcode and [27:24] the tag, which the host chooses and the bridge echoes. The
bridge does not interpret the tag, so a host can reuse it. A register command with header bits [23:16] not zero
is answered with status 2 and has no effect.

An SDRAM read returns count words from the start word address upward, wrapping from 0xFFFFFF to 0. Word k of
a capture record is at word address k (capture registers). A read has at most 32,768 words, because a larger
count could not be announced in the 16-bit length field of the response. A larger count, or a start address
above 0xFFFFFF, is refused with status 2.

A spectrum read returns bins first_bin to first_bin + count - 1 of the accumulator of channel source (0 to 3),
three words per bin in the order cross_re, cross_im and power. A source above 3, a count of 0, a first bin of
0, or a last bin above N/4 is refused with status 2. Each word is bits [35:4] of its signed 36-bit field,
that is the field divided by 16 and rounded toward minus infinity. We checked this choice against the scaling
of the accumulator. A field of an average of M frames with shift s stays within 2^35 - 2^(35-s) in magnitude,
so bits [35:4] keep its sign and all of its upper bits, and only the lowest four are lost. A word times
16 · 2^s (SCALING of the lane region) equals the sum of the unscaled products to within
M · 2^(s-1) + 15 · 2^s. The power word is never negative.

Responses
---------

Every command except sync gets exactly one response. Its header word holds the opcode and tag of the command
in [31:28] and [27:24], the status in [23:16] and the number of data words that follow in [15:0].

====== ====================================================================================================
Status Meaning
====== ====================================================================================================
0      ok
1      refused, because the domain was down or in reset when the access would have entered it
2      bad address, opcode, argument or count
3      resource busy: the SDRAM is held or requested by a capture, or the accumulator had no result to hold
4      aborted, because the domain stopped or was reset while the access was in it
5      timeout, because the domain stopped answering while it looked alive
6      bridge reset notice (opcode 0, tag 0, no data)
====== ====================================================================================================

========= ==================================== ================
Command   Status 0                             Any other status
========= ==================================== ================
write     no data, sent after the write        no data
read      one data word                        no data
SDRAM     count data words, then a trailer     no data
spectrum  3 x count data words, then a trailer no data
========= ==================================== ================

A register response is sent only when its access has finished, so its status is final. A write answered with
status 4 or 5 may or may not have taken effect.

A streamed read (SDRAM or spectrum) sends its header when its first data word has reached the bridge. Until
then the read can still be refused with status 3, or end with status 4 or 5, and such a response carries no
data. After the header only the end of the read is open, so the data are followed by a trailer word. The
trailer repeats the opcode and tag, carries the final status in [23:16] and the number of real data words in
[15:0]. When a read ends early, the bridge pads the data with zero words up to the announced length before
the trailer and goes on with the next command.

============== ==================================================================================
Trailer status Meaning
============== ==================================================================================
0              every announced word is real
3              an SDRAM read was ended by a capture armed during the read
4              the domain stopped or was reset during the read
5              no word of the read arrived for 4,096 clk_usb cycles while the domain looked up
============== ==================================================================================

Order and collisions
--------------------

Commands are executed and answered strictly in the order received. A write followed by a read of the same
address returns the written value. The global region is served in clk_usb, so its accesses never wait for
clk_proc. A command addressed to a domain that is down or in reset is refused with status 1 before anything
enters the crossing, and the next command is handled as usual. The bridge numbers its own accesses into each
domain and drops any answer or word whose number is not the outstanding one, so a late answer is never taken
for a later command.

The clk_proc domain counts as up when all of these hold, as seen in clk_usb:

- the PLL is locked,
- rst_proc is released,
- the clk_proc heartbeat has changed within the last 64 clk_usb cycles,
- the domain has been reset since it was last declared down.

After an abort or a timeout of a clk_proc access the bridge treats clk_proc as down until that domain has been
through a reset. If clk_proc went down without a reset (its heartbeat stopped while the PLL stayed locked),
the bridge asks for that reset itself through the proc bit of its soft-reset output.

The SDRAM counts as up while sdram_ready is high, that is from the end of its initialization until rst_sdram
is asserted. A lost sample clock asserts rst_sdram, so it also takes the SDRAM down. A read that sees
sdram_ready fall ends with status 4. A read is never repeated by the controller, and a word of an ended read
carries an old tag, so the bridge forces no SDRAM reset after a timeout.

SDRAM and capture
~~~~~~~~~~~~~~~~~

The SDRAM belongs to the capture from its arm until it has ended. An SDRAM read that finds a capture holding
or requesting the SDRAM is answered with status 3 and no data. A capture armed during a read takes the SDRAM
at once. The read then ends after the words already sent, with padding and a trailer of status 3. When an
arm and a read reach the SDRAM controller in the same cycle, the arm wins. An arm written by the host through
this bridge always lands between two reads, because the bridge takes one command at a time.

Spectrum reads and accumulator swaps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before it reads, the bridge raises spectrum_hold of the lane of the source and waits for spectrum_hold_ack of
the accumulator to be read. That accumulator does not swap its buffers until the hold falls, so every word of
one spectrum read belongs to one result. The hold falls once the last bin has left the accumulator, when the
read is cut short, and on rst_proc. Up to 16 words in the spectrum FIFO and 32 in the response buffer can still
wait for the chip then, so a swap can come before the trailer when the chip takes words slowly. While it is high, both accumulators of the lane drop any frame that would complete an average, so a
spectrum read delays the next result of that lane by one frame (counted in DROPPED_FRAMES).

The acknowledge comes once a result exists and any completing frame already on its way has been swapped in.
If it has not come after 16 · N clk_proc cycles (65,536 cycles, 0.82 ms at N = 4096), the accumulator has no
result and the read is answered with status 3 and no data. The clk_usb side allows 64 · N clk_usb cycles
(2.6 ms) for the first word before it answers status 5.

Bridge reset and sync
~~~~~~~~~~~~~~~~~~~~~

A reset of clk_usb clears the command buffer, the response buffer and any access in progress. When it ends,
the bridge sends the notice word 0x00060000 and then discards every received word until it has seen two sync
words in a row. Two sync words in a row cannot occur inside a command stream, because only an argument word
can hold the value of a sync word and it is always followed by a header. The host therefore starts a session
with two sync words. When it reads a notice, it counts every command without a complete response as lost
(a write among them may or may not have taken effect), sends two sync words and resends what it needs. A sync
word on its own in a synchronized stream is ignored. Any other word with opcode 0, and every opcode from 5 to
15, is answered with status 2 and no data.

A word received with a byte enable clear is dropped and counted in the global event register.

Ports of the host bridge
------------------------

host_bridge contains the clk_usb side, the clk_proc side and the register bus decoder. The clk_usb side also
drives the host read port of the SDRAM capture, and the clk_proc side the register ports of the units, the
sweep tables and one accumulator read port per channel.

================================== ====== ======== ============================================================
Port                               Dir    Clock    Use
================================== ====== ======== ============================================================
usb_data_in, usb_be_in             in     clk_usb  from the input I/O registers
usb_rxf_n, usb_txe_n               in     clk_usb  from the input I/O registers
usb_data_out, usb_be_out           out    clk_usb  to the output I/O registers
usb_data_oe                        out    clk_usb  1 = the image drives usb_data and usb_be
usb_oe_n, usb_rd_n, usb_wr_n       out    clk_usb  to the output I/O registers
usb_siwu_n, usb_reset_n            out    clk_usb  constant 1
soft_reset[4:0]                    out    clk_usb  levels: proc, adc0, adc1, dac, sdram
sdram_ready                        in     clk_usb  from sdram_capture
read_request                       out    clk_usb  held until the end entry of the read is taken
read_tag[3:0], read_address[23:0], out    clk_usb  stable while read_request is high, count is words minus 1
read_count[23:0]
read_word_valid, read_word_end,    in     clk_usb  head of the read FIFO of sdram_capture
read_word_tag[3:0],
read_word_data[31:0]
read_word_pop                      out    clk_usb  takes the head entry
pll_lock, dco_present[1:0]         in     async    synchronized in clk_usb
adc_up[1:0]                        in     clk_proc synchronized in clk_usb
rst_proc                           in     async    also seen in clk_usb through its own synchronizer
reg_sel[12:0]                      out    clk_proc one-cycle strobe per region (table below)
reg_we, reg_addr[5:0], reg_wdata   out    clk_proc shared by every region and both tables
reg_rdata[12:0][31:0]              in     clk_proc taken BUS_STAGES + 1 cycles after the strobe
offset_sel, mask_sel               out    clk_proc one-cycle strobe of the offset and the mask table
table_addr[9:0]                    out    clk_proc word offset in the table, valid with either strobe
table_rdata[31:0]                  in     clk_proc table read data, BUS_STAGES + 1 cycles after the strobe
bus_active                         out    clk_proc high in every cycle with any strobe of this bus
spectrum_rd_en[3:0], spectrum_bin  out    clk_proc one accumulator read port per channel
spectrum_valid[3:0]                in     clk_proc rd_valid of each accumulator read port
spectrum_cross_re[3:0][35:0]       in     clk_proc rd_cross_re of each read port
spectrum_cross_im[3:0][35:0]       in     clk_proc rd_cross_im of each read port
spectrum_power[3:0][35:0]          in     clk_proc rd_power of each read port
spectrum_hold[1:0]                 out    clk_proc hold of lane 0 and lane 1, registered
spectrum_hold_ack[3:0]             in     clk_proc acknowledge of the accumulator of channel c
================================== ====== ======== ============================================================

The bridge does not assume a fixed read latency. It issues one read at a time and waits for rd_valid, so an
accumulator can delay the host while its own transfer unit uses the port. spectrum_bin is FFT_LOG2N - 2 bits
wide, so bin N/4 appears on it as 0.

===== ========== ============== ====================================
Index Region     Word base      Unit
===== ========== ============== ====================================
0     ADC0       0x0040         ADC capture 0
1     ADC1       0x0080         ADC capture 1
2-5   channel c  0x0100 + 0x40c timestamper and loop of channel c
6-7   lane l     0x0200 + 0x40l framer, monitor and accumulators
8     stimulus   0x0300         both stimulus generators
9     transfer   0x0340         lane_transfer
10    sweep      0x0380         sweep_unit registers
11    capture    0x0400         sdram_capture
12    range      0x0440         decimator_regs
===== ========== ============== ====================================

The offset table (0x1000 to 0x13FF) is strobed with offset_sel and the mask table (0x2000 to 0x20FF) with
mask_sel, both with table_addr = address[9:0]. Any address outside the map answers status 2.

The parameter BUS_STAGES gives the number of registers that the top level puts on the bus outside the
bridge, counted out and back. jta_top sets it to 2, so the strobes, write fields and table address are
registered once on their way to the units and the read data once on the way back. A unit therefore sees its
strobe one cycle after the bridge drives it, and the bridge takes the answer BUS_STAGES cycles later than it
would without the registers. A register access of the host takes two clk_proc cycles longer than with
BUS_STAGES = 0. The order of commands and the status of every response do not change.

bus_active is the OR of all strobes of the bus (reg_sel, offset_sel and mask_sel), taken from one flop at the
bridge, ahead of the top-level registers. The sweep unit writes the stimulus, range and lane regions, and the
channel regions for the loop words of the 1 kHz range (not built), through its own port only in a cycle in which
bus_active is low. The top then ORs its selects into reg_sel and
replaces reg_we, reg_addr and reg_wdata for that cycle, in front of the outgoing register, so a sweep write
reaches its unit one cycle later, as a bus write does. A bus read is not disturbed by such a write, because
the unit has registered its read data in the cycle in which its strobe arrived, before any later write can
arrive.

While a sweep runs, the top drops host writes to the stimulus, range and lane regions (6, 7, 8 and 12) before
the merge, and the sweep unit records each one in its STATUS bit 4 (sweep registers, Writes during a sweep).
The bridge answers such a write with status 0, because the bus itself took it. Reads of those regions pass.
In a sweep with CONTROL bit 7 set, host writes to the loop words that the sequencer writes (LOOP_NARROW,
LOOP_MIDDLE_EDGES and LOOP_LOCK_COUNT of every channel) are dropped in the same way (1 kHz range, not built).
