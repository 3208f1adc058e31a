Timestamper registers
=====================

Every channel region (word address 0x0100 + 0x40 c) holds the timestamper registers at offsets 0x00 to 0x1F.
Offsets 0x09 to 0x1F read 0 and ignore writes. A write takes effect in the cycle after the strobe, and every
register returns to its reset value with rst_proc.

====== ================ ====== =========== =========================================================================
Offset Name             Access Reset       Contents
====== ================ ====== =========== =========================================================================
0x00   CONTROL          RW     0x000000E1  [0] enable, [7:4] dc_shift
0x01   HYSTERESIS       RW     0x00000020  [9:0] arming level below the midpoint, in ADC codes
0x02   AMPLITUDE_MIN    RW     0x00000040  [9:0] peak below which the tone is lost, in ADC codes
0x03   DEFAULT_PERIOD   RW     0x00500000  [23:0] period used while the loop gives zero, Q4.20 samples
0x04   LOSS             RW     0x00001010  [5:0] loss_limit in samples, [15:8] restore_edges
0x05   STATUS           R      0x00000002  [0] tone_ok, [1] amplitude low, [2] edge timeout
0x06   EDGE_COUNT       R      0x00000000  [31:0] edges passed to the interpolator, wraps
0x07   AMPLITUDE        R      0x00000000  [13:0] peak of abs(sample - dc), LSB 1/16 code
0x08   DC               R      0x00000000  [31:0] dc estimate, signed, LSB 1/16 code
====== ================ ====== =========== =========================================================================

Enable low stops the reporting of edges and holds tone_ok low. The trigger, dc and peak keep running, so
a channel can be enabled again without waiting for them to settle. The dc estimate is updated per word by
2^-dc_shift of the difference between the word's mean and dc, so its time constant is 2^dc_shift words. A
dc_shift of 0 sets dc to the mean of each word.

STATUS, AMPLITUDE and DC follow the last word that the unit took. The three flags of STATUS are those with
which that word decided tone_ok, and the amplitude-low flag compares the peak before that word.

Outputs
-------

``edge_valid`` marks an edge for one cycle, 28 cycles after the clock edge that takes the word completing its
window. That is the second word after the one in which the edge is detected. Edges leave in order, at most one
per cycle. ``tone_ok`` changes 2 cycles after the clock edge that takes the word deciding it. A reset drops the
edges inside the pipeline, and an epoch drops the edges whose window has not completed.

The ``period`` input must be zero until the loop has a period. The timestamper then uses DEFAULT_PERIOD for
the loss time and for the sine correction.

Input purity
------------

The interpolator reconstructs the tone from a band of 15 to 50 MHz. Harmonics of the tone fold back into that
band and move the crossings. The front end must hold the harmonics of every tone at the ADC input to these
levels:

======================== ========== ======================
Harmonics                Limit      Tones
======================== ========== ======================
second                   -60 dBc    every edge rate
third                    -60 dBc    every edge rate
third and fifth, summed  -71 dBc    40 MHz
======================== ========== ======================

The tighter limit comes from a locked 40 MHz tone. Its period holds exactly four samples, so the third
harmonic (120 MHz) and the fifth (200 MHz) fold onto the tone itself, and the samples are exactly those of a
clean tone at a shifted phase. A harmonic of relative amplitude g and phase ψ gives a channel whose edges sit at
phase θ a gain error of 1 + 4g cos(4θ + ψ) on the measured jitter. No estimator can separate it from the tone,
and on a locked tone θ stays fixed, so it does not average out. The two channels of a lane sit at their own θ,
and the lane error can reach 20 log10((1 + 4G) / (1 - 4G)) dB, with G the sum of the third and fifth harmonic
amplitudes. We keep this within 0.02 dB of the specification's 0.1 dB, which needs G below 2.9e-4, or about
-71 dBc. At -60 dBc (G = 1e-3) it would be 0.069 dB. The timestamper section of the specification derives the
gain and measures it at eight edge fractions.

The accuracy sweep still runs its scenario with the second and third harmonics at -60 dBc (accuracy section of
the specification). Its run of ``model/accuracy.py`` on a ``git archive`` of commit 5d4e3c3 reads the locked
40 MHz tone +0.046 to +0.055 dB high at every offset below f_e/4, which is this fold, and stays within the
limits.
