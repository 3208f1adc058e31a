ADC capture
===========

Each dual ADC sends two channels of 10-bit samples at 160 Msps over ten LVDS data lanes, with a 160 MHz DDR
data clock (DCO) and a frame clock (FCO). One ``adc_capture`` per ADC deserializes the lanes, aligns the words
to FCO, puts both channels of a sample pair into one FIFO word and hands the words to clk_proc as stream 1.
Both channels of a lane share the DCO, the word alignment and the FIFO word, so a retrain or a fault can move
the latency of the lane as a whole but never the input channel against the output channel.

Serial format
-------------

Each lane carries two bits of a sample per sample period, first bit 2i+1 and then bit 2i for lane i of a
channel. Lanes 0 to 4 are channel A and lanes 5 to 9 channel B. FCO is high for the first bit and low for the
second. The samples are two's complement (the ADC is set to that format over SPI).

Datapath
--------

============== ========== =====================================================================
Part           Clock      Function
============== ========== =====================================================================
adc_lanes      eclk, adc  DELAYF and IDDRX2F on each of the 11 lanes, 4 bits per clk_adc cycle
adc_align      clk_adc    frame search, slip, sample assembly, FIFO write, DCO tick
async_fifo     both       16 words of {b1, b0, a1, a0}, paired reset
adc_reader     clk_proc   start at half full, one word per cycle, stream 1, underflow check
adc_monitor    clk_proc   DCO presence, training sequence, fault handling, delay loading
adc_spi        clk_proc   24-bit SPI frames to the ADC configuration port
============== ========== =====================================================================

**Deserializer.** Each IDDRX2F gives four bits per clk_adc cycle, Q0 the oldest. The aligner keeps the
previous word, so it can form two windows of four bits: the current word (slip 0), or the last bit of the
previous word followed by the first three of the current one (slip 1). The window must hold two whole samples,
and the FCO window then reads high, low, high, low.

**Frame search.** After reset the aligner looks for 17 FCO windows in a row that match with the same slip,
then takes that slip and sets ``aligned``. The FCO pattern repeats every sample, so it fixes the bit phase but
not which of the two samples in a word comes first. Either pairing is a valid word, and a new epoch can start
one sample earlier or later than the last. The lane restarts its accumulation at every epoch, so this shift
does no harm. Once aligned, any FCO window that does not match clears ``aligned`` and sets a sticky frame
error. The aligner does not repair its own alignment, because the monitor retrains the whole ADC.

**Assembly and FIFO.** Both channels' samples of one window form the 40-bit word {b1, b0, a1, a0}, sample 0
first in time. Every aligned word whose FCO window matches is written, from the first aligned word on. A
write into a full FIFO is flagged by the FIFO as an overflow and latched, so a lost word always leads to a
retrain and never to a silent slip.

**Reader.** The reader waits until both FIFO sides are ready and the level has reached 8 words, then reads
one word every clk_proc cycle. Each word leaves as one stream transfer with smp_index counting up by 2 from 0
and smp_epoch set on the first. The ADC and clk_proc run at one frequency, so the level stays near 8. Each side
sees the other's pointer through its synchronizer, so reading starts with more than 8 words in the FIFO. A DCO
that moves later empties it after about 94 ns (7.5 words), and one that moves earlier fills it after about 58 ns
(4.6 words). An empty FIFO while streaming stops the reader and
is reported as a fault. adc_up is high exactly while the reader streams.

Training and monitoring
-----------------------

The monitor runs in clk_proc, which does not depend on the DCO. A 2-bit counter in clk_adc without a reset
toggles its top bit every two clk_adc cycles. The monitor synchronizes that bit and counts the DCO as present
while it has changed within the last 8 clk_proc cycles.

=============== ===================================================================== ===================
State           Action                                                                Leaves after
=============== ===================================================================== ===================
WAIT_CLOCK      ADC domain held in reset                                              DCO present for
                                                                                      1,024 cycles
STOP_CLOCK      ECLKSYNCB stopped                                                     8 cycles
RESET_DIVIDER   CLKDIVF and IDDRX2F reset                                             8 cycles
LOAD_DELAYS     DELAYF loaded to tap 0, then stepped to the registered taps           max(tap) × 4 + 4
RELEASE_DIVIDER CLKDIVF reset released, clock still stopped                           8 cycles
START_CLOCK     edge clock running, ADC domain still held                             16 cycles
TRAIN           ADC domain released, aligner searching, reader waiting                aligned and streaming
RUN             stream valid                                                          loss, fault, request
=============== ===================================================================== ===================

Restarting the edge clock with the divider in reset gives the IDDRX2F and the divider a defined phase against
each other each time. The delays are loaded only while the ADC is held, because a tap change disturbs the
data, and a write to a delay register therefore requests a retrain.

- A DCO that stops in TRAIN or RUN sends the monitor to WAIT_CLOCK and counts a DCO loss. The domain stays in
  reset until the clock has been back for 1,024 cycles (12.8 us).
- In RUN, a FIFO overflow or underflow, a fall of ``aligned`` or a retrain request sends the monitor to
  STOP_CLOCK and counts a retrain. Overflow and underflow also count a FIFO fault. A retrain request (the
  CONTROL bit or a tap write) stays pending until the next STOP_CLOCK, and TRAIN also acts on it, so a
  request made during a training sequence is served by another one.
- A TRAIN state that has not reached RUN after 4,096 cycles (51 us) counts a retrain and starts over.
- The CONTROL hold bit and the host soft reset of the ADC keep the monitor in WAIT_CLOCK.

The other ADC is never affected. The lane sees every event as a fall of adc_up and a new epoch.

Latency
-------

The capture latency from the DCO edge of a sample to its stream word is about 30 to 32 samples (190 to
200 ns) in the unit testbench. It depends on the DCO phase at the start of the epoch and on the pairing, so it
is fixed only within an epoch. It is the same for channels A and B by construction, and the testbench checks
that every word pairs samples of one sample period across every retrain.

Assumptions
-----------

- The IDDRX2F delivers the oldest bit on Q0. A reversed order would show as a frame pattern that never
  matches, and training would time out.
- DELAYF moves towards more delay when DIRECTION is low. With the opposite sense every tap would stay at 0,
  which only loses the eye tuning.
- The DCO is centred in the data eye at the pins (the ADC's DDR output with a 90 degree clock). The tap
  registers tune each lane against it.

Verification
------------

``tests/unit/capture/test_capture.py`` drives one ADC's pins from the testbench at 320 Mb/s per lane with a
DCO whose phase wanders by 4 ns peak to peak against clk_sample, through ``jta_clocks`` and the simulation
models of the ECP5 primitives. One run of 28,000 samples contains a start-up, a DCO stopped for 800 samples, a
single FCO bit error, 2,400 samples of a 1 % slow DCO that drains the FIFO, a delay register write and a
clk_proc reset with a tap write in the first cycle after it. The test needs exactly six epochs, checks the
index sequence and gap-free streaming in each, matches every word against ``model/jta/capture.py``
(serializer, 4:1 deserializer at each of the four word phases, frame search, slip and assembly), checks the
counters (one DCO loss, one FIFO fault, three retrains), the tap written after the reset and an SPI frame
looped back from mosi to miso. It runs twice, once with the data centred on the DCO and once skewed by half a
DCO period, which needs slip 1.

============================== ====================== ======================================
Event                          adc_up falls after     stream resumes after
============================== ====================== ======================================
DCO stopped at sample 6,000    23 samples (144 ns)    675 samples after the DCO returns
FCO bit error at 12,000        17 samples             150 samples
FIFO drained by a slow DCO     1,508 samples of slow  154 samples
delay write at 21,000          11 samples             246 samples
clk_proc reset at 23,500       1 sample               728 samples
============================== ====================== ======================================

The figures are from the run without skew of ``python3 -m pytest -s tests/unit/capture``, with the monitor's
CLOCK_STABLE parameter set to 256 cycles to shorten the run. The image uses 1,024. A copy of the aligner that
leaves one data lane unslipped fails the slip-1 run with 2,513 mismatching words.

Resources
---------

The delay loader compares each tap with the step through ``at_least`` of jta_pkg, and the sequencer tests the
upper bits of its timer, so neither uses a carry chain. nextpnr-ecp5 adds a feed-in and a feed-out slice to
every chain, which made each of the eleven 7-bit tap compares cost about ten logic cells. Packed alone
(``synth_ecp5 -nowidelut``, then ``nextpnr-ecp5 --out-of-context --pack-only``), adc_monitor goes from 371
TRELLIS_COMB at commit 866f098 to 250 at 270bb78, and ``flow/ooc.sh`` with seed 1 routes it at 152.9 MHz
against 107 MHz. adc_capture holds DELAYF cells, which nextpnr packs only at the top level, so it was not
packed alone.
