R43: sign-off's grid network at the worst electromigration segment
==================================================================

Run R39 put the electromigration failure on sign-off's currents (77.6% of the
DC limit at 1.49 times peak, against 60%) down to the way the grid solver
meshes the decaps' supply pins, from the growth of its VSS network from
272,166 to 826,966 resistors. This run looks at the network itself at the
worst segment and at the same place in the grid model of ``make em-model``.

What was run
------------

``make em-evidence`` runs ``flow/em_network.py`` on run R41's build, the
release 3.2 sign-off::

    make em-evidence SIGNOFF_OUT=/var/cache/mauke/r41/signoff/mauke_dct \
        EM_DEF=/var/cache/mauke/r41/rows/flow/results/ihp-sg13g2/mauke_dct/rows/6_final.def \
        EVIDENCE_MODEL_DIR=/var/cache/mauke/r41/checks/em-model

It reads sign-off's IR folder (``NET.current.csv``, one row per resistor of
the solver's network with its end nodes and current, and ``NET.tcl`` for the
layer resistances and the supply), the final DEF, the grid model's folder
(``rows.def``, ``em/NET.current.csv``, ``signoff/ir/NET.tcl``), sign-off's
power by instance and the cell LEFs. It finds the worst segment with the
electromigration check's own code (``signoff/check_em.py``), then lists every
Metal1 resistor within 5 um along the rail and half a row either side, in
both networks, with the cells there and the decaps' VSS pin rectangles placed
from the LEF by the DEF's location and orientation. Resistance is the layer's
sheet value times length over width, where a resistor runs along one
rectangle. It took 75 seconds. ``runs/r43_em_network.txt`` is an excerpt of
its output.

The place
---------

The worst segment is VSS Metal1 at (1095.09, 1455.30), 0.2292 mA at the
workload and 77.6% at 1.49 times, as the check reported in run R41. It is a
0.28 um rail resistor from the left edge of a finger of ``ROWDECAP_383_2276``
(``sg13g2_decap_4``, FS, below the rail) to the left edge of a finger of the
scan flop ``level_line[42][0]`` (``sg13g2_sdfrbpq_1``, N, above the rail),
in series with a 0.505 um one. A node's unlisted current below is the least
current that must enter or leave it by a connection that the current file
does not list (the largest listed current less the sum of the others).

=========================================  ==========  ============
at the place (mA at the workload)          sign-off    grid model
=========================================  ==========  ============
largest current in a rail resistor         0.2292      0.1147
largest current in a decap pin resistor    0.1051      none
largest current in another cell's pin      0.0234      0.0105
sum across a cut at x 1095.09              0.2292      0.1147
sum across a cut between nodes, least      0.00009     0.00012
largest unlisted current at a node         0.2281      0.1143
rail resistors per um                      1.70        1.60
decap pin resistors per um                 0.40        0
all resistors per um                       2.30        1.80
=========================================  ==========  ============

The rail resistors on either side of the worst one carry 1.1 uA and 6.1 uA,
and the rail's nearest vias, 120 um apart at x 1018.96 and 1138.80, carry
17.7 uA and 34.5 uA. The 37 cells on the rail between those vias draw
79.1 uA in all, and the five cells at the place about 26 uA. The 0.229 mA
in the worst segment therefore does not come along the rail. It enters and
leaves at the two pin-edge nodes through connections that the current file
does not list: at each of them the listed resistors leave 0.228 mA
unbalanced. A cut across the rail and the fingers at x 1094.20, 0.9 um to the
west, crosses listed resistors that carry 0.09 uA in all. The decap's three finger rectangles hold four resistors of their
own, diagonal ones between nodes inside the fingers, which carry up to
0.105 mA, and the rail has no resistor of its own between x 1093.57 and
1094.295, where those four stand in for it.

In the layout the rail and the decap's VSS rectangles are one piece of
Metal1. Each finger meets the rail and ends free, so in DC it carries only the
decap's leakage, 0.0003 uA. Over the whole VSS network, sign-off's holds
28,061 Metal1 nodes with more than 0.01 mA unbalanced and 399 with more than
0.1 mA, the grid model 14,175 and 19.

Conclusion
----------

The evidence from sign-off's own network is that the worst current doesn't
flow along the rail. It crowds into a short rail piece between a decap
finger's edge and a logic cell finger's edge, and enters and leaves it
through connections that the current file does not list. At this place it is
twice what the grid model gives and three times what the cells on the whole
120 um span draw. The grid model shows the same pattern at half the current,
so its 43.6% also comes from the solver's handling of pin rectangles and is
no measured bound. It is the lower of the two figures that one solver gives
for one grid, and we keep it as the block's figure. Sign-off's 77.6% stays
beside it as a listed miss.

The target failed once on a bad input: with ``EVIDENCE_MODEL_DIR`` pointing
at a folder that does not exist it printed ``EM EVIDENCE FAIL: missing or
empty input .../no-such-model/rows.def`` and make stopped with an error. With
an IR folder whose current files hold only their header it printed ``EM
EVIDENCE FAIL: no segment was checked`` and stopped.

The hand-off report (``ir_em/report.txt`` of the views) now takes the grid
model's currents as well. Written from run R41's inputs it gives the model's
43.6% as the block's figure and sign-off's 77.6% beside it, with 36 elements
over 60% and 9 over 70%.

Not checked
-----------

* The solver's source was not read, so what the unlisted connections are
  (a cell terminal joined to every node in its pin shapes is the likely
  form) is inferred from the currents, not seen.
* Only the worst place was listed. The other 35 segments over 60% (34 on
  VSS and one on VDD at (988.88, 1496.88), 60.3%) were not examined one by
  one; the counts over the whole network are the only figure for them. Run
  R39's note that all 36 lie on VSS rails is wrong by that one.
* No solver that merges the layer's shapes before meshing was run, so no
  figure for the rail's physical current stands beside the two.
* The grid model leaves out the decaps' leakage (0.062 mW at the typical
  corner).

Note of 2026-12-27 (run R53)
----------------------------

The span named above is wrong on its west end. ``flow/em_network.py`` took
as the rail's vias the via resistors of sign-off's network with an end on the
rail's centre line, and sign-off's network joins the Metal1 end of the stack
at x 1078.96 to a node at (1078.935, 1454.967), 0.33 um below it. That stack
was missed, so the span ran from 1018.96 to 1138.80 (the Metal1 node of the
next stack) where the stacks at 1078.96 and 1138.96 bound it, as run R50
noted. The script now takes the DEF's vias whose cut shapes overlap the rail,
matches each via resistor of sign-off's network to them by the via's outline
and half the solver's node pitch, and fails if a via of the DEF has no
resistor or a via resistor at the rail has no via.

Run R41's build of release 3.2 is no longer on the machine, so the rerun used
release 3.4's signed-off build (run R52), whose grid is release 3.2's::

    make em-evidence SIGNOFF_OUT=/var/cache/mauke/build/signoff/mauke_dct \
        EM_DEF=/var/cache/mauke/build/test-enable/flow/results/ihp-sg13g2/mauke_dct/test_enable/6_final.def \
        EVIDENCE_MODEL_DIR=/var/cache/mauke/build/checks/em-model

Before the fix this build gave the figures of this record, the worst segment
at VSS Metal1 (1095.09, 1455.30) with 0.2292 mA and 77.6% among them. After
it the span is 1078.96 to 1138.96::

    1078.96   1455.30 via1_2_4000_440_1_10_410_410   10   0.0220  (1078.935, 1454.967)  <
    1138.96   1455.30 via1_2_4000_440_1_10_410_410   10   0.0345  (1138.800, 1455.300)  <

=============================================  ===================  ===================
span of the rail at the place                  as recorded above    run R53
=============================================  ===================  ===================
nearest vias (x um)                            1018.96, 1138.80     1078.96, 1138.96
their currents in sign-off's network (mA)      0.0177, 0.0345       0.0220, 0.0345
cells on the span, their draw (mA)             37, 0.0791           13, 0.0499
largest rail current, sign-off / model (mA)    0.2292 / 0.1284      0.2292 / 0.1147
=============================================  ===================  ===================

The 0.229 mA at the place is therefore 4.6 times what the cells of its span
draw, not three times, and the conclusion stands. The 0.0499 mA is run R50's
figure for the span. With the Via1 resistor at 1078.96 taken out of a copy of
sign-off's VSS current file the script failed with ``EM EVIDENCE FAIL: 1 Via1
vias of the DEF on the rail have no resistor in sign-off's network, first at
(1078.960, 1455.300)``, and with a missing model folder it failed on the
missing input. ``runs/r53_em_evidence_rerun.txt`` is an excerpt of the rerun.
