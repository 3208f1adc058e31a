Global registers
================

The global region (word addresses 0x0000 to 0x003F) is served in clk_usb by the host bridge, so it can be read
while clk_proc is stopped and can reset the other domains. Words 0x0007 to 0x003F read 0 and ignore writes.

====== ========= ====== ==========================================================================
Word   Name      Access Contents
====== ========= ====== ==========================================================================
0x0000 ID        R      0x4A544131
0x0001 VERSION   R      [31:16] major, [15:0] minor, now 0x00010001
0x0002 STATUS    R      domain and clock status, table below
0x0003 CONTROL   RW     [4:0] soft reset levels: proc, adc0, adc1, dac, sdram (reset value 0)
0x0004 SCRATCH   RW     any value (reset value 0)
0x0005 EVENTS0   R, W0  [7:0] refused, [15:8] aborted, [23:16] timeouts,
                        [31:24] late answers and words dropped
0x0006 EVENTS1   R, W0  [7:0] clk_proc losses, [15:8] words dropped for a byte enable,
                        [23:16] bad requests
====== ========= ====== ==========================================================================

A soft reset bit holds its domain in reset for as long as it is 1. The host writes 1 and then 0. Setting the
proc bit refuses every later clk_proc access with status 1 until the bit is cleared and the domain has come back.
The clk_proc losses count each time clk_proc stops counting as up, from a lost lock, a stopped heartbeat or any
reset, soft resets included. Every event counter is 8 bits wide and stops at 255. A write of any value to EVENTS0 or EVENTS1 (W0) clears all
counters of that word. The counters and both writable registers are cleared by a reset of clk_usb.

===== ============ ==================================================================
Bit   STATUS field Meaning
===== ============ ==================================================================
0     pll_lock     the sample-clock PLL is locked
1, 2  dco_present  ADC0, ADC1 data clock seen by its monitor
3, 4  adc_up       ADC0, ADC1 aligned and streaming
5     heartbeat    the clk_proc heartbeat changed within the last 64 clk_usb cycles
6     proc_reset   rst_proc is asserted
7     proc_up      clk_proc accepts accesses (see the host bridge)
8     sdram_ready  the SDRAM is initialized and out of reset, so SDRAM reads are taken
===== ============ ==================================================================

Every field is synchronized into clk_usb with two flops and may lag its source by three clk_usb cycles.
