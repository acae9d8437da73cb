R28: release 2.1 signed off
===========================

A clean checkout of commit 2a7c78d with an empty build folder went through
``make signoff SIGNOFF_FLAGS=--record`` in 22 minutes. The layout step
rebuilt release 2.0 from commit 8351e64 (its DEF equal to R22's, SHA-256
f1a6f990...), ran the grid ECO on it and wrote the flow's final views and GDS.
Sign-off ended in ``SIGNOFF PASS mauke_dct: 31 passed`` with the lock, the
outline goal and the frozen check in, and the project's own checks passed:
scan shift, four-state reset, electromigration, routed-netlist equivalence,
power breakdown, exception record, grid currents, the planted moved cell and
the mask comparison with its planted square. ``runs/signoff.csv`` was
recorded again. The first clean run, R27 at commit 4b372bb, had failed
gatesim, size, equiv and faults because the configuration still named the
flow's own synthesis netlist and base layout, which the ECO build does not
make; commit 2a7c78d points them at release 2.0's synthesis and the ECO's
layout. Excerpts are in ``excerpts/r28_signoff.txt``.

The ECO
-------

Release 2.1's DEF (``build/eco21/flow/results/ihp-sg13g2/mauke_dct/eco21/6_final.def``)
has the SHA-256
4be1c22869cc606a6a9c4812d628255f83bf7a376909c488f17c7aaddf003f36.

The grid step rebuilt the grid from the grid scripts on release 2.0's routed
database: 14 supply shapes new or moved and 26 gone out of 53,164. No signal
net touches a new shape, so nothing was routed again; the router's nine DRC
markers of release 2.0 stayed nine, with no net left without wire and no
antenna violation. Sign-off's frozen check found no change to ports, base
layers, placement, clock tree, pins, pin order, outline, TopVia2 or TopMetal2.
The masks that differ from release 2.0's GDS (``make mask-xor``) are:

=================  ======  ============  ==============================================
layer              shapes  area (um2)    why
=================  ======  ============  ==============================================
Metal2 to Metal4   4 each  3.2 to 4.5    pieces of the four VDD via stacks removed
Via1 to Via4       40 each 1.4           cuts of those stacks
Metal5             16      1,184         the four bridges, and the stacks' pieces
TopVia1            16      2.8           the stacks' top cuts
TopMetal1          10      7,989         the bar, seven VSS straps run on, two VDD cut
=================  ======  ============  ==============================================

Every front-end layer, the contacts and Metal1 are the same.

Grid
----

Figures are at 1.25 times the workload's peak (63.22 mW, unchanged), from
sign-off's grid analysis on R22's and R28's layouts (``make grid-paths``,
``r25_grid_currents_r22.txt`` and ``r28_grid_currents.txt``).

=========  ================  ===============  =========  ========
layer      release 2.0 R22   release 2.1 R28  over 50%   over 50%
                                              R22        R28
=========  ================  ===============  =========  ========
Metal1     69.7%             43.7%            28         0
Via1-3     7.4%              5.1%             0          0
Metal4     15.8%             14.2%            0          0
Via4       7.4%              11.5%            0          0
Metal5     36.2%             35.0%            0          0
TopVia1    30.5%             25.4%            0          0
TopMetal1  24.8%             20.5%            0          0
=========  ================  ===============  =========  ========

The worst element is now a VDD rail at (988.69, 1459.08), beside the via
stack of the north VDD pad's strap, 35.0% at peak. The Metal5 and Via4
figures rose where the field bridge joins the field transpose macro's VSS
strap (3.0 mA over it). Across the core rows east of the frame transpose
macro, VSS carries 0.34 mA in the rails and 0.67 mA in the straps, from 2.07
and 4.07 mA; in the channel west of the field macro the rails carry 0.52 mA,
from 0.71. The north VSS pad at 1/2 now gives 23.7 mA, 36% of the rail, from
13.9 mA (review finding G1).

Static drop at 1.25 times peak is VDD 0.62% (7.5 mV) and VSS 0.86% (10.3 mV),
against release 2.0's 0.65% and 1.06%.

Run R26 measured 24.8% of glitch power over the sign-off figure. At 1.25
times peak plus that share (1.56 times sign-off's peak) the worst element
reads 54.6% and the drops 0.78% and 1.07%, if the glitch current spreads as
the rest does. It does not quite: R26 puts almost all of it in the two paths'
transform and quantizer logic, while the worst element sits in the rows
between the frame transpose macro and the frame level buffer.

Timing and power
----------------

Nothing on a signal path changed, and sign-off's figures equal R22's: setup
+0.841 ns in func and bist at the slow corner, hold +0.087 ns at the fast
corner, shift +26.07 ns, 63.22 mW at the workload (SRAMs 10.52, clock tree
9.79, clock gates 0.11, flops 30.09, logic 12.71). The supply shapes next to
signal wires changed no slack at the reported precision.

Pictures
--------

``images/r28_grid_north.png`` and ``images/r28_grid_south.png`` show the
supply shapes on Metal5 and TopMetal1 around the frame and the field
transpose macro, x 250 to 1050 um: the bar along the north edge, the bridges
in the channels beside the macroblock buffers, and on the south edge release
2.0's VDD bus. ``images/r28_routed.png`` is the routed layout of this run,
and the README picture a small copy of it.

Not checked here
----------------

The kit's extra DRC rules did not run on this GDS in this run (run D05 runs
them on tiles). The chip's tap and ring resistance is not in sign-off's IR
analysis, which feeds ideal pads.
