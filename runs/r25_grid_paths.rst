R25: where the grid current goes in release 2.0
===============================================

Release 2.0 signed off with its worst grid element at 69.7% of the DC limit at
1.25 times the workload's peak (run R22). This record follows the current from
the pads into the twelve macros on R22's layout, to find why a standard-cell
rail carries it, before any change. ``make grid-paths`` ran
``flow/grid_paths.py`` on R22's DEF, its grid analysis (``ir/VDD.current.csv``,
``ir/VSS.current.csv``) and its power by instance. The full report is
``r25_grid_currents_r22.txt``; figures below are at 1.25 times peak.

Pads and macros
---------------

Each rail carries about 65.8 mA. The north VSS pad at 1/2 of the width gives 13.9 mA
and the south VSS pad at 2/3 gives 14.9 mA; no pad exceeds 22.4 mA (south VDD
at 1/6, which also feeds the VDD bus under the keep-out).

Ten macros sit under a pad or inside the core and draw 0.26 to 0.34 mA per
rail. The two transpose macros draw 3.8 mA each, because both ports run every
cycle. They are the only macros on a pad edge with no pad over them, and none
of their TopMetal1 straps reaches a pad:

=====================  ====  =========================================  ==========
macro                  net   enters over TopVia1 from strap x (mA)      worst rail
=====================  ====  =========================================  ==========
frame transpose        VSS   839: 1.21, 779: 0.71, 479: 0.64, 719: 0.41  69.7%
frame transpose        VDD   449: 1.10, 809: 1.00, 509: 0.53, 749: 0.51  49.6%
field transpose        VSS   479: 1.40, 539: 0.82, 599: 0.44, 839: 0.37  53.6%
field transpose        VDD   449: 3.11, 509: 1.87, 809: 1.63, 749: 0.99  20.0%
=====================  ====  =========================================  ==========

The field transpose macro's VDD is the exception: the south VDD bus runs under
it and joins its VDD straps to the south VDD pad at 1/6.

The frame transpose macro's VSS straps over it run from the keep-out up to the
macro. Its 3.8 mA enters them from the core rows between the keep-out and the
macro, and those rows get it from the north VSS pad's strap 100 um east and,
through the 20 um channel, from the straps of the macroblock buffer under the
pad at 1/6. Across the rows east of the macro (x = 868 um, between the
macro's edge and the next VSS strap), 2.07 mA flows in 67 Metal1 rails and
4.07 mA in 17 Metal5 straps, so the rails take a third, in line with their
share of the conductance (four 0.44 um rails beside each 2.6 um strap). The
field transpose macro's VSS is fed the same way from the south, mostly from
the west through the channels between the field macroblock buffers
(x = 426 um: 0.71 mA in rails, 3.62 mA in straps).

Elements
--------

=========  =====  =============================  ========
layer      worst  where                          over 50%
=========  =====  =============================  ========
Metal1     69.7%  VSS 869.66, 1341.90            28
Via1-4     7.4%   VSS 958.96, 1508.22            0
Metal4     15.8%  VSS 1320.12, 41.30             0
Metal5     36.2%  VSS 1319.40, 41.78             0
TopVia1    30.5%  VSS 1318.96, 41.78             0
TopMetal1  24.8%  VSS 1318.96, 40.00             0
=========  =====  =============================  ========

The 28 Metal1 elements over 50% lie in four places, every one on VSS and every
one on a path into a transpose macro: below the frame macro's east end (69.7%,
7 elements), at the north VSS pad's rail (60.9%, 2), and in the channels
beside the field macroblock buffers at x 360 to 390 um (56.5% and 54.5%, 19).
The inner macros (reciprocal memories, second macroblock and level buffers)
draw their current through the core rows too, but at 0.3 mA their nearest
rails read under 50%, except the frame second macroblock buffer's VDD (49.6%),
which shares the rows below the frame transpose macro.

The grid takes 22.0% of the Metal5 track length outside the macros and the
keep-out, and 8 to 19% over the macros' pin edges (20 um either side).

Plan
----

The fix is at the cause: give each transpose macro a supply path from the pads
that stays on TopMetal1 and Metal5.

* North: a TopMetal1 VSS bar along the edge from the frame transpose macro's
  VSS straps to the north VSS pad's strap, above the macro's last VDD via. The
  VDD straps in its way end below it. It is TopMetal1 alone, where no signal
  runs.
* Both transpose macros: Metal5 bridges across the 20 um channel to the
  macroblock buffer beside them, which lies under the pads at 1/6, joining the
  outermost strap of each net on both macros.
* South: no bar is possible for VSS, because the south VDD pads and their
  straps stand between the field transpose macro and both VSS pads. Its VDD
  already has the bus.

Applied to R22's database and analysed with the same grid analysis outside
sign-off, these sections gave:

=====================================  ==============  ===============
figure                                 release 2.0     with the change
=====================================  ==============  ===============
worst element (Metal1)                 69.7% VSS       43.7% VDD
Metal1 elements over 50%               28              0
VSS rails / straps at x 868, north     2.07 / 4.07 mA  0.34 / 0.67 mA
worst Metal5                           36.2%           35.0% (bridge)
IR drop VDD / VSS                      0.65% / 1.06%   0.62% / 0.86%
Metal5 track share outside macros      22.0%           22.0%
=====================================  ==============  ===============

The new worst element is a VDD rail beside the north VDD pad at 1/2. Dropping
every other core Metal5 strap on top of the change gave 55.7% and a VDD drop of
0.68%, above release 2.0's, so no strap is removed. These figures are the
plan's expectation; the release's sign-off run gives the measured ones.
