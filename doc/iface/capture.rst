ADC capture registers
=====================

ADC0 has the region at word 0x0040 and ADC1 the region at 0x0080. Unlisted offsets read 0 and ignore writes.
Offset 0x20 of the ADC0 region holds the front-end control register.

====== ============ ====== ==========================================================================
Offset Name         Access Contents
====== ============ ====== ==========================================================================
0x00   CONTROL      RW     [0] write 1 to retrain (reads 0), [1] hold the ADC in reset (reset 0)
0x01   STATUS       R      [0] adc_up, [1] DCO present, [2] aligned, [3] slip, [4] frame error since
                           the last retrain, [7:5] monitor state (0 WAIT_CLOCK to 7 RUN)
0x02   FCO          R      [3:0] last raw FCO word, bit 0 oldest
0x03   FAULTS       R, W0  [15:0] FIFO overflows and underflows, saturating
0x04   RETRAINS     R, W0  [15:0] retrains, saturating
0x05   DCO_LOSSES   R, W0  [15:0] DCO losses, saturating
0x06   LEVEL        R      [5:0] capture FIFO level seen by the reader, including its output word
0x08   SPI          RW     write: [23:0] frame sent MSB first, ignored while busy. Read: [31] busy,
                           [7:0] the last 8 bits received on miso
0x10   DELAY_D0     RW     [6:0] DELAYF tap of data lane 0 (reset 0). 0x11 to 0x19 lanes 1 to 9
0x1A   DELAY_FCO    RW     [6:0] DELAYF tap of FCO
0x20   FRONT_END    RW     [5:0] fe_ctrl pins (ADC0 region only, reset 0)
====== ============ ====== ==========================================================================

A write of any value to a W0 counter clears it. A tap takes effect at the next training, so every write to a
delay register also requests a retrain. A retrain request stays pending until the next training starts. The SPI clock is clk_proc / 8 (10 MHz) in mode 0, with csn low for
the 24 bits of a frame.

Ports of adc_capture
--------------------

======================================= ===== ========== ============================================
Port                                    Dir   Clock      Use
======================================= ===== ========== ============================================
clk_proc, rst_proc                      in               processing clock and reset
soft_hold                               in    clk_proc   host soft reset of this ADC
eclk_adc, clk_adc                       in               edge clock and its divided clock
eclk_stop, ddr_rst                      out   clk_proc   to ECLKSYNCB STOP and CLKDIVF RST
fco, d[9:0]                             in    pins       LVDS frame and data lanes
spi_sclk, spi_csn, spi_mosi, spi_miso   both             ADC configuration port
reg_sel, reg_we, reg_addr, reg_wdata,   both  clk_proc   register port, read data one cycle later
reg_rdata
smp_valid, smp_a0, smp_a1, smp_b0,      out   clk_proc   stream 1: a = channel A, b = channel B,
smp_b1, smp_index, smp_epoch, adc_up                     0 = earlier sample
dco_present                             out   clk_proc   level for the global status
======================================= ===== ========== ============================================

While adc_up is high, smp_valid is high in every cycle. smp_index is 0 with smp_epoch in the first word of an
epoch and rises by 2 per word.
