R40: timing and power of release 3.2 with its fill
==================================================

Run R36 measured release 3.1's fill as grounded metal in an extraction
beside sign-off's. Release 3.2 has the same wires and a new fill, with less
Metal1 fill where the decaps' fingers now stand (run R39), so the same
measurement ran again on the working build of run R39, against its sign-off
output, in 14 minutes::

    make fill-timing

Extraction
----------

Wire capacitance of the 45,956 signal nets:

===============  ============  ==============  ==========  ========
corner           sign-off pF   with fill pF    added       R36
===============  ============  ==============  ==========  ========
slow_1p08V_125C  425.58        494.60          +16.22%     +17.05%
typ_1p20V_25C    379.99        441.61          +16.22%     +17.05%
fast_1p32V_m40C  334.39        388.62          +16.22%     +17.05%
===============  ============  ==============  ==========  ========

Sign-off's own extraction gives the same 379.99 pF as release 3.1's, so the
decaps add no wire capacitance there.

Timing, clock and power
-----------------------

=====================================  =======================  =======================  =======================
figure                                 sign-off                 with fill                R36
=====================================  =======================  =======================  =======================
setup, slow corner, func and bist      +0.9494 ns               +0.7225 ns               +0.711 ns
hold, fast corner, func and bist       +0.0929 ns               +0.0781 ns               +0.0785 ns
shift setup, slow corner               +26.399 ns               +26.166 ns               +26.16 ns
register skew, slow, typical, fast     0.308, 0.223, 0.168 ns   0.289, 0.224, 0.192 ns   0.289, 0.225, 0.192 ns
clock pin slew, slow corner            90.8 ps                  95.0 ps                  95.0 ps
power at the workload                  52.993 mW                54.255 mW                54.25 mW
=====================================  =======================  =======================  =======================

Every target holds with the fill: setup +0.352 ns, hold +0.069 ns. The fill
adds 1.262 mW (2.38%) to the workload's power, within the 2.5% that the grid
basis of 1.49 times peak allows for it.

Not checked
-----------

* The fill is taken as grounded, an upper bound on its effect. No floating
  fill extraction was run.
* The measurement ran on the working build (run R39) with the stage's first
  cell names. Release 3.2's own build (run R41) differs only in those names.
