Host bridge and register bus
============================

The host bridge connects the FT601-style FIFO chip in clk_usb to the register bus and the accumulator read ports
in clk_proc and to the host read port of the SDRAM capture. It handles one command at a time. The clk_usb side
parses commands, serves the global registers, runs SDRAM reads and formats responses. The clk_proc side
executes register accesses through reg_bus and reads spectra from the accumulators under a hold of the lane.
The two sides meet in a tagged request and answer handshake and in an async FIFO that carries spectrum words
back. The protocol seen by the host is given in the interface section of the host bridge.

Structure
---------

=============== ======== ===================================================================================
Module          Clock    Contents
=============== ======== ===================================================================================
host_port       clk_usb  pin sequencing, 16-word command buffer, 32-word response buffer with resend
host_engine     clk_usb  command parser, response formatter, clk_proc watch, usb half of the handshake,
                         SDRAM reads
global_regs     clk_usb  ID, version, status, control, scratch and event counters
host_usb        clk_usb  host_port and host_engine
host_proc       clk_proc proc half of the handshake, spectrum reader with the lane hold, heartbeat, reg_bus
reg_bus         clk_proc decoder of the 13 regions and the two sweep tables, bus_active, read data gather
host_bridge     both     host_usb, host_proc and the spectrum FIFO (async_fifo, 16 words of 36 bits)
=============== ======== ===================================================================================

Register bus
~~~~~~~~~~~~

reg_bus decodes a clk_proc access into a one-cycle strobe of its region and gathers the answer. The bus spans
the device, because the units sit beside their ADCs on both sides and the bridge sits by its pins, so jta_top
registers it once on the way out and once on the way back (BUS_STAGES = 2, "REGISTER BUS STAGES" in jta_top).
The strobes, reg_we, reg_addr, reg_wdata and the table strobes and address take one register, and each lane
has its own copy of the write fields, loaded only when one of its regions is addressed. The read data of every
region and of the tables take one register on the way back. The first routed design missed clk_proc mainly on
these writes (14.85 ns from the sweep to a clock enable of lane 1's timestamper, 0.90 ns of it logic,
``runs/integrated-routed``), which is why the stages were added.

reg_bus takes the answer UNIT_STAGES = BUS_STAGES cycles later than a unit gives it. An access that reg_bus
starts in cycle c strobes the unit in cycle c + 2, and the answer is done in cycle c + 5 instead of c + 3, so
every register access takes two clk_proc cycles (25 ns) longer. The host sees no difference except that
latency, because the bridge takes one command at a time and waits for each answer. The units keep their own
port timing (read data one cycle after their strobe), and a write still lands in the cycle after the strobe
reaches the unit.

The sweep's writes take the same path. The top merges them into the bus fields in front of the outgoing
register, in a cycle in which bus_active is low, so they reach the units one cycle after the sweep issues them,
as a host write does. bus_active comes from reg_bus itself, ahead of the register, and marks the cycle in
which the bridge's own strobe enters the merge. Both writers therefore pass the same register in the order in
which they were merged, and a unit registers the data of a host read before any later sweep write reaches
it. The sweep's own registers and tables sit behind the same stages, so the sweep unit sees
the bus as every other unit does.

The host unit testbench builds the bridge with BUS_STAGES = 0. The stages are exercised only by the top-level
testbench, where every register and table access of the cases goes through them.

Handshake
~~~~~~~~~

The usb side numbers its accesses with a 4-bit tag. It raises a request level and holds the request fields
(tag, kind, address, write data, source, first bin and bin count) stable until it withdraws the request. The
proc side synchronizes the level and executes a request when the level is high and its own answer level is
low. It raises the answer level with stable fields (tag, error flag and read data) and holds it until it sees
the request fall. The usb side takes an answer only when its tag is the outstanding one, and it withdraws the
request when it does. It raises the next request only after it has seen the answer level fall, so the proc
side always sees a rising request for a new access.

Spectrum words travel through the async FIFO with the tag in their top 4 bits, and the usb side drops words
whose tag is not the outstanding one. The proc side reads the bins of one accumulator in order. It issues one
rd_en, waits for rd_valid, writes the three fields to the FIFO, and starts the next bin only when the FIFO has
room for three words. The usb side copies the words into the response as they come, so a spectrum read needs
no buffer of its own. The proc side stops as soon as it sees the request withdrawn.

A streamed read sends its header only when its first data word is at the usb side. Until then the read may
still be refused, and a refusal must not be announced as data. The words of the access that arrive while the
header waits for room in the response buffer stay in their FIFO.

Spectrum hold
~~~~~~~~~~~~~

Before the first rd_en of a spectrum read, the proc side raises spectrum_hold of the lane of its source and
waits for spectrum_hold_ack of that accumulator. It lowers the hold when it answers, when it sees the request
withdrawn, and on rst_proc. The hold is a flop per lane, low in the cycle before it rises, so an acknowledge left
over from an earlier read cannot be taken for the new one.

The acknowledge waits for a completing frame already in flight. Its keep decision precedes the first bin, so
the wait is at most the FFT latency plus N/4 bins and the accumulator pipeline, 9,275 + 1,024 + 6 = 10,305
cycles at N = 4096 (FFT latency from the FFT section). The proc side gives up after HOLD_LIMIT = 16 · N
clk_proc cycles (65,536, 6.4 times that), which can only mean that the accumulator has no result yet, and
answers with the error flag. The usb side turns that answer into status 3 with no data. Its own limit for the first word is
FIRST_LIMIT = 64 · N clk_usb cycles, which is 3.2 times HOLD_LIMIT in time at 100 and 80 MHz, so a live proc
side always answers first. At the testbench size (N = 256) the limits are 4,096 and 16,384 cycles.

SDRAM reads
~~~~~~~~~~~

An SDRAM read uses the host read port of sdram_capture directly, without the clk_proc crossing. The engine
refuses the read with status 1 while sdram_ready is low. Otherwise it raises read_request with a tag of its
own (a 4-bit count separate from the clk_proc tag), the start address and the count minus 1, and waits in
FIRST for the first entry of that tag:

- a data entry: the header goes out with status 0 and the announced count, and the engine copies each data
  entry into the response as it is popped,
- an end entry before any data: the read was refused because a capture holds or requests the SDRAM, and the
  response is status 3 with no data,
- an end entry after data: the engine drops read_request, pads up to the count and sends the trailer with the
  status of the entry (0, or 3 when an arm cut the read) and the number of real words.

Entries with another tag, and any entry while no read is outstanding, are popped and dropped. sdram_ready
falling during the read (rst_sdram, which a lost sample clock also asserts) ends it with status 4, and 4,096
cycles without an entry while sdram_ready stays high end it with status 5. In both cases the engine drops
read_request at once, and the controller abandons the read when it sees the request low.

The controller takes a new read only after it has seen read_request low. Between the end of one read and the
next request the engine passes through at least the trailer, IDLE, ARGUMENT, CHECK and DECIDE, five clk_usb
cycles, which the two-flop synchronizer in clk_sdram sees.

clk_proc watch
~~~~~~~~~~~~~~

The usb side sees rst_proc through a reset synchronizer of its own, which is set at once on assertion and
cleared two clk_usb cycles after the release. The proc side toggles a heartbeat every 4 clk_proc cycles, and
the usb side counts clk_proc as stopped after 64 clk_usb cycles without a change. PLL lock is synchronized
with two flops. clk_proc is usable when the PLL is locked, the reset is released, the heartbeat runs and the
domain has been through a reset since it last fell.

When the domain falls while an access is outstanding, the engine withdraws the request at once. A register
access is answered with status 4. A spectrum read pads its data with zero words up to the announced length and
ends with a trailer of status 4. If the domain fell without a reset, the engine holds the proc bit of
soft_reset for 16 clk_usb cycles, so the domain goes through a reset before it is used again. An access that
makes no progress for 4,096 clk_usb cycles while the domain looks alive ends in the same way with status 5,
except the wait for the first spectrum word, which has its own limit (see the spectrum hold).

Timing of the clk_usb side
~~~~~~~~~~~~~~~~~~~~~~~~~~

The range checks and word counts of spectrum and SDRAM reads are registered in a CHECK state between the
parser and the decision, to keep the adders and comparators out of the decision path. The two timeout compares
are registered as well, so a timeout is declared one cycle after the limit. host_port registers
response_ready from the fill of the response buffer and keeps one word of margin for the word written in the
cycle it is computed. The response data are selected by state alone, and only the write enable depends on the
stream conditions. With the SDRAM read added and none of these changes, host_usb reached 120.3 MHz against
its target of 133 MHz, and 119.6 MHz with only response_ready registered (flow/ooc.sh, seed 1).

Resets
------

================= ========================================================================================
Reset alone       Effect
================= ========================================================================================
rst_usb           The command and response buffers, the engine and the global registers are cleared. The
                  request and read_request are withdrawn, and the spectrum FIFO and the SDRAM read FIFO are
                  cleared on both sides. After the release the bridge sends the notice word and discards
                  words until two sync words. A clk_proc access in progress still runs to its end in
                  clk_proc, and its late answer is dropped. The SDRAM controller abandons its read.
rst_proc          The outstanding access ends with status 4, padded if it is a spectrum read, and the lane
                  hold falls. Accesses that arrive during the reset and until the heartbeat is seen again
                  are refused with status 1. No register strobe is issued while rst_proc is asserted.
rst_sdram         An SDRAM read in progress ends with status 4, padded if its header has gone out. SDRAM
                  reads are refused with status 1 until the SDRAM has been initialized again. Register
                  accesses and spectrum reads are not affected.
================= ========================================================================================

An access that arrives in the first cycle after the reset of clk_proc ends is refused with status 1 while the
bridge still sees the domain in reset or without a heartbeat, and it executes normally after that. It is never
executed and refused as well. The same holds for an SDRAM read after rst_sdram ends, which is refused until
sdram_ready rises at the end of the initialization. Words that the chip holds when rst_usb ends are read at
once and discarded until the sync words, and the commands after the sync words are served at once.

Protocol models
---------------

We model-checked the command protocol and the SDRAM ownership rule with Rumur before writing the RTL. The
models are in murphi/. ``make -C murphi`` runs every model there (the tool is compiled with cc -O2 -mcx16 and
two threads), and ``make -C murphi faults`` switches off one rule at a time and requires each such variant to
fail. The figures below come from those two commands.

=============== ========= =========== ====== ===========================================================
Model           States    Rules fired Time   Checks
=============== ========= =========== ====== ===========================================================
host_protocol   1,246,528 5,622,656   13 s   order, lengths, data, padding, no late execution, liveness
sdram_ownership 10,592    42,706      0 s    one owner, record intact, no torn read, liveness
=============== ========= =========== ====== ===========================================================

Host protocol model
~~~~~~~~~~~~~~~~~~~

The host keeps two commands in flight and chooses among a global register read, a register write, a register
read and a streamed read of two words. The command and response channels hold two messages each, the spectrum
FIFO holds two words and the tag has two values. This is the smallest size at which a late answer can meet the
next access and a host command can wait behind an unfinished response. The clk_proc clock can stop and restart
and its reset can be asserted and released at any step. The bridge sees a reset at once and a stopped clock
after any delay. A message that a state does not expect is an error, and a ghost field names the access that
produced each word so that the host can tell a word of an earlier access. The model checks that responses
arrive in command order with the right lengths, that real words precede the padding, that a read returns the
last value written unless a write was aborted, that no access executes after it was retired, and that from
every state the host can get all its answers.

The model leaves out the global registers beyond one constant word, the pins, and the bridge reset and sync.
It has one remote domain. The SDRAM read differs from a spectrum read only in how its end arrives (an end
entry in the word FIFO instead of the answer level) and in its refusal before any data, and its ownership and
reset rules are checked by the SDRAM ownership model below. It assumes that a clk_proc reset does not change
the modelled register, so that a read after a reset can still be checked. The lane hold of a spectrum read was
checked with the accumulator swap (spectral section), and the deferred header changes no order rule, because
the header still precedes the data of its own command and follows the previous response.

What the model found, in the order found:

- A request still raised when clk_proc leaves its reset runs a second time, because the reset clears the
  proc side's record of the access. We rely on timing here. The usb side sees the reset at once and withdraws
  the request within a clk_usb cycle, while the release takes two clk_proc cycles and the request synchronizer
  two more. The model encodes this as a guard on the release.
- A one-bit tag wraps while a stale answer waits in a synchronizer that no reset clears. The answer level is
  cleared by rst_proc, so no answer outlives a reset, and the RTL tag has four bits.
- With the abort rule switched off (``ABORT_ON_STOP``), a streamed read has delivered its words when clk_proc
  stops and is reset, the end of the stream is lost, and the global read queued behind it is never answered.
  A 4,096-word SDRAM read cut after 1,000 words by a lost PLL fails in the same way. The liveness check fails
  on it. With the rule, the access ends with status 4 and its padding.
- A clock that stops without a reset and then restarts runs the request held in its synchronizer after the
  bridge has answered status 4 or 5 (``RESET_BEFORE_UP``). The host would be told that a write was aborted and
  then see it land. We therefore reset clk_proc before it is used again.
- With the abort and reset rules in place, the refusal before the crossing and the tag check are not needed
  for correctness, and each variant without one of them passes. We keep both. A refusal tells the host that
  the access never ran, which status 4 cannot, and the tag guards against a synchronizer that shows an old
  answer. The variant of the original plan (refusal and tags off, no reset before use) fails by running an
  access after it was retired, and with that check removed it answers a read with the data of an earlier write,
  which is the failing case of the review.

SDRAM ownership model
~~~~~~~~~~~~~~~~~~~~~

The capture is armed, is granted the SDRAM by the arbiter in clk_sdram, waits for its start index, writes a
record of two words and releases the SDRAM. The host reads two words at any time. The SDRAM domain can stop and
reset at any step, which loses the memory contents. The model checks that only one side owns the SDRAM, that a
finished capture holds its whole record (or that the record is marked lost), that a host read sees no word
change while it runs, and that every read and every armed capture can end.

It fixed these rules, which the capture RTL and the bridge follow:

- The capture writes only after it has seen its grant in clk_proc (``GRANT_BEFORE_START``). Without the rule a
  capture word reaches the controller without ownership.
- An SDRAM reset also resets the capture side of the handshake in clk_proc (``RESET_CAPTURE``). Without it, a
  capture that has not yet seen its grant fall sends a word after the reset, or its old arm request is
  granted a second time.
- A host read cut by an SDRAM reset ends with status 4 and its padding (``ABORT_ON_RESET``). Without the rule
  the reader serves the still-raised request again after the reset and the host gets words out of order.
- A host read that meets an arm request is answered with status 3. A capture armed during a host read takes the
  SDRAM at once, and the read is padded and ends with a trailer of status 3. The model also passes without this
  preemption, because the read does end. We preempt because a host that stops reading (USB suspend) would
  otherwise hold off the capture without bound.

Unit testbench
--------------

tests/unit/host/test_host.py builds tb_host_bridge.sv with Icarus and drives the bridge pins through a model
of the FIFO chip and of the I/O registers of the top. The chip inserts random gaps on usb_rxf_n and holds
usb_txe_n high for 3 to 10 cycles at random, so words are refused and sent again. The register regions and
both sweep tables are memories without reset, so a late or repeated write stays visible, and one word counts
the writes that ran. The capture region and the SDRAM read port are the real sdram_capture, with the
behavioral SDRAM model of the SDRAM harness behind 3 ns of pin delay and the read clock 270 degrees late. The
testbench stores a known word at every address that the host reads each time the SDRAM has been initialized,
because an initialization loses the contents. It leaves the refresh interval unchecked, because it stops
clk_sdram on purpose. The accumulator ports return fields computed from the channel and bin, and each
accumulator acknowledges a hold 1 to 40 cycles after it rises unless the script has taken its result away.

Python builds the script, predicts every response with model/jta/host.py and checks the decoded stream. The
testbench also fails on two drivers on usb_data or sdram_dq, on a word moved without the matching enable, on
a register or table strobe during rst_proc, on two strobes at once, on bus_active differing from the OR of
the strobes, on an accumulator read without an acknowledged hold, on a lane hold outside a spectrum read, on
read request fields that change while the request is high, and on any error of the SDRAM model. Disturbances
are placed by triggers on the engine (the rise of a request, the rise of an answer, or a given number of words
of the next stream), so they land at the same point of an access in every run, and each section starts when
the bridge has answered every earlier command.

=========================================== =================================================================
Case                                        Expected
=========================================== =================================================================
ordinary traffic                            every response equal to the model, including status 2, all 13
                                            regions, both tables and their limits, SDRAM reads with a wrap
SDRAM read of 32,768 words (first seed)     every word, trailer 0
SDRAM held by an armed capture              status 3 without data, capture state read back, then a read after
                                            the disarm
capture armed inside an SDRAM read          the words sent so far, padding, trailer 3
rst_sdram inside an SDRAM read              padding, trailer 4, then status 1 and STATUS bit 8 low during the
                                            initialization, then a good read
clk_sdram stopped inside an SDRAM read      padding and trailer 5, global read behind it answered, a good read
                                            after the restart
accumulator without a result                status 3 without data after the hold limit, the other channel of
                                            the lane read meanwhile
spectrum read behind a full response buffer every word delivered although the header waits
read while the PLL is lost (R6)             status 1 for registers and the SDRAM, then the right values
clock stopped without a reset               status 1, a forced reset, the right values after restart, an SDRAM
                                            read served meanwhile
clock stops with a request in flight        status 4, and the write never lands (``RESET_BEFORE_UP``)
rst_proc when the answer rises              the write runs at most once
spectrum and SDRAM reads cut by a lost PLL  padding, trailer 4, global reads behind them answered
                                            (``ABORT_ON_STOP``, ``ABORT_ON_RESET``)
spectrum read cut by rst_proc               padding and trailer 4
rst_proc in mid-traffic                     statuses 0, 1 or 4 in order, every read consistent, tables included
access after the release of rst_proc        status 1 or the right value
rst_usb in mid-traffic                      a notice, queued words discarded, sync, then register reads and an
                                            SDRAM read served at once
rst_usb inside an SDRAM read                a notice, then an SDRAM read in the first cycles after the release
write count                                 between the acknowledged writes and those plus the aborted ones
=========================================== =================================================================

Results
-------

``python3 -m pytest tests/unit/host`` passes its three tests in 66 s on two cores. The bridge case runs two
seeds side by side. Seed 1 runs the whole script and seed 2 leaves out the 32,768-word SDRAM read, which takes
about a third of the simulated time. The chip refused 4,540 and 4,181 words and every one was sent again in
order. With iverilog removed from PATH the bridge case fails with ``iverilog not found``.

The full-buffer case found a fault in the first RTL. The engine dropped every spectrum word that arrived
outside the STREAM state, including words of the new access that came while its header waited for room, so
the read stalled and ended with padding. The engine now drops only words of accesses that have ended.

We also ran the bridge case on copies of the RTL with one rule removed. The first six rows are from the first
version of the bridge. The last six were run with seed 2 on copies under build/ after the SDRAM port, the
tables and the hold were added.

====================================== ================================================================
RTL copy                               Result
====================================== ================================================================
words dropped outside STREAM           fails, spectrum trailer 4 in the full-buffer case
no abort when clk_proc falls           fails, the stopped write is answered 0 after the restart
no refusal                             fails, a read answers 4 where 1 is required
no forced reset, no reset-before-use   fails, the stopped write lands after the restart
no resend of refused words             fails, the stream never completes
no tag check on spectrum words         passes, as the protocol model predicts
spectrum read without waiting for the  fails, accumulator read without an acknowledged hold
acknowledge
hold kept when a request is withdrawn  fails, lane hold outside a spectrum read (rst_usb case)
no refusal while sdram_ready is low    fails, status 4 where 1 is required during the initialization
mask table decoded up to 0x23FF        fails, mask table strobe outside 0x2000-0x20FF
spectrum words from bits [31:0]        fails, words differ from the model in the ordinary traffic
no padding after an early end entry    fails, the response stream loses its framing
====================================== ================================================================

``make -C murphi`` still passes with the models unchanged (run with THREADS=1, BUILD under build/):

=================== ========= =========== ======
Model               States    Rules fired Time
=================== ========= =========== ======
accumulator_swap    2,424,688 15,000,744  57 s
host_protocol       1,246,528 5,622,656   19 s
sdram_ownership     10,592    42,706      0 s
=================== ========= =========== ======

Out-of-context timing with flow/ooc.sh, seed 1 (host_usb at 133 MHz, a third above clk_usb):

========== =========== =========== ===== ===== ========= ==
Part       Target      Reached     LUT4  CCU2C DPR16X4   FF
========== =========== =========== ===== ===== ========= ==
host_usb   133 MHz     140.8 MHz   821   164   24        558
host_proc  107 MHz     248.7 MHz   867   21    0         295
========== =========== =========== ===== ===== ========= ==

The whole host_bridge synthesizes (yosys synth_ecp5 -nowidelut, FFT_LOG2N = 12) to 1,732 LUT4, 195 CCU2C,
33 TRELLIS_DPR16X4 and 938 flip-flops, with no block RAM or multiplier. Before the SDRAM port, the tables and
the hold it was 1,521 LUT4, 160 CCU2C, 33 TRELLIS_DPR16X4 and 826 flip-flops.

Carry chains
------------

nextpnr-ecp5 puts a feed-in slice in front of every carry chain and a feed-out slice behind every connected
carry out, so a counter or compare of a few bits on a chain costs four logic cells more than its CCU2C. The
bridge therefore counts its short pointers, ages and pulses with ``ripple_increment`` and
``ripple_difference`` of jta_pkg, and compares against constants with ``at_least``, all of which synthesis
keeps as LUTs. The end of a spectrum span is added on the low FFT_LOG2N bits only, because a start or a count
above BINS is refused by its own term and two values up to BINS fit in FFT_LOG2N bits.

We count host_bridge alone with ``synth_ecp5 -nowidelut`` and ``stat``, and pack it with
``nextpnr-ecp5 --out-of-context --pack-only`` (TRELLIS_COMB includes the feed cells):

======= ===== ===== ============
Commit  LUT4  CCU2C TRELLIS_COMB
======= ===== ===== ============
866f098 1,721 195   2,459
270bb78 1,756 66    2,124
======= ===== ===== ============

At 270bb78, ``flow/ooc.sh`` with seed 1 gives host_usb 153.2 MHz (target 133 MHz, 834 LUT4, 47 CCU2C) and
host_proc 241.8 MHz (target 107 MHz, 874 LUT4, 19 CCU2C).

Open points
-----------

- The testbench does not check the SDRAM refresh interval, because it stops clk_sdram on purpose. The SDRAM
  harness checks it.
- The deferred header of streamed reads was argued against the protocol model, not run in it.
- The chip timing in the interface section is assumed, not taken from a data sheet.
- The register stages of the top level are not in the unit testbench (BUS_STAGES = 0 there), and the protocol
  model has no cycle timing, so the longer answer is covered by the top-level cases only.
