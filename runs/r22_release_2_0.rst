R22: release 2.0 signed off
===========================

A clean checkout of commit 8351e64, with an empty build folder, went through
``make signoff SIGNOFF_FLAGS=--record`` in 14 minutes. Synthesis, the layout
flow, the whole sign-off command and the project's own checks ran from the
committed sources. The command ended in ``SIGNOFF PASS mauke_dct: 30 passed``
with the lock (limits, bench and cases) and the outline goal in, and recorded
``runs/signoff.csv``. The scan shift (8 chains, 5,616 flops), four-state reset,
electromigration and routed-netlist equivalence checks passed, and the power
breakdown and exception record were written. The report lines are in
``excerpts/r22_signoff.txt``.

The layout is the same as the one that passed the step checks after R21's
grid change: the flow repeats a layout exactly from the same sources.

Power
-----

Power at the workload fell from 89.08 mW (release 1.2, run R16) to 63.22 mW,
29.0% less, measured in the same way. Sign-off's own split:

===============  ===========  ===========  ========
group            R16 (mW)     R22 (mW)     change
===============  ===========  ===========  ========
macro (SRAMs)    25.70        10.52        -15.18
sequential       37.88        30.09        -7.79
clock            13.53        9.90         -3.63
combinational    11.96        12.71        +0.75
leakage          0.010        0.010        0
total            89.08        63.22        -25.86
===============  ===========  ===========  ========

``r22_power_breakdown.txt`` (written by ``make power-breakdown`` in the run)
puts every group and unit beside R16's. The largest changes are the
reciprocal memories (4.37 to 0.31 mW each) and level buffers (2.13-2.16 to
0.37-0.40 mW each), the decision unit's flops (3.67 to 0.11 mW) and the other
gated units' flops (about 4.6 mW less). The held levels took each path's level
store flops from 0.25 to 0.42-0.43 mW, and the 30 gates draw 0.11 mW. The transpose memories (3.67 mW each) and the
datapath flops behind the path gates (about 27 mW) are unchanged. Run R19
gives the gain of each step.

Grid at the new peak
--------------------

The grid is checked at the workload's power, 63.22 mW, and the limits are at
1.25 times it. The core Metal5 straps are eight rows apart for each net since
R21.

==================================  ================  ================
figure, at 1.25 times peak          release 1.2       release 2.0
==================================  ================  ================
static IR drop, VDD                 0.87%             0.65%
static IR drop, VSS                 1.42%             1.06%
electromigration, worst element     62.5% (VSS        69.7% (VSS
                                    Metal1)           Metal1)
==================================  ================  ================

The limits are 2% and 70%. The drop fell with the power, but the worst rail
current rose: the VSS rail at y = 1341.90 um below the frame transpose macro
carries current between TopMetal1 straps toward the macro, and reads 55.8% of
its DC limit at peak against 56% (``r21_em.rst``).

Timing
------

``make timing-record`` timed the routed layout again with sign-off's
extraction, one mode and corner a session, and read every worst slack 0.00 ps
from sign-off's. The hand-off views (``make -j2 views``) read their own timing
back within 2 ps.

=====  ===============  ============  ===========  =====================================================
mode   corner           setup (ns)    hold (ns)    worst path
=====  ===============  ============  ===========  =====================================================
func   slow             +0.841        +0.326       setup: ``u_frame.mx_addr_q[3]`` to ``u_ctrl.hs_rdata[10]``
func   typical          +2.144        +0.219
func   fast             +2.563        +0.087       hold: ``u_ctrl.mx_data[0]`` to ``u_frame.mx_data_q[0]``
bist   slow, typ, fast  as func       as func
shift  slow             +26.073       +0.326       setup: ``ring_in_data[2]`` to ``u_ring.ring_out_data[1]``
shift  fast             +28.404       +0.087
=====  ===============  ============  ===========  =====================================================

The worst setup path is a MATRIX read's new lane select, from the path's
matrix port register to the controller's read data, which waits four cycles
in the handshake but is timed in one. The next worst, in the column DCT and
from the reciprocal word into the quantizer's multiplier, have 0.93 to
0.96 ns. DOUT capture from the SRAMs, the worst family in release 1.0, is not
among the five worst paths of the clock.

================================  ==============  ==============  ==============
clock tree, late arrival          slow            typical         fast
================================  ==============  ==============  ==============
clk registers (5,530 sinks)       1.893-2.263 ns  1.219-1.465 ns  0.816-1.002 ns
clk register skew                 0.370 ns        0.246 ns        0.186 ns
clk macro pins (36)               0.979 ns mean   0.641 ns mean   0.454 ns mean
macro lead (register mean less    1.044 ns        0.662 ns        0.436 ns
macro mean)
ring_clk registers (86 sinks)     0.412 ns mean,  0.262 ns mean   0.174 ns mean
                                  skew 0.013 ns
================================  ==============  ==============  ==============

The register skew includes the gated branches, whose sinks sit one gate and
its own tree below the root: the latest sink is a reciprocal capture flop
behind its wrapper's gate. The macro branch leads the registers by 1.0 ns at
the slow corner as the flow aims.

Exceptions
----------

The constraints are those of release 1.2. ``exceptions.rst``, section Release
2.0, gives the endpoints of every exception on this build: 11,758, as sign-off
counts them, since the shift mode's crossing bound reaches 5,616 SCE pins.
Every SCE pin is timed from ``scan_en`` against its own clock.

Layout
------

.. image:: images/r22_routed.png

The routed layout of R22 (``make layout-images``), with the SRAMs in green and
the keep-out empty.

Not checked
-----------

Glitch power is left out, because the workload runs without cell delays. The
kit's density rules were not run on this GDS (there is no fill), and its extra
DRC rules ran on tiles only (run D04).
