Resources
=========

The figures below are measured on the integrated design of commit 19c2ef4, not summed from unit runs. We
synthesize the same sources and top as ``flow/synth.sh``, with the same ``synth_ecp5 -nowidelut`` mapping, but
keep the hierarchy (``flow/synth_hier.sh``: ``read_slang --keep-hierarchy`` and ``synth_ecp5 -noflatten``).
Every cell, abc's LUTs included, then stays in the module instance that made it. ``flow/resources.py`` walks the
hierarchy from ``jta_top`` and assigns each instance to a unit by its path.

"LUT sites" counts the logic cells that nextpnr packs the unit into: one per LUT4, two per CCU2C and six per
distributed RAM (four LUTs hold the data and two the write port). The budget columns are the device budget for
all copies of the unit. The lane framers and monitors and the glue of the top level have no budget line.

Per unit
--------

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
     - EBR
     - Mult
     - LUT sites
     - Budget LUT
     - Budget EBR
     - Budget mult
   * - Capture and lane alignment
     - 1,330
     - 112
     - 20
     - 1,096
     - 0
     - 0
     - 1,674
     - 1,800
     - 0
     - 0
   * - Timestamper
     - 3,280
     - 2,788
     - 0
     - 12,632
     - 4
     - 8
     - 8,856
     - 8,000
     - 4
     - 8
   * - Recovery and TIE
     - 5,224
     - 1,424
     - 0
     - 5,224
     - 0
     - 0
     - 8,072
     - 8,000
     - 0
     - 8
   * - Decimator
     - 1,286
     - 816
     - 64
     - 2,251
     - 0
     - 0
     - 3,302
     - 5,000
     - 8
     - 8
   * - Stimulus and edge-grid references
     - 2,952
     - 678
     - 0
     - 5,242
     - 10
     - 16
     - 4,308
     - 3,500
     - 6
     - 8
   * - FFT engines
     - 7,852
     - 2,620
     - 360
     - 17,948
     - 56
     - 40
     - 15,252
     - 17,000
     - 56
     - 36
   * - Accumulators
     - 4,158
     - 596
     - 0
     - 5,222
     - 48
     - 24
     - 5,350
     - 5,000
     - 48
     - 20
   * - Transfer, sweep and mask
     - 3,526
     - 598
     - 0
     - 2,491
     - 5
     - 3
     - 4,722
     - 3,000
     - 6
     - 6
   * - Host bridge, registers, SDRAM capture
     - 3,380
     - 217
     - 77
     - 2,219
     - 0
     - 0
     - 4,276
     - 5,000
     - 8
     - 0
   * - Lane framer, monitor and lane glue
     - 1,614
     - 620
     - 0
     - 2,770
     - 0
     - 0
     - 2,854
     - 
     - 
     - 
   * - Clocks, resets, DAC output and top-level glue
     - 151
     - 13
     - 4
     - 748
     - 0
     - 0
     - 201
     - 
     - 
     - 
   * - Total
     - 34,753
     - 10,482
     - 525
     - 57,843
     - 123
     - 91
     - 58,867 (70 %)
     - 56,300 (67 %)
     - 136
     - 94

The units are assigned as follows. The stimulus row holds both generators and the four edge-grid references.
The decimator row holds both lanes' range selectors and the range registers. The accumulator row holds the
four accumulators and both lanes' accumulator registers. The host row holds the bridge, its pins and the SDRAM
capture. The DAC output, with its FIFO and I/O registers, is counted with the clocks.

Cells outside the columns are 22 DELAYF and 22 IDDRX2F in the capture, 1 ODDRX1F, 33 I/O buffers and 36
tristate buffers in the host row, and 2 EHXPLLL, 2 ECLKSYNCB, 2 CLKDIVF and 1 ODDRX1F with the clocks. The
tristate buffers stay generic in the hierarchy and become I/O buffers when the design is flattened. The 748
flip-flops of the last row are mostly the register bus pipeline of the top level.

Block RAM and multipliers fit the budget in total (123 of 136 EBR, 91 of 94 multipliers). The stimulus takes
10 EBR and 16 multipliers against 6 and 8, the FFT engines 40 multipliers against 36 and the accumulators 24
against 20. Logic misses the budget by 2,567 LUT sites. The excesses are the transfer, sweep and mask (1,722),
the timestampers (856), the stimulus (808), the accumulators (350) and the recovery loops (72), and the lane
framers and monitors add 2,854 without a budget line. The FFT engines, the decimators, the host side and the
capture are under their lines by 1,748, 1,698, 724 and 126.

The first measurement, on commit 0224834 with the same scripts, gave 68,769 LUT sites. The reductions since
then are in the units' own sections.

Growth for the 1 kHz range
--------------------------

The second decimating stage (decimator section) must not grow any unit by more than a tenth of its figure in
the table above. The estimates below are derived in the units' own sections from the structure of each change
and from the figures of commit 19c2ef4. None of them has been synthesized. No unit needs another EBR,
multiplier or distributed RAM, which matters most for the decimator, whose tenth of 0 EBR and 0 multipliers is
0.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT sites today
     - Added, estimate
     - Growth
     - Limit
     - Change
   * - Recovery and TIE
     - 8,072
     - 505
     - 6.3 %
     - 807
     - integral path 8 bits wider, 6-bit ki_shift, middle gear
   * - Decimator
     - 3,302
     - 210
     - 6.4 %
     - 330
     - second stage on the adder and memory of the first
   * - Transfer, sweep and mask
     - 4,722
     - 260
     - 5.5 %
     - 472
     - third value of M, image flag 4 bits wider, range field, loop table and its writes
   * - Lane framer, monitor and lane glue
     - 2,854
     - 50
     - 1.8 %
     - 285
     - monitor window count of 20 bits, 2-bit range input
   * - Every other unit
     - 39,917
     - 0
     - 0
     - 
     - settings only (loop gains, SHAPE, AVERAGE, TIMEOUT)
   * - Total
     - 58,867
     - 1,025
     - 1.7 %
     - 
     - 59,892 LUT sites, 72 % of the device

The decimator and the recovery loops are the units nearest their limits, at about two thirds of them. A
second stage built as an add-subtract beside the present rounding adders would add about 450 LUT sites (14 %),
so the decimator section specifies one shared adder per word, which absorbs the rounding step, and an
integrate-and-dump word in place of the last integrator and the first comb. The flip-flops grow by about 445
in all. Every change stays in clk_proc and adds no pin, clock or clock crossing. The design then exceeds the
plan's logic budget by about 3,590 LUT sites, against 2,567 today.

Hierarchy against the flat netlist
----------------------------------

Keeping the hierarchy stops yosys from optimizing across module ports, so constants and unused outputs at
the boundaries keep their logic. The unit figures are therefore upper bounds, about 4.0 % high in LUT sites.

=============== ========= ====== ==========
Cell            Hierarchy Flat   Difference
=============== ========= ====== ==========
LUT4            34,753    32,943 1,810
CCU2C           10,482    10,252 230
TRELLIS_DPR16X4 525       525    0
TRELLIS_FF      57,843    55,488 2,355
DP16KD          123       123    0
MULT18X18D      91        89     2
LUT sites       58,867    56,597 2,270
=============== ========= ====== ==========

``flow/pnr.sh`` places a copy of the flat netlist whose carry chains ``flow/carry_ends.py`` has rewritten.
nextpnr packs that copy into 58,007 TRELLIS_COMB (69 % of 83,640) and 55,306 TRELLIS_FF, fewer than the 55,488
flip-flops because the I/O registers go into the I/O cells. The 1,410 logic cells above the flat LUT sites are
686 CCU2C that the packer still adds to bring carry inputs into chains and carry outputs out of them (1,372
cells), 36 tristate inverters of the bridge pins and 2 constant drivers.

Cells that the placement picture does not assign
------------------------------------------------

``flow/placement_png.py`` colours a cell by the unit prefix of its name. The first full placement
(``runs/first-full-pnr``) left 7,806 cells in the group "clocks, pins and glue". Its netlist was not kept, so
we counted the same group on packed netlists (``nextpnr-ecp5 --pack-only --write``) with ``python3
flow/resources.py --glue``, which also names the unit that most of each cell's neighbours belong to.

Most of the group are carry feed-in and feed-out cells, CCU2C that nextpnr adds where a chain takes a carry
input from the fabric or gives its carry out to it. They carry no unit prefix because nextpnr names them
itself. On commit 0224834, before ``flow/carry_ends.py``, they were 5,358 of the 7,541 cells of the group
(1,592 beside the FFT engines and 1,444 beside the timestampers), and an earlier netlist with the same 114 EBR
as the first placement gives 6,000 of 7,279. The rest are cells whose yosys name starts with a top-level net
or an instance that the picture does not list. On commit 19c2ef4, packed as ``flow/pnr.sh`` does after the
carry rewrite, the group holds 2,949 cells.

============================================================= ====== ======================================
Kind                                                          Cells  Neighbours mostly in
============================================================= ====== ======================================
carry feed-in and feed-out cells added by nextpnr             1,372  timestampers 472, FFT engines 322,
                                                                     lane framers 182
top-level logic, mostly the register bus pipeline             558    sweep, host bridge, stimulus
I/O buffers, I/O registers and tristate inverters             277    host bridge, SDRAM pins, stimulus
cells named after the top-level port net they drive or read   226    ADC capture, stimulus
DAC output (``dac``)                                          156    stimulus
range registers (``range``)                                   147    lane framers
lane logic outside ``lane_unit`` (``gen_lane``)               120    timestampers, ADC capture
clock and reset block (``clocks``)                            46     host bridge
USB pin registers (``usb``)                                   30     host bridge
PLLs, edge-clock cells and global buffers                     15
other anonymous cells                                         2
============================================================= ====== ======================================

So the carry feed cells, the top-level logic and the cells named after nets belong to placed units, and the
DAC output, the range registers, the USB pins, the clock cells and the I/O (about 630 cells) belong to no unit
of the picture.

How the figures were made
-------------------------

On a clean export of each commit (0224834 and 19c2ef4):

- ``bash flow/synth_hier.sh`` (yosys 0.69, 7 to 8 minutes on one core) and ``bash flow/synth.sh 12``;
- ``python3 flow/resources.py HIER.json --flat FLAT.json``, with HIER and FLAT the two netlists;
- for 19c2ef4, ``python3 flow/carry_ends.py`` on a copy of FLAT.json, as ``flow/pnr.sh`` does;
- ``nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json FLAT.json --lpf constraints/jta.lpf --pack-only
  --write PACKED.json`` and ``python3 flow/resources.py --glue PACKED.json``.

No placement or routing was run for these figures.
