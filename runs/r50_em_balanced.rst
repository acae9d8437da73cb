R50: electromigration of the delivered grid from currents that balance
======================================================================

Run R43 showed that the worst segment on sign-off's currents carries current
that no cell and no via feeds, and that the grid model shows the same pattern
at half the current, so neither 77.6% nor 43.6% is known to be a rail current.
This run gives every grid element of the release 3.3 layout a figure from
currents that balance at every node, in a network that the project solves
itself.

The check
---------

``make check-em-balanced`` (``signoff/check_em_balanced.py``) reads the final
DEF's special wiring of VDD and VSS: the Metal1 rails, every via, the Metal5
and TopMetal1 straps, the bars, the bus and the macro bridges, the Metal5
patches at the via stacks and the block pins. Each shape is a conductor along
its centre line, and shapes of one layer that meet are joined where their
centre lines cross. The cells' pin rectangles are no conductors of their own,
because on the rail they are the rail's metal and a decap's fingers end free.
Each via is one resistor at its centre with its cuts in parallel, and the
intermediate layers of a via stack are one node each. The SRAMs' VDD!, VDDARRAY! and VSS! pins are placed from
their LEF as the DEF places the macro, and become Metal4 conductors that the
Via4 arrays land on.

The loads are sign-off's power by instance (``power/instances.tsv``) at 1.2 V.
Each cell draws at the centre of its supply pin's span on the rail, and each
SRAM along its own pins, shared by length. The analysis's own list
(``::so::watts`` of ``ir/NET.tcl``) agrees with the table wherever it names an
instance, but leaves out 104,794 decaps, fillers and antenna cells
(0.0616 mW), which the check loads as well. Every node inside one of
sign-off's source boxes (``::so::sources``) is held at 0 V. Resistances are
``::so::ohms`` per square and per cut, the same values as the technology LEF,
and the limits are the LEF's DCCURRENTDENSITY per um of width or per cut.
SciPy's sparse LU solves each net in double precision.

The node tolerance was fixed at 1 nA before the first run. The narrowest
element, a 0.44 um Metal1 rail, has a DC limit of 0.440 mA, 440,000 times the
tolerance. The check computes each node's current sum from the solved
voltages and fails on:

* an element over 60% of its limit at 1.49 times the workload,
* a node unbalanced by more than 1 nA, or pads whose total differs from the
  loads' by more than 1 nA per node,
* a shape, via or SRAM pin without a figure (a node that reaches no pad
  leaves its pieces without one),
* a missing or empty input, or an instance of the power table that the DEF
  does not hold.

What was run
------------

On the release 3.3 build of ``make signoff`` (SIGNOFF PASS, 52.99 mW)::

    make check-em-balanced check-em-balanced-planted \
        SIGNOFF_OUT=/var/cache/mauke/build/signoff/mauke_dct \
        EM_DEF=/var/cache/mauke/build/test-enable/flow/results/ihp-sg13g2/mauke_dct/test_enable/6_final.def
    make em-compare SIGNOFF_OUT=/var/cache/mauke/build/signoff/mauke_dct \
        EM_DEF=/var/cache/mauke/build/test-enable/flow/results/ihp-sg13g2/mauke_dct/test_enable/6_final.def \
        EM_IR_DIR=/var/cache/mauke/build/checks/em EM_MODEL_DIR=/var/cache/mauke/build/checks/em-model

The check took 86 s and 0.55 GB on one thread, the four planted runs 232 s,
and the comparison 162 s and 1.3 GB. ``runs/r50_em_balanced.txt`` holds the
reports.

Result
------

``EM BALANCED PASS: worst 40.4% of the DC limit at 1.49x (VDD Metal1 at
990.08, 1512.00), at most 60%``. Every one of the 54,554 elements has a figure.
The largest node sum is 0.95 fA, and the pads carry 44.1610 mA on each net,
within 0.1 pA of what the cells (35.3909 mA) and the SRAMs (8.7701 mA) draw.

==========  =========  ======================  ================
layer       elements   worst at 1.49x          place (um)
==========  =========  ======================  ================
Metal1      560        40.4% VDD rail          990.08, 1512.00
Via1 to 3   7920 each  6.0% VDD 10 cuts        988.96, 1496.88
Metal4      1392       6.4% VDD SRAM pin       1652.46, 1474.00
Via4        10088      6.0% VDD 10 cuts        988.96, 1496.88
Metal5      8119       35.9% VSS 4.4 um        1319.54, 41.78
TopVia1     10522      21.6% VDD 16 cuts       1648.96, 1494.89
TopMetal1   113        21.1% VDD 4 um strap    988.96, 1506.54
==========  =========  ======================  ================

The worst rails lie next to the north pads, where the via stacks under the
pad strap are close to the pad's level and the rails carry current along to
the stacks of the next straps. No element is over 60%, so the grid needs no
change.

Beside sign-off's and the model's
---------------------------------

Rail currents at the workload, in mA, with the shares at 1.49 times. Cells is
what the cells on the rail between its nearest vias draw. Places 1 to 10 are
the ten worst of the 36 segments over 60% on sign-off's currents, the first
of them R43's place.

=======================================  ========  ======  ========  ======  ========  =====  ========
place (um)                               sign-off  model   balanced  cells   sign-off  model  balanced
=======================================  ========  ======  ========  ======  ========  =====  ========
1, 2: VSS 1095.09 and 1095.48, 1455.30   0.2292    0.1147  0.0426    0.0499  77.6%     38.8%  14.4%
3 to 7: VSS 1015.74 to 1017.34, 1500.66  0.2212    0.0878  0.0940    0.0001  74.9%     29.7%  31.8%
8, 9: VSS 1111.26 and 1111.92, 1455.30   0.2171    0.1026  0.0305    0.0499  73.5%     34.7%  10.3%
10: VSS 460.27, 162.54                   0.1938    0.0501  0.0444    0.0025  65.6%     17.0%  15.0%
model's VDD worst, 990.24, 1504.44       0.0002    0.1209  0.1153    0.0049  0.1%      40.9%  39.0%
model's VSS worst, 1023.42, 1372.14      none      0.1287  0.0547    0.0267  none      43.6%  18.5%
=======================================  ========  ======  ========  ======  ========  =====  ========

* At R43's place the balanced rail carries 0.043 mA, less than the 0.050 mA
  that the cells of its span draw, and a fifth of sign-off's figure. The span
  runs between the via stacks at x 1078.96 and 1138.96. R43 named 1018.96 and
  1138.80, because its evidence script looked for via nodes on the rail's
  centre line, and sign-off puts the Metal1 end of the stack at 1078.96 at
  (1078.935, 1454.967).
* At y 1500.66 only decaps sit between the stacks at x 958.96 and 1018.96
  (0.1 uA). The balanced 0.094 mA runs along the rail from the stack under the
  north VSS pad's strap to the next strap's stack. Sign-off reads 2.4 times
  that, the model nearly the same.
* The model agrees with the balanced figure at its VDD worst (40.9% and
  39.0%), where rails carry pad current, and reads 2.4 times it at its VSS
  worst. Sign-off's network holds no rail resistor across that point, and at
  the VDD place only a 0.2 uA one.

Straps, via stacks and pads, shares at 1.49 times. The balanced figure is that
of the element at sign-off's worst place of the layer.

==========  =============================  ========  ========  =====
layer       sign-off's worst (um)          sign-off  balanced  diff
==========  =============================  ========  ========  =====
Via1 to 3   10 cuts, 988.96, 1496.88       7.0%      6.0%      -1.0
Metal4      4.42 um, 1293.61, 20.41        15.1%     0.0%      -15.1
Via4        36 cuts, 453.83, 41.78         10.6%     4.0%      -6.6
Metal5      4.4 um, 301.61, 37.29          32.4%     29.0%     -3.4
TopVia1     16 cuts, 1318.96, 41.78        26.8%     15.9%     -10.9
TopMetal1   4 um, 1318.96, 10.00           21.1%     18.1%     -3.0
==========  =============================  ========  ========  =====

Sign-off's Metal4 figure is a piece of a Via4 array's own enclosure over an
SRAM pin, which the balanced network keeps as one node, so the pin beside it
is compared. Sign-off's via stacks run 1 to 11 points above the balanced ones,
its straps 3 points.

=====================  ========  ========  ======
pad (um)               sign-off  balanced  diff
=====================  ========  ========  ======
VDD 328.96, 1509.39    7.388     7.254     -0.134
VDD 988.96, 1510.63    6.705     8.600     +1.895
VDD 1648.96, 1510.78   7.305     7.464     +0.159
VDD 328.96, 4.00       14.400    14.373    -0.027
VDD 1288.96, 5.00      8.312     6.470     -1.842
VSS 298.96, 1510.78    5.458     5.467     +0.009
VSS 958.96, 1510.53    15.984    17.508    +1.524
VSS 1618.96, 1510.78   6.836     7.004     +0.168
VSS 298.96, 5.00       7.259     6.882     -0.377
VSS 1318.96, 5.00      8.502     7.299     -1.203
=====================  ========  ========  ======

Sign-off's pads carry 44.110 mA on VDD and 44.039 mA on VSS, against 44.161 mA
balanced. On VDD the difference is the leakage that the analysis does not
load. The further 0.07 mA on VSS was not traced. The balanced network sends up to 1.9 mA more through the north
pads at half the width and less through the south pads at two thirds.

The hand-off EM report
----------------------

``signoff/ir_em_report.py`` now takes the balanced element table as the
block's figures and sets the model's and sign-off's beside them with their
cause. Run by hand on the same inputs, it reads 40.4% at 1.49 times with no
element over 60%, beside the model's 43.6% and sign-off's 77.6% (36 elements
over 60%, 9 over 70%). ``make views`` was not run.

Not checked
-----------

* The highest node voltage of the balanced network is 6.85 mV on VDD and
  8.72 mV on VSS, against sign-off's worst drops of 5.10 mV and 6.44 mV at the
  cell terminals. The difference was not traced. Sign-off's network counts a
  rail's metal twice where a cell's pin rectangle overlaps it (run R39), which
  would lower its drop.
* A wide shape is one centre line, and where two shapes cross the crossing
  is one node, so current crowding across the 20 um bus and the wide straps
  is not seen. A via array is a point at its centre.
* How an SRAM spreads its current over its own pins is not known. The check
  shares it by pin length.
* No second solver of merged shapes was run against this one.
* ``make signoff`` now runs the check after the grid model, but no full
  ``make signoff`` ran on this branch.
