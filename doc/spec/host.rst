Host bridge and register bus
============================

The host bridge connects the FT601-style FIFO chip in clk_usb to the register bus and the accumulator read ports
in clk_proc. It handles one command at a time. The clk_usb side parses commands, serves the global registers
and formats responses. The clk_proc side executes register accesses through reg_bus and reads spectra from the
accumulators. The two sides meet in a tagged request and answer handshake and in an async FIFO that carries
spectrum words back. The protocol seen by the host is given in the interface section of the host bridge.

Structure
---------

=============== ======== ===================================================================================
Module          Clock    Contents
=============== ======== ===================================================================================
host_port       clk_usb  pin sequencing, 16-word command buffer, 32-word response buffer with resend
host_engine     clk_usb  command parser, response formatter, clk_proc watch, usb half of the handshake
global_regs     clk_usb  ID, version, status, control, scratch and event counters
host_usb        clk_usb  host_port and host_engine
host_proc       clk_proc proc half of the handshake, spectrum reader, heartbeat, reg_bus
reg_bus         clk_proc region decoder and read data gather
host_bridge     both     host_usb, host_proc and the spectrum FIFO (async_fifo, 16 words of 36 bits)
=============== ======== ===================================================================================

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
makes no progress for 4,095 clk_usb cycles while the domain looks alive ends in the same way with status 5.

The spectrum range checks and the word count are registered in a CHECK state between the parser and the
decision, to keep the adder and comparators out of the clk_usb decision path.

Resets
------

================= ========================================================================================
Reset alone       Effect
================= ========================================================================================
rst_usb           The command and response buffers, the engine and the global registers are cleared. The
                  request is withdrawn and the spectrum FIFO is cleared on both sides. After the release
                  the bridge sends the notice word and discards words until two sync words. A clk_proc
                  access in progress still runs to its end in clk_proc, and its late answer is dropped.
rst_proc          The outstanding access ends with status 4, padded if it is a spectrum read. Accesses that
                  arrive during the reset and until the heartbeat is seen again are refused with status 1.
                  No register strobe is issued while rst_proc is asserted.
================= ========================================================================================

An access that arrives in the first cycle after the reset of clk_proc ends is refused with status 1 while the
bridge still sees the domain in reset or without a heartbeat, and it executes normally after that. It is never
executed and refused as well. Words that the chip holds when rst_usb ends are read at once and discarded
until the sync words.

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
It has one remote domain, because the SDRAM read uses the same handshake as a spectrum read. It assumes that a
clk_proc reset does not change the modelled register, so that a read after a reset can still be checked.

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

It fixed these rules for the capture RTL, which comes later:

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
usb_txe_n high for 3 to 10 cycles at random, so words are refused and sent again. The register units are
memories without reset, so a late or repeated write stays visible, and one word counts the writes that ran.
The accumulator ports return fields computed from the channel and bin. Python builds the script, predicts
every response with model/jta/host.py and checks the decoded stream. The testbench also fails on two drivers
on usb_data, on a word moved without the matching enable, and on a register strobe during rst_proc.
Disturbances are placed by triggers on the engine (the rise of a request, the rise of an answer, or a given
number of words of the next stream), so they land at the same point of an access in every run.

=========================================== =================================================================
Case                                        Expected
=========================================== =================================================================
ordinary traffic                            every response equal to the model, including status 2 and 3
spectrum read behind a full response buffer every word delivered although the header waits
read while the PLL is lost (R6)             status 1, then the right values after relock
clock stopped without a reset               status 1, a forced reset, the right values after restart
clock stops with a request in flight        status 4, and the write never lands (``RESET_BEFORE_UP``)
rst_proc when the answer rises              the write runs at most once
spectrum read cut by a lost PLL             padding, trailer 4, global reads behind it answered (``ABORT_ON_STOP``)
spectrum read cut by rst_proc               padding and trailer 4
rst_proc in mid-traffic                     statuses 0, 1 or 4 in order, every read consistent
access after the release of rst_proc        status 1 or the right value
rst_usb in mid-traffic                      a notice, queued words discarded, sync and reads served at once
write count                                 between the acknowledged writes and those plus the aborted ones
=========================================== =================================================================

Results
-------

``python3 -m pytest tests/unit/host`` passes (two seeds of the bridge case and the model round trip, 11 s).
In these runs the chip refused about 2,000 words per seed, and every one was sent again in order.

The full-buffer case found a fault in the first RTL. The engine dropped every spectrum word that arrived
outside the STREAM state, including words of the new access that came while its header waited for room, so
the read stalled and ended with padding. The engine now drops only words of accesses that have ended.

We also ran the bridge case on copies of the RTL with one rule removed, by hand:

==================================== ============================================================
RTL copy                             Result
==================================== ============================================================
words dropped outside STREAM         fails, spectrum trailer 4 in the full-buffer case
no abort when clk_proc falls         fails, the stopped write is answered 0 after the restart
no refusal                           fails, a read answers 4 where 1 is required
no forced reset, no reset-before-use fails, the stopped write lands after the restart
no resend of refused words           fails, the stream never completes
no tag check on spectrum words       passes, as the protocol model predicts
==================================== ============================================================

Out-of-context timing with flow/ooc.sh, seed 1:

========== =========== =========== ===== ===== ========= ==
Part       Target      Reached     LUT4  CCU2C DPR16X4   FF
========== =========== =========== ===== ===== ========= ==
host_usb   133 MHz     150.1 MHz   676   137   24        473
host_proc  107 MHz     255.1 MHz   797   13    0         268
========== =========== =========== ===== ===== ========= ==

The whole host_bridge synthesizes (yosys synth_ecp5 -nowidelut) to 1,521 LUT4, 160 CCU2C, 33 TRELLIS_DPR16X4
and 826 flip-flops, with no block RAM or multiplier.

Open points
-----------

- The SDRAM read answers status 3 until the capture is built. The ownership rules above are fixed but not yet
  in RTL.
- The spectrum words take bits [35:4] of each accumulator field. This must be checked against the scaling of
  the accumulator.
- The accumulator read port is shared with the transfer unit. The bridge waits for rd_valid, but the arbitration
  between the two belongs to the top level.
- The sweep offset table and the mask table are not decoded yet.
- The chip timing in the interface section is assumed, not taken from a data sheet.
