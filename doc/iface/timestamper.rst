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

The interpolator reconstructs the tone from a band of 15 to 50 MHz. Every harmonic of the tone lands somewhere in
the sampled band and moves the crossings. The front end must hold each harmonic of a tone to the level below,
relative to the tone, as sampled by the ADC. The ADC's own distortion therefore counts against the limits.

.. list-table:: Harmonic limits in dBc by edge rate and order
   :header-rows: 1

   * - Edge rate
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - 20 MHz
     - -60
     - -67
     - -82
     - -87
     - -88
     - -88
     - -89
     - -89
   * - 25 MHz
     - -60
     - -60
     - -60
     - -60
     - -60
     - -60
     - -60
     - -60
   * - 30 MHz
     - -60
     - -60
     - -60
     - -60
     - -60
     - -60
     - -61
     - -60
   * - 31.25 MHz
     - -60
     - -60
     - -60
     - -60
     - -60
     - -60
     - -60
     - -60
   * - 33.33 MHz
     - -60
     - -60
     - -60
     - -60
     - -60
     - -60
     - -60
     - -60
   * - 40 MHz
     - -76
     - -82
     - -82
     - -82
     - -85
     - -88
     - -89
     - -89

A row holds for a tone locked to the 160 Msps clock at that rate and for a tone near it. The limits at 20 and
40 MHz are tight because every edge of those tones sits at the same fraction of a sample, so a harmonic that
lands on the tone or at DC moves every edge alike and the error does not average out. The specification's
timestamper section derives the table and names the rates and orders it leaves out.
