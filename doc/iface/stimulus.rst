Stimulus registers
==================

The stimulus region starts at word address 0x0300. Both copies of the generator decode every write, and the
copy near the DAC answers reads. Words 0x08 to 0x3F read 0 and ignore writes. Every register resets to 0, so
the generator starts in off mode and sends 0.

====== ========= ====== ==========================================================================
Word   Name      Access Contents
====== ========= ====== ==========================================================================
0x0300 CONTROL   RW     [1:0] mode: 0 off, 1 sinusoidal, 2 random, 3 reserved
0x0301 FREQUENCY RW     [31:0] NCO step F per DAC sample, f = F · 50 MHz / 2^32
0x0302 AMPLITUDE RW     [15:0] amplitude A, 0x8000 is unity, larger values saturate
0x0303 PHASE     RW     [31:0] sinusoidal phase at the restart, 2^32 per cycle
0x0304 SEED      RW     [31:0] random seed, 0 selects 0x6A09E667
0x0305 SHAPE     RW     [3:0] low-pass shift k, [7:4] gain shift g of the random mode
0x0306 STATUS    R      [0] refused, [1] restart pending, [3:2] mode in force
0x0307 RESTARTS  R      [15:0] restarts since reset, wrapping
====== ========= ====== ==========================================================================

A write to words 0x0300 to 0x0305 changes the register in the next cycle and arms a restart, which takes
effect at most 8 cycles later and raises ``stim_changed``. The settings in force change only at the restart,
all together. A write of the value already held restarts the generator as well. STATUS bit 0 (refused) is set
while the reserved mode 3 is in force. The generator then sends 0 and every reference marks its edges invalid.

Offsets are set as F = round(f · 2^32 / 50 MHz). A sinusoidal stimulus of amplitude A swings the DAC code by
A · 8191 / 32768 around 8192.

Signals to the lanes
--------------------

Each lane keeps the anchor of its two references. It samples ``stim_phase`` (35 bits) of its half's generator in
the cycle of ``smp_epoch`` and holds it as the epoch phase, which the host reads to give the model of the
reference its starting point. The lane sends an anchor to both references of the lane, with the same values, in
the cycle of ``smp_epoch`` (index 0) and in the cycle of ``stim_changed`` (the index of the capture word in that
cycle). It also passes the history stream of its half's generator to both references, without a register,
as it passes ``stim_phase``. In random mode a reference marks an edge invalid when its samples are outside the
history window, and then sends z_ref = 0.

=============== ====== =================================================================
Signal          Width  Meaning
=============== ====== =================================================================
stim_changed    1      first cycle of a new setting, restarts the lane accumulation
stim_phase      35     Q32.3 phase of this cycle, the epoch phase when sampled at smp_epoch
stim_step       35     phase step per cycle, 5 F (5 · 2^16 in random mode)
stim_mode       2      mode in force
stim_refused    1      the mode in force is refused
history_valid   1      a shaped random sample goes to the history RAMs of the references of this half
history_first   1      with history_valid, sample 0 of a random setting
history_value   16     the shaped sample w, ahead of the amplitude
ref_ready       1      per reference: anchored, exact and not lost
tie_saturated   1      per reference: sticky TIE saturation, cleared by sticky_clear
=============== ====== =================================================================

The epoch phase needs 35 bits, so the lane shows it in two words (the Q32.3 value split as bits [31:0] and
[34:32]).
