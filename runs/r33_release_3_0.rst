R33: release 3.0 signed off
===========================

A clean clone of commit b7c1160 with an empty build folder went through
``make signoff SIGNOFF_FLAGS=--record`` in 22.5 minutes. The layout is a
respin from the RTL with the transforms' pairs, operand registers, hold
registers and 20 new clock gates, in the frozen outline, with release 2.1's
floorplan, grid, clock tree and routing scripts. Sign-off ended in
``SIGNOFF PASS mauke_dct: 30 passed`` with the lock (limits, bench and cases)
and the outline goal in. The frozen check does not apply, since no earlier
layout is kept. The project's own checks passed after it: scan shift,
four-state reset, electromigration, routed-netlist equivalence, power
breakdown, exception record and grid currents. ``runs/signoff.csv`` was
recorded again. Excerpts are in ``excerpts/r33_signoff.txt`` and
``excerpts/r33_timing_record.txt``, and the layout picture is
``images/r33_routed.png``.

Figures
-------

==============================  ==================  ==================
figure                          release 2.1 (R28)   release 3.0 (R33)
==============================  ==================  ==================
power at the workload           63.22 mW            52.93 mW
setup, slow, func and bist      +0.841 ns           +0.949 ns
hold, fast                      +0.087 ns           +0.093 ns
shift setup, slow               +26.07 ns           +26.40 ns
cells in synthesis              35,400              36,582
logic cells in synthesis        34,229              35,169
flops                           5,616               5,717
clock gates                     30                  50
standard-cell area              719,814 um2         745,762 um2
utilization of the core         54.14%              54.87%
wire length                     2.40 m              2.57 m
timed endpoints                 44,997              45,758
==============================  ==================  ==================

Power by group at the workload (``make power-breakdown``): SRAMs 10.52 mW,
clock tree 9.42, clock gates 0.19, flops 22.54, logic 10.25. Against
release 2.1 the flops fell by 7.55 mW, the logic by 2.46 and the clock tree
by 0.37, while the clock gates rose by 0.08.

The worst setup path is in the column transform of the field path, from the
row-start flag of the operand stage through the base select and the 28-bit
carry chain to ``u_field.u_col.sum_q[6][27]`` (+0.949 ns at the slow corner).
The timing record (``make timing-record``) read every mode and corner's worst
setup and hold within 0.00 ps of sign-off.

Grid
----

The own grid checks of this run used R26's share (0.248, so 1.56 times
peak): electromigration 47.1% of the DC limit (VSS Metal1 at 1020.44,
1455.30), the north VSS pad at 1/2 24.66 mA, and drops of 0.66% and 0.85%.
Sign-off's own IR check at peak read VDD 0.42% and VSS 0.54%. The figures at
the release's own glitch share are in run R34.

Not checked
-----------

* Glitch power is outside sign-off's power figure; run R34 measures it on
  this netlist.
* Fill and the kit's extra DRC rules, as in earlier releases
  (``signoff/pending``).
