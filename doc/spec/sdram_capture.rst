SDRAM capture
=============

The capture writes the raw TIE of one lane into the 64 MiB SDR SDRAM (16M words of 32 bits, 4 banks of 8192
rows of 512 columns) so that the host can analyze a long record offline. Each word holds one pair of edges,
one of the input channel and one of the output channel, taken in order from the lane's common start index.
The host reads the record back over the bridge when the capture has ended.

The unit (``sdram_capture``) has three parts:

- ``capture_writer`` in clk_proc holds the registers, pairs the edges of the selected lane and pushes one
  word per pair into the capture FIFO.
- ``sdram_controller`` in clk_sdram initializes and refreshes the device, writes the capture words in
  full-page bursts and serves host reads.
- ``sdram_io`` registers every output pin in its I/O cell, takes the read data beside the pads and forwards
  the clock.

A 32-word async FIFO carries the pairs from clk_proc to clk_sdram, and a second one of 32 entries carries read
words and read ends from clk_sdram to clk_usb. Both are the shared FIFO with a paired reset. In jta_top the
writer takes the raw TIE streams, ideal times and valid flags of both lanes, and the bridge reaches the read
port (commit 587c05b). The top-level cases capture_readback, capture_tone_loss and capture_pll_unlock run the
unit in the whole image.

Record
------

Word k of the SDRAM (word address k, k from 0) holds pair k of the record:

======= ======================================================
Bits    Contents
======= ======================================================
[31:16] raw TIE word of output edge k (channel B of the lane)
[15:0]  raw TIE word of input edge k (channel A of the lane)
======= ======================================================

The raw TIE word is the lane's 16-bit word (LSB 2^-12 sample, saturating), unchanged. The header sits in
registers (doc/interface.rst, capture region) and holds the start index S, the ideal time of the first input
edge and the offset between the two ideal clocks at the first pair. The offset is the ideal time of output
edge 0 minus that of input edge 0, in samples with 24 fractional bits, taken modulo 2^32 so that it reads as a
signed Q8.24 value. With it, pair k of the record compares input edge k with output edge k of ideal clocks
whose distance is known, and a host analysis can place both channels on one time axis (review finding R11).

A record is exact for its length when the capture ended with status DONE, or with ABORTED and a cause from 1 to
4 or 7. Then word k for k below PAIRS is pair k. The record-valid bit of the status says so. It is cleared when
the next capture is armed and by any reset of clk_sdram, because the device is not refreshed during that reset
and its contents are lost.

Pairing
-------

The lane provides, for each channel, the stream of raw TIE records that it also frames, and the arm pulse of
its framer with the start index S. Each record carries its ideal edge time, whose integer part is the sample
index modulo 2^16. A record is taken once its integer sample part d satisfies (d - S) mod 2^16 < 2^15, which is
the comparison of the framer, and every later record of that channel is taken as well. The capture waits for
the first arm pulse after it has been armed and granted the SDRAM, and takes S from that pulse.

Each channel has a 16-record queue. A pair leaves when both queues hold a record, at most one pair per
clk_proc cycle. Sixteen records of lag is 400 ns at 40 MHz, which is far above the latency of a retimer. The
records of the two channels are therefore paired by count, and their ideal clocks stay a fixed distance apart
as long as both channels stay valid.

A pair from two different times must never enter the record. The capture therefore ends, with an abort
status, as soon as the pairing can no longer be trusted:

- chan_ok of either channel is low, or a taken record has z_ok low (causes 2 and 3),
- a queue would hold a seventeenth record (cause 4), which catches a channel that stops without losing its
  valid flag,
- the capture FIFO is full when a pair must enter (cause 7, never seen at the lane's edge rates).

PAIRS then counts the pairs written, all of which are good. Take the case of a lane 0 capture at 40 MHz whose
output cable is pulled after 0.1 s for 1 ms. The output channel's chan_ok falls within two tone periods, a few
input edges later, and the capture ends with cause 3 and about 4,000,000 good pairs. The SDRAM
returns to the host at once. Without the rule the input queue would overflow, the record would resume with
input and output edges 40,000 edges apart, and a capture whose cable stays out would never end and would hold
the SDRAM for good. The host can also end a capture at any time with the disarm bit (cause 1).

A capture ends normally after LENGTH + 1 pairs. The largest length, 2^24 pairs, fills the device.

Ownership
---------

The SDRAM belongs to the capture from its grant until it has ended. The handshake follows the SDRAM ownership model
of the host bridge section:

#. An arm sets arm_request once the SDRAM is initialized and the grant has been seen low for four clk_proc
   cycles. The grant synchronizer restarts at 0 after rst_proc, so without the wait a grant that the
   controller still holds for a capture cut by that reset could be taken for a new one.
#. The controller grants the SDRAM when it is free, and ends a host read in progress first.
#. The writer waits for its start index only after it has seen the grant, so no capture word ever reaches the
   controller without ownership.
#. When the capture ends, the writer drops arm_request once its side of the capture FIFO is empty. The last
   pair can then still wait in the FIFO's output register on the clk_sdram side. The controller therefore
   releases the capture only when arm_request is low, the output register holds no word (write_valid low) and
   no burst or transfer runs (CAPTURE branch of sdram_controller, commit 12c5461). A popped word passes the
   controller's issue stage before sdram_dq_out, so the release also waits for sdram_dq_oe to fall (commit
   ff40ff7). The grant therefore falls after the last word is in the device, and only then does the status
   read DONE or ABORTED.

Before 12c5461 the release did not wait for the output register. The top-level case capture_pll_unlock then
lost the last pair of its second capture. The capture ended DONE with PAIRS = 1,000, but word 999 never
reached the SDRAM. On ``git archive`` copies of 12c5461 and 75114e8 the case passes its testbench self-checks
and the model comparison with no problem listed, run alone through the same calls as ``tests/test_top.py``
(``sim.run_case`` and ``check.check_case`` of ``tests/top``, Verilator, N = 256).

While the capture holds or requests the SDRAM, every host read is answered with status 3 (busy) and no data.
A capture armed during a host read ends that read at once with status 3 after the words already sent, because
a host that stops reading must not hold off a capture.

Controller
----------

Address map
~~~~~~~~~~~

Word address a[23:0] maps to column a[8:0], bank a[10:9] and row a[23:11]. Consecutive pages therefore rotate
through the four banks, and the row changes only every fourth page.

Initialization
~~~~~~~~~~~~~~

When rst_sdram is released, CKE rises and the controller waits INIT_CYCLES (20,000 cycles, 200 us) with NOP
commands. It then issues PRECHARGE ALL, eight AUTO REFRESH commands tRFC apart and LOAD MODE REGISTER with
0x037 (CAS latency 3, sequential, full-page bursts for reads and writes). The SDRAM counts as ready tMRD later.
During rst_sdram the I/O registers hold CKE low, DQM high and the command pins at deselect.

Command schedule
~~~~~~~~~~~~~~~~

One command leaves per clk_sdram cycle. The controller keeps open only the page being written or read and the
next page, so the row of the next page is already active when a page ends:

- A burst starts with WRITE (or READ) at the current column and runs on one word per cycle while a word is
  available. For writes that means a word in the capture FIFO. For reads it means room in the read FIFO for the
  word and those still in flight.
- When no word is available, the burst stops with BURST TERMINATE. Its data slot carries no word.
- At the end of a page the next WRITE or READ goes to the next bank in the following cycle and interrupts the
  burst, so the page change costs no cycle.
- PRECHARGE of a bank that is no longer needed and ACTIVE of the current or next page go into the command
  slots of a running burst, which continues in the same cycle.
- There is no auto precharge. A bank is precharged only after tWR from its last word and tRAS from its
  ACTIVE.
- The command is chosen, and the bank timers, pointer and burst state are updated, one cycle before the
  command reaches sdram_command (commit ff40ff7). The choice is registered as one flag per command, and the
  issue stage forms sdram_command, sdram_ba and sdram_a from these flags and from copies of the column, the
  current bank and the side command's bank and row. The write word and sdram_dq_oe take the same extra register. Every pin
  therefore moves by one cycle and the spacing of commands and words does not change. A READ chosen at edge k
  returns its word to the controller at edge k + 7.
- The side command and the readiness of the current and next page are worked out ahead, which keeps the row
  compares out of the command choice. The row compares behind the side command take one more register
  (commit 909ab14). The readiness is not used in the cycle after a bank command, a pointer load or a page
  change, and the side command is not used in the two cycles after one. A burst start can therefore slip by
  one cycle and a side command by up to two, and the spacing after an ACTIVE is never below two cycles.

Refresh
~~~~~~~

A refresh falls due 750 cycles after the last one. The controller then stops the burst, issues PRECHARGE ALL
when tWR and tRAS allow it, AUTO REFRESH tRP later, and the two ACTIVE commands of the current and next page
after tRFC. The longest interval between two REFRESH commands in the harness was 7.64 us (764 cycles), inside
the 7.81 us of 8192 rows in 64 ms.

Counted in commands, the stall is BST, an idle cycle for tWR, PRECHARGE ALL, an idle cycle for tRP, REFRESH,
six cycles of tRFC, ACTIVE and an idle cycle for tRCD. The write after it comes 13 cycles after the last word
before it, so 12 data cycles are lost. A new ACTIVE less than tRAS before the refresh can add 1 more. With a
full capture FIFO the controller therefore writes at least 751 words in every 764 cycles:

.. math::

   \eta = 1 - \frac{13}{764} = 98.3\,\%

which is 393 MB/s of the 400 MB/s peak. Page and row changes cost nothing. The issue stage adds latency but
no cycle to this count. The plan allowed about 3 %. In the harness runs of commits 12c5461, 75114e8 and
ff40ff7 (results below) the full_rate case, whose FIFO never runs dry, has no gap longer than 13 cycles
between write words. The normal case, at 40 M pairs/s, shows one of 16 cycles, against 14 on commit e3ffe13,
before the side command took its second cycle. We have not traced which command sequence gives it.

Capture FIFO
~~~~~~~~~~~~

The FIFO must bridge the worst stall. We take the longest gap between write words that the harness has shown,
16 cycles (160 ns), above the 13 of a refresh. The pairing sends at most one pair per clk_proc cycle
(80 M pairs/s) for short runs and 40 M pairs/s on average at the highest edge rate. The largest fill is
therefore

- 160 ns at 80 M pairs/s: 13 words,
- plus the crossing, which shows a word to the controller 2 clk_sdram cycles after its write pointer moves and
  which holds 1 word in the output register: 3 words,

so 16 words, and 10 words at 40 M pairs/s. The FIFO has 32 words, because 16 would leave no margin. The
harness measures the largest fill of each case (results below).

Host reads
~~~~~~~~~~

A read is taken when the SDRAM is free and its request has been seen low since the last read ended. The
controller reads from the start address in bursts, wraps at the end of the device, and pushes each word with
the request's tag into the read FIFO. The last entry of a read is an end entry with the final status: 0 after
the whole count, 3 when an arm ended the read. A read whose request falls before its end (the bridge was reset
or saw the SDRAM domain fall) is abandoned without an end entry. Because the end travels in the same FIFO as
the words, the bridge never sees it before the last word.

Interface timing
----------------

Every SDRAM output and output enable is registered in its I/O cell by clk_sdram. The forwarded clock comes from an ODDRX1F with D0 =
0 and D1 = 1, so the device clock rises in the middle of each command and write word. An I/O cell has one
clock, and the output registers of the data pins use clk_sdram, so read data are taken by fabric flip-flops on
clk_sdram_rd, then by a falling-edge flop of clk_sdram and then by a rising-edge flop. A READ registered by the
controller at edge k is seen by it at edge k + 6.

The 32 read registers must sit beside their pads to meet the read window. ``flow/pad_registers.py`` runs as a
pre-place script of ``flow/pnr.sh`` and binds each one to a free flip-flop at most seven tiles from its pad,
nearest first (commit 12c5461). It stops the run when it finds other than 32 registers or no free site.

The device figures are those of a -7 grade part at CAS latency 3, and the I/O and board figures are guesses
for LVCMOS33 at 8 mA with short traces. They are all assumed and must be checked against the chosen parts.

================================= ================== =======
Figure                            Value              Source
================================= ================== =======
clock period tCK                  10 ns              design
tRCD, tRP                         20 ns              assumed
tRAS min                          42 ns              assumed
tRC                               63 ns              assumed
tRRD                              14 ns              assumed
tWR                               14 ns              assumed
tRFC                              66 ns              assumed
tMRD                              2 tCK              assumed
refresh                           8192 rows in 64 ms assumed
power-up wait                     200 us             assumed
tAC at CL 3, max                  5.4 ns             assumed
tOH min                           2.7 ns             assumed
tIS, tIH at the device            1.5 ns, 0.8 ns     assumed
output cell clock to pad          1.5 ns to 4.0 ns   assumed
skew between any two output pins  1.0 ns             assumed
input cell setup, hold at the pad 0.5 ns, 0.5 ns     assumed
board trace, each way             0.5 ns             assumed
================================= ================== =======

In cycles the controller uses tRCD = tRP = 2, tRAS = 5, tRC = 7, tRRD = 2, tWR = 2 and tRFC = 7.

Commands and write data are launched at a clk_sdram edge T and the device clock rises at T + 5 ns plus its own
clock-to-pad delay. Only the skew between pins matters:

- setup at the device: 5.0 - 1.0 = 4.0 ns against tIS 1.5 ns, so 2.5 ns of margin,
- hold at the device: 5.0 - 1.0 = 4.0 ns against tIH 0.8 ns, so 3.2 ns of margin.

For reads the device registers the READ at T + 5 ns + clock-to-pad + trace and drives the word tAC after the
second clock edge after that. The word is valid at the FPGA pad from

.. math::

   T + 5 + 4.0 + 0.5 + 20 + 5.4 + 0.5 = T + 35.4\ \mathrm{ns}

(slowest clock out, slowest data) until

.. math::

   T + 5 + 1.5 + 0.5 + 30 + 2.7 + 0.5 = T + 40.2\ \mathrm{ns}

(fastest clock out, shortest hold). The window is 4.8 ns wide and centred at T + 37.8 ns. clk_sdram_rd must
therefore lag clk_sdram by 270 degrees (7.5 ns, six VCO periods of 1.25 ns), which takes the word at T + 37.5
ns. The sample PLL sets this lag with CLKOS3_CPHASE = 13 against CLKOS2_CPHASE = 7 (``jta_clocks``). The
margins of the read register, with the routing from the pad and the clock arrivals as routed terms, are
derived in the pin plan of the interface. The falling edge of clk_sdram takes the word 7.5 ns later and the
rising edge 5 ns after that. The first hop is a transfer between two outputs of one PLL, which
``flow/crossings.py`` checks with both clock networks (clocking section). The second hop is a half-cycle path
inside clk_sdram and is timed.

The harness drives the pins through 3.0 ns of output delay and 0.5 ns of return trace, samples the read data
with a 7.5 ns lag, and checks tIS, tIH, tAC and tOH at the device model.

Resets and lost clocks
----------------------

Each domain resets alone. No side accepts a transfer while the logic behind it is in reset: the bridge refuses
register accesses in rst_proc, an arm during rst_sdram aborts at once, and sdram_ready is low in clk_usb from
the start of rst_sdram until the initialization has finished.

============================== ==============================================================================
Event                          Effect
============================== ==============================================================================
rst_proc alone                 An active capture reads ABORTED with cause 6 on the first clk_proc edge that
                               sees the reset, and its other status registers keep their values. arm_request
                               falls, the capture FIFO is cleared on both sides, and the controller ends its
                               burst and frees the SDRAM. The words already written stay, but the record is
                               not guaranteed, because words in the FIFO were dropped.
rst_sdram alone                The device is initialized again and its contents count as lost. An active
                               capture ends with cause 5 and the record-valid bit of an ended one clears. A
                               host read in progress ends with status 4 in the bridge, which sees sdram_ready
                               fall, and a request still raised at the release is served only after it has
                               fallen once.
rst_usb alone                  The read FIFO is cleared on both sides and the bridge drops its request. The
                               controller abandons the read after its burst. A request raised in the first
                               clk_usb cycle after the reset is served once the FIFO is ready again.
loss of the sample clock (R12) clk_proc and clk_sdram stop and both resets are asserted. At relock the capture
                               reads ABORTED with cause 6 and its pair count, record-valid is clear, and the
                               SDRAM is initialized again before the next capture can be granted.
============================== ==============================================================================

The status of a capture is kept through rst_proc on purpose. A capture cut by a lost sample clock must still
report its abort, and the same PLL loss also resets clk_proc.

Model
-----

``model/jta/sdram_capture.py`` models the capture at the level of the record and the registers. Its
``SdramCapture.run`` steps through the records of the selected lane as the writer's state machine sees them,
one step per clk_proc cycle, from the first cycle in which the capture waits for its start index. It returns
the record words and the values of STATUS, PAIRS, START, OFFSET and FIRST. A disarm is placed at the step in
which the writer sees it. A reset is not modelled cycle by cycle, and the harness only bounds the pair count of
a capture cut by one.

Verification
------------

``python3 -m pytest tests/unit/sdram`` builds ``tb_sdram.sv`` with Icarus. The testbench runs a script of
register accesses, lane records, resets and host reads written by the Python test, and the behavioral SDRAM
model of the project (``tests/unit/sdram/sdram_model.sv``) checks every command against the timing table
above: power-up wait, the initialization order and mode word, tRCD, tRP, tRAS, tRC, tRRD, tWR, tRFC, tMRD, the
refresh interval, commands to open and closed banks, bursts and their interruption, setup and hold of every
pin, and two drivers on the data bus. It keeps the low 64K words and returns an unknown word for anything it
did not store, so a read of lost contents shows. The testbench also fails on an unknown control output after
reset, on a register strobe during rst_proc, and when the grant falls outside rst_sdram before every word
popped under it has been stored by the device model. The registers and every word read back are compared
with the model. Simulation uses INIT_CYCLES = 2000 and a 20 us power-up wait.

Results
~~~~~~~

On ``git archive`` copies of commits 12c5461 and 75114e8, ``python3 -m pytest -q -s tests/unit/sdram`` passes
all 16 tests (53 s and 49 s), and both runs print the same figures. On a copy of ff40ff7, which added the issue
stage and the grant check, the same command passes all 16 tests (50 s) and prints the same figures again.

================ ===================================================================== ======
Case             What it checks                                                        Result
================ ===================================================================== ======
normal           3,000 pairs over 6 pages and 10 refreshes, a read refused while armed pass
                 (status 3), the record read back with host pauses, a read past the
                 end of the record
lane1_preempt    lane 1 selected while lane 0 carries other records, then a read cut   pass
                 short by an arm (status 3 after the words sent, all equal to the
                 record) and a disarm
cable            output edges stop, chan_ok falls 4 input edges later: cause 3, PAIRS  pass
                 and record equal to the model, SDRAM read back at once
cable_stuck      output edges stop and chan_ok stays high: cause 4                     pass
disarm           a bad input record (cause 2), a disarm while waiting (0 pairs) and    pass
                 one while running at one pair per cycle, which pins the disarm to its
                 cycle
reset_proc       rst_proc in mid-capture, register read in the first cycle after it:   pass
                 cause 6 with the pair count kept, then a new capture read back
reset_proc_short the shortest rst_proc in mid-capture and an arm in the first cycle    pass
                 after it: the new capture starts at word 0 and reads back
reset_sdram      rst_sdram in mid-capture, status read in the first cycle after it     pass
                 (cause 5) and an arm right after, a second initialization, then a
                 new capture read back
reset_usb        rst_usb in mid-read, a new read in the first clk_usb cycle after it   pass
pll_loss         clocks stopped for 5 us with both resets (R12): cause 6, record not   pass
                 valid, initialization again, a new capture read back
full_rate        6,000 pairs at one per clk_proc cycle (80 M pairs/s)                  pass
fast_pins,       the normal case with 2.0 and 4.5 ns from the output register to the   pass
slow_pins        device pins
read_clock_90    the normal case with clk_sdram_rd 90 degrees behind clk_sdram: the    pass
                 record must not read back correctly, and it does not
================ ===================================================================== ======

The same run prints the figures below (test_figures). Fills are in words, the write gap in clk_sdram cycles.

============= ============ ========= ========= ==============
Case          Capture FIFO Read FIFO Write gap Refresh gap
============= ============ ========= ========= ==============
normal        6            29        16        7.63 us
full_rate     11           7         13        7.64 us
disarm        11           7         13        7.64 us
other cases   5 or 6       5 to 28   13 or 14  7.64 us
============= ============ ========= ========= ==============

The largest capture FIFO fill is 11 of 32 words at 80 M pairs/s and 6 at 40 M pairs/s, inside the 16 and 10
of the derivation above. The same command on commit e3ffe13 gives the same figures except a write gap of 14 in
the normal case.

We planted faults in copies of the RTL under build/sdram (the last two under build/h-sdram) and ran the
harness on each:

=============================================== =============================================================
Fault                                           Result
=============================================== =============================================================
tRFC one cycle short                            fails, the device model reports commands inside tRFC
chan_ok not checked by the pairing              fails, the cable case ends with cause 4 instead of 3
read data taken one cycle early                 fails, every read differs from the record
read clock at 90 degrees                        fails (the read_clock_90 corner above)
tRCD or tWR one cycle short                     passes, because the schedule already leaves an extra cycle
                                                after an ACTIVE and after the last word, so these faults
                                                change nothing
arm without the four cycles of grant low        passes, because the controller frees the SDRAM about 50 ns
                                                after rst_proc starts, before an arm can follow the reset.
                                                The four cycles are margin for a slower release.
no Icarus on PATH                               the harness errors, it does not skip
pop while a refresh is due (ff40ff7)            fails, the grant check reports 2,989 of 3,000 popped words in
                                                the device at the end of the normal case
release without waiting for sdram_dq_oe         passes in every case. In the normal, full_rate and disarm
(ff40ff7)                                       cases the grant falls four or five cycles after the last pop,
                                                so the race with the issue stage is not reached
=============================================== =============================================================

Out-of-context timing with ``flow/ooc.sh PART OUTDIR TARGET`` and every file under rtl (seed 1, static placer),
and synthesis of the whole unit with the same yosys commands (``synth_ecp5 -nowidelut``, ``stat``), on a
``git archive`` of commit 75114e8. The capture_writer row was run on 12c5461, whose writer is the same.

================ ======= ========== ======= ===== ======== ===== ===
Part             Target  Reached    LUT4    CCU2C DPR16X4  FF    EBR
================ ======= ========== ======= ===== ======== ===== ===
sdram_controller 133 MHz 160.1 MHz  749     74    0        371
capture_writer   107 MHz 124.9 MHz  536     76    8        432
sdram_capture                       1,517   151   44       1,185 0
================ ======= ========== ======= ===== ======== ===== ===

The flip-flop count includes the 88 output and enable registers of the pins, which the device places in its
I/O cells. The 32 read registers are fabric flip-flops. The unit uses no block RAM, because the two FIFOs and
the pairing queues fit in distributed RAM.

The command choice was moved one cycle ahead of sdram_command at ff40ff7. The same out-of-context command
on ``git archive`` copies of rtl at fff7eb4 and ff40ff7 gives, for sdram_controller alone:

============================== ================ ================
Figure                         fff7eb4          ff40ff7
============================== ================ ================
Routed maximum, target 133 MHz 156.8 MHz        178.9 MHz
Worst path                     6.38 ns, 7 LUTs  5.59 ns, 6 LUTs
Logic and routing on it        1.65, 4.72 ns    1.48, 4.11 ns
LUT4                           748              754
FF                             371              444
============================== ================ ================

Before the change the worst path passed through the decode of the command choice, which also fed
sdram_command. At ff40ff7 it runs from the pointer to side_bank_ahead, inside the side command's bank search,
and sdram_command is formed from the issue flags alone. The 73 added flip-flops are the issue flags, the
copies of the write word, column, bank and row, global_idle and the longer read flight line.

In round 5 of the closing runs, seed 4 missed clk_sdram at 94.35 MHz on two inputs of sdram_command. We ran
the full flow again on seed 4 with ff40ff7 (``flow/synth.sh 12``, then ``FLOORPLAN=1 JTA_FLOORPLAN=overlap
flow/pnr.sh 4`` in a ``git archive`` copy). Every clock is met:

========== ====== ========================== =====================
Clock      Target Round 5, seed 4 (fea639e)  ff40ff7, seed 4
========== ====== ========================== =====================
clk_sdram  100    94.35                      114.67
clk_proc   80     81.14                      82.66
clk_usb    100    117.27                     104.24
clk_dac    50     163.85                     147.89
clk_adc0   80     183.25                     190.15
clk_adc1   80     194.14                     197.47
========== ====== ========================== =====================

Figures are in MHz. The worst clk_sdram path at ff40ff7 is 8.72 ns (2.02 ns logic, 6.71 ns routing). It starts
at the synchronized arm or read request (``sdram.to_sdram``), whose first hop is 2.40 ns of routing from row
37 to row 9, and ends inside the controller in the side command's logic, as far as the net names that yosys
gives show. Placement and routing took 34 minutes. On the same routed netlist ``flow/hold.py`` finds no
negative hold slack (0.359 ns at worst in clk_sdram) and ``flow/setup_paths.py`` lists no failing register
input. The crossing and I/O delay checks were not run on it.

Open points
-----------

- The routed delays from the pads to the read registers, and the clock arrivals at them, come from the
  closing run. On the first routed design, before the registers were bound beside their pads, the read data
  missed the window (pin plan of the interface).
- The device, I/O and board figures of the budget are assumed.
- The model does not follow a reset cycle by cycle, so the pair count of a capture cut by a reset is only
  bounded by the harness (within 4 pairs of a disarm at the same record).
