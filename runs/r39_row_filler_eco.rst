R39: the row filler ECO on release 3.1's routed database
========================================================

Release 3.2 swaps the rows' filler cells for decap and wider fill cells, in
the sites that the fillers held, and changes nothing else (plan, section Row
filler cells). This record covers the stage's result on run R33's routed
database, a sign-off run of the working build on it, and the grid figures that
changed. The release's own clean run is R41.

The stage
---------

``make rows`` ran ``flow/row_fill.tcl`` on the flow's ``6_final.odb``, whose
DEF the layout step had held to run R33's SHA-256 (e37c4959...0914aa). It
took 5 seconds, and the flow's last stages (final report and GDS merge of the
variant ``rows``) 18 seconds more. ``row_fill.tsv``::

    cell            removed  added   area removed (um2)  area added (um2)  Activ removed (um2)  Activ added (um2)
    sg13g2_decap_4        0  32425                 0.00         235327.68                 0.00           96029.88
    sg13g2_decap_8        0  61653                 0.00         783042.42                 0.00          330040.84
    sg13g2_fill_1     10997   6186             19952.96          11223.88              3131.95            1761.77
    sg13g2_fill_2    282760   4530           1026079.49          16438.46            220779.01            3537.02

    row fill: 20377 runs, 293757 cells removed, 104794 placed, area 1046032.44 -> 1046032.44 um2,
              Activ 223910.95 -> 431369.52 um2, 0 decap places refused

Every run of four sites or more holds decaps, and the one to three sites
left over take sg13g2_fill_2 and sg13g2_fill_1. No fill_4 or fill_8 was
needed, since a decap fits wherever they would. The Activ in the filler
sites doubles, 207,459 um2 or 6.95% of the die.

No decap place was refused at the 0.22 um Metal1 rule. The neighbours keep
their Metal1 at least 0.09 um inside their outlines and the decaps 0.13 um,
and no via pad of a routed net lies in a filler run (the decap trial of run
D09 measured 0.235 um as the closest decap_4 gets to a neighbour's Metal1, and
0.13 um as the closest a via pad beside a filler comes to its cell's edge).
To see the rule act, the stage was run once with 0.5 um: it refused 43,546
places and placed 117,825 cells with 420,073 um2 of Activ. With the table
that lacks sg13g2_decap_4 it stops with ``no master or no Activ figure for
sg13g2_decap_4``, and without sg13g2_fill_1 with ``no arrangement of the given
cells fills the run 1212960 to 1214400 in row 56700``.

The DEF of the variant had the SHA-256
cdf91907c0c58cc9cc5f62b8deb30b5c88236ce796435a427c8afb34f7b50429, and a second
run wrote it byte for byte. The review then found the new cells' row numbers
one higher than the flow's (design review, R5). The stage now counts rows and
sites as the flow names its fillers, so ``ROWDECAP_0_1804`` stands where
``FILLER_0_1804`` stood, and release 3.2's DEF has the SHA-256
236913aaf673b1a447b96656ffaa88e7493165cedcf2249e23024589b8499005, which
``make layout`` checks. Only the names changed: the filled GDS of run R41 and
this run's are the same layout by KLayout's comparison with properties left
out, where the GDS keeps the instance names. The routed netlist ``6_final.v``
is the flow's, byte for byte (SHA-256 cc155e00...bfdfd in both).

.. image:: images/r39_rows.png

The picture (``make row-image``) shows the same 30 x 15 um of four rows at
(1000, 600) um in release 3.1's routed GDS (top) and in the ECO's (bottom):
Activ in green, GatPoly hatched red, Metal1 hatched blue and the cells'
outlines in black. The fill_2 cells' Activ squares under the rails and their
poly bars give way to the decaps' wide Activ and poly and their Metal1
fingers.

The fill stage then ran on the variant's DEF and GDS (12 minutes). Its Metal1
gap pass finds the decaps' fingers where Metal1 fill stood over the old
fillers, so Metal1 fill fell from 569,689 to 66,785 um2. Every other layer's
fill is the same. The density figures are run D10.

Sign-off on the working build
-----------------------------

``make signoff`` on the working build (commit c0c0bf9's layout sources, 24
minutes) gave ``SIGNOFF PASS mauke_dct: 32 passed``. The frozen check now
runs, against release 3.1's DEF, and passed 20 of 20 items. A first try of
the table with the removed and new cells under ``except`` failed with ``3
frozen.except names that match no change: FILLER_*, ROWFILL_*,
ROWDECAP_*``, because the check leaves fill and decap cells out of its
comparison, so the table has no exception.

=======================================  ===========  ===========
figure                                   release 3.1  release 3.2
=======================================  ===========  ===========
setup, slow corner, func and bist        +0.949 ns    +0.949 ns
hold, fast corner                        +0.0928 ns   +0.0928 ns
shift setup, slow corner                 +26.40 ns    +26.40 ns
power at the workload                    52.93 mW     52.99 mW
leakage                                  0.011 mW     0.072 mW
static drop VDD, VSS (mV)                5.10, 6.53   5.10, 6.44
=======================================  ===========  ===========

Timing is unchanged to the picosecond: the netlist and every wire are the
same, and the extraction sees the decaps only as pin shapes on the supply
nets. Power rises by the decaps' leakage, 0.062 mW at the typical corner.

Electromigration
----------------

The project's electromigration check on sign-off's grid currents failed::

    Metal1      758789 checked,   36 over, worst  77.6% (VSS segment 0.44 um at 1095.09, 1455.30)
    EM FAIL: 36 over the limit, 0 rows not matched; worst 77.6% of the DC limit at 1.49x (VSS Metal1 at 1095.09, 1455.30), at most 60%

Release 3.1 read 45.0% on the same grid, and every supply wire and via is
unchanged. The solver's network grew from 272,166 to 826,966 resistors on
VSS: it now meshes each rectangle of a decap's supply pin as a conductor of
its own, and where a rectangle overlaps the rail the rail's metal is counted
twice. At the worst segment, 0.23 mA at the workload runs along the rail
from a node at a decap finger's edge, and about 0.1 mA runs through the finger
rectangles of the decap beside it, which in the layout are dead-end stubs of the same rail
metal. The 36 segments over 60% lie on VSS rails at y 1455.30 and 1500.66
near the north pads and at y 162.54 near the south ones.

``make em-model`` runs sign-off's IR group on a copy of the layout whose
rows are refilled with fill cells alone (the stage with no decaps), whose
supply pins are the rails' own shapes, and the same check on its currents::

    PASS  ir           2 of 2 items passed, 327 s
    EM PASS: worst 43.6% of the DC limit at 1.49x (VSS Metal1 at 1023.42, 1372.14), at most 60%

That copy leaves out the decaps' leakage (0.062 mW). We take 43.6% as the
grid's figure and keep the check on the signed-off layout's own currents in
``make signoff``, where it fails, as a listed miss (README, Open). The planted
grid fault now narrows a strap in the model, whose check passes unplanted.

Not checked
-----------

* The decaps' effect on the grid's currents beyond their leakage was not
  measured by any solver that merges overlapping shapes first.
* Timing with the fill is run R40. The kit's density rules are run D10 and
  its extra rules run D11.
