Resources
=========

The figures below are measured on the integrated design of commit 0224834, not summed from unit runs. We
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
     - 1,232
     - 238
     - 20
     - 1,094
     - 0
     - 0
     - 1,828
     - 1,800
     - 0
     - 0
   * - Timestamper
     - 3,260
     - 2,788
     - 0
     - 12,632
     - 4
     - 8
     - 8,836
     - 8,000
     - 4
     - 8
   * - Recovery and TIE
     - 5,336
     - 1,816
     - 0
     - 5,280
     - 0
     - 0
     - 8,968
     - 8,000
     - 0
     - 8
   * - Decimator
     - 1,358
     - 920
     - 64
     - 2,251
     - 0
     - 0
     - 3,582
     - 5,000
     - 8
     - 8
   * - Stimulus and edge-grid references
     - 3,746
     - 1,118
     - 0
     - 6,106
     - 10
     - 10
     - 5,982
     - 3,500
     - 6
     - 8
   * - FFT engines
     - 10,248
     - 3,396
     - 520
     - 20,264
     - 56
     - 36
     - 20,160
     - 17,000
     - 56
     - 36
   * - Accumulators
     - 5,402
     - 848
     - 0
     - 5,226
     - 48
     - 24
     - 7,098
     - 5,000
     - 48
     - 20
   * - Transfer, sweep and mask
     - 3,289
     - 670
     - 0
     - 2,374
     - 5
     - 3
     - 4,629
     - 3,000
     - 6
     - 6
   * - Host bridge, registers, SDRAM capture
     - 3,229
     - 383
     - 77
     - 2,198
     - 0
     - 0
     - 4,457
     - 5,000
     - 8
     - 0
   * - Lane framer, monitor and lane glue
     - 1,688
     - 672
     - 0
     - 2,744
     - 0
     - 0
     - 3,032
     -
     -
     -
   * - Clocks, resets, DAC output and top-level glue
     - 117
     - 28
     - 4
     - 136
     - 0
     - 0
     - 197
     -
     -
     -
   * - Total
     - 38,905
     - 12,877
     - 685
     - 60,305
     - 123
     - 81
     - 68,769 (82 %)
     - 56,300 (67 %)
     - 136
     - 94

The units are assigned as follows. The stimulus row holds both generators and the four edge-grid references.
The decimator row holds both lanes' range selectors and the range registers. The accumulator row holds the
four accumulators and both lanes' accumulator registers. The host row holds the bridge, its pins and the SDRAM
capture. The DAC output, with its FIFO and I/O registers, is counted with the clocks.

Cells outside the columns are 22 DELAYF and 22 IDDRX2F in the capture, 1 ODDRX1F, 33 I/O buffers and 36
tristate buffers in the host row, and 2 EHXPLLL, 2 ECLKSYNCB, 2 CLKDIVF and 1 ODDRX1F with the clocks. The
tristate buffers stay generic in the hierarchy and become I/O buffers when the design is flattened.

Block RAM and multipliers fit the budget in total. The stimulus takes 10 EBR and 10 multipliers against 6 and
8, and the accumulators 24 multipliers against 20. Logic misses the budget by 12,469 LUT sites. The largest
excesses are the FFT engines (3,160), the stimulus (2,482), the accumulators (2,098), the transfer, sweep and
mask (1,629), the recovery loops (968) and the timestampers (836). The lane framers and monitors add 3,032
without a budget line. The decimators and the host side are under their lines by 1,418 and 543.

Hierarchy against the flat netlist
----------------------------------

Keeping the hierarchy stops yosys from optimizing across module ports, so constants and unused outputs at
the boundaries keep their logic. The unit figures are therefore upper bounds, about 3.6 % high in LUT sites.

=============== ========= ====== ==========
Cell            Hierarchy Flat   Difference
=============== ========= ====== ==========
LUT4            38,905    37,133 1,772
CCU2C           12,877    12,570 307
TRELLIS_DPR16X4 685       685    0
TRELLIS_FF      60,305    58,108 2,197
DP16KD          123       123    0
MULT18X18D      81        80     1
LUT sites       68,769    66,383 2,386
=============== ========= ====== ==========

nextpnr packs the flat netlist into 71,779 TRELLIS_COMB (86 % of 83,640) and 57,926 TRELLIS_FF, fewer than the
58,108 flip-flops because the I/O registers go into the I/O cells. The 5,396 logic cells above the flat LUT
sites are 2,679 CCU2C that the packer adds to bring carry inputs into chains and carry outputs out of them
(5,358 cells), 36 tristate inverters of the bridge pins and 2 constant drivers.

Cells that the placement picture does not assign
------------------------------------------------

``flow/placement_png.py`` colours a cell by the unit prefix of its name. The first full placement
(``runs/first-full-pnr``) left 7,806 cells in the group "clocks, pins and glue". Its netlist was not kept, so
we counted the same group on the packed netlist of commit 0224834 (``nextpnr-ecp5 --pack-only --write``) with
``python3 flow/resources.py --glue``. The group holds 7,541 cells, and the script also names the unit that most
of each cell's neighbours belong to.

============================================================= ====== ======================================
Kind                                                          Cells  Neighbours mostly in
============================================================= ====== ======================================
carry feed-in and feed-out cells added by nextpnr             5,358  FFT engines 1,592, timestampers 1,444,
                                                                     lane framers, recovery loops
cells whose yosys name derives from a net of ``clocks``       1,300  ADC capture 835, sweep 386
I/O buffers, I/O registers and tristate inverters             277    host bridge, SDRAM pins, ADC pins
cells named after the top-level port net they drive or read   253    recovery loop (status LEDs), sweep
DAC output (``dac``)                                          166    stimulus, lane framer
range registers (``range``)                                   144    lane framers, sweep
USB pin registers (``usb``)                                   26     host bridge
PLLs, edge-clock cells and global buffers                     15
other anonymous cells                                         2
============================================================= ====== ======================================

So about 7,000 of these cells are logic of the placed units that carries no unit prefix in its name, and only
the DAC output, the range registers, the USB pins, the clock cells and the I/O (about 630 cells) belong to no
unit of the picture. An earlier netlist with the same 114 EBR as the first placement gives 7,279 cells in the
group, 6,000 of them carry feed cells.

How the figures were made
-------------------------

On a clean export of commit 0224834:

- ``bash flow/synth_hier.sh`` (yosys 0.69, 8 minutes on one core) and ``bash flow/synth.sh 12``;
- ``python3 flow/resources.py HIER.json --flat FLAT.json``, with HIER and FLAT the two netlists;
- ``nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json FLAT.json --lpf constraints/jta.lpf --pack-only
  --write PACKED.json`` and ``python3 flow/resources.py --glue PACKED.json``.

No placement or routing of this commit was run for these figures.
