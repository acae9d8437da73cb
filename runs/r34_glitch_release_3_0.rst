R34: release 3.0's glitch power in both windows, and the grid at that power
===========================================================================

We ran R33's routed netlist through ``make glitch-power`` in both windows, by
the method of run R31 (routed netlist, delays from sign-off's typical
extraction, the same rule as R26), and compared each window with release
2.1's run of R31 in the same window::

    make glitch-power BUILD=<R33's build> GLITCH_WINDOW=1 THREADS=2
    make glitch-power BUILD=<R33's build> GLITCH_WINDOW=2 THREADS=2
    make glitch-report BUILD=<R33's build> GLITCH_WINDOW=N GLITCH_BEFORE=<R31's groups.csv of window N>

Both delay runs reached their window's end with no testbench error. Each
reported two timing check violations, both at the ring request
synchronizer at 6.2 and 24.7 us, outside the window, as in R26. The SDF annotation check passed with 43,393 of
43,393 cells matched and all 168,261 IOPATH entries applied. The simulator
left 51 wires onto output ports, the largest 2.4 ps.

Power
-----

==============================  ==========  ==========  ==========  ==========
figure                          window 1,   window 1,   window 2,   window 2,
                                2.1 (R31)   3.0         2.1 (R31)   3.0
==============================  ==========  ==========  ==========  ==========
without delays                  72.75 mW    61.17 mW    72.73 mW    61.24 mW
with delays                     90.77 mW    71.14 mW    90.72 mW    71.18 mW
glitch share                    24.8%       16.3%       24.7%       16.2%
==============================  ==========  ==========  ==========  ==========

With delays the block draws 21.6% less than release 2.1 in window 1 and 21.5%
less in window 2, against the target of 8%. The glitch share is 16.3% and
16.2%, against the target of 12%, which stays open (run R32 gives the three
attempts). Against sign-off's 52.93 mW at the whole workload the share is
+8.63 mW, about 61.6 mW in all, where release 2.1's was about 78.9 mW.

=====================  ==================  ==================
window 1, by group     release 2.1         release 3.0
                       (no delays, with)   (no delays, with)
=====================  ==================  ==================
SRAMs                  13.56, 13.60        13.56, 13.63
clock tree and gates   10.87, 10.87        10.51, 10.51
flops                  33.94, 41.86        25.51, 30.33
logic                  14.39, 24.44        11.59, 16.67
=====================  ==================  ==================

In window 1 the transforms' logic falls from +85% to +94% of glitch to +52%
to +60%, and their flops from 4.5 to 5.1 mW to 2.5 to 2.9 mW each without
delays. The quantizers, which did not change, draw what they drew before
(logic +46% to +52%). The bit counters' logic draws 0.15 to 0.35 mW more than
before even without delays, from a different synthesis of the same RTL next to
the new transforms. Window 2 gives the same figures within 0.1 mW by unit.

The grid at that power
----------------------

The grid is judged at 1.25 times sign-off's peak times 1 + 0.163, the larger
window's share, so 1.454 times peak, on R33's grid analysis (``make check-em
grid-paths``, ``r34_grid_currents.txt``):

============================  =====================  ===========
check                         1.454 times peak       limit
============================  =====================  ===========
electromigration, worst       43.9%, VSS Metal1      60%
                              at 1028.19, 1455.30
static drop, VDD              7.41 mV, 0.62%         2%
static drop, VSS              9.50 mV, 0.79%         2%
largest pad                   22.98 mA, north        29.6 mA
                              VSS pad at 1/2
============================  =====================  ===========

At 1.25 times peak the worst element is 37.7%, against the requirement's 70%.
No element of any layer is over 50% at 1.454 times peak. The north VSS pad at
1/2 still carries the most of its rail, 36%, as in release 2.1. Release 2.1
itself, with its own share of 0.248 (1.56 times peak), would have put that
pad at 29.61 mA, just over the limit (run R31's share on R28's grid).

Not checked
-----------

* The simulator drops every pulse shorter than the delay of the cell path it
  crosses. Run R31 bounds what that leaves out before layout (+18.5% as
  measured, +40.4% with every pulse passed); the routed netlists were not run
  with short pulses passed.
* One seed and the typical corner, two windows of 1,024 cycles.
* The grid scaling assumes that glitch current spreads as the rest does. It
  lies mostly in the transforms' cells, which sit west and east of the
  keep-out, so their rails carry more than the scaled figures say.
