D09: the filler cells and the Activ density of release 3.1's rows
=================================================================

Release 3.1 misses two of the kit's Activ density rules (run D07): global
Activ is 30.2% against 35% (AFil.g), and the four 800 um windows that take in
part of the keep-out hold 21.0 to 22.8% against 25% (AFil.g2). Activ fill
only goes where there are no rows, so the rows themselves decide these
figures. Every site that no logic cell takes is filled with sg13g2_fill_1 or
sg13g2_fill_2. The library's wider fill cells and its decap cells carry more
Activ, and a change that puts them in the same sites and touches nothing else
would raise the density without moving a cell or a wire. This record measures
the cells and works out what such a swap would give. Nothing was swapped.

The inputs are run R38's files: the routed DEF, which is run R33's (SHA-256
e37c4959...0914aa), and the filled GDS. ``make row-filler-record`` reads both
from the build by default (``6_final.def`` of the flow's results and
``build/fill/mauke_dct.gds``), and was pointed at R38's build with
``ROW_FILLER_DEF`` and ``ROW_FILLER_GDS``. It runs ``flow/cell_layers.py`` on
the kit's standard-cell GDS and LEF, in under a second, and
``flow/filler_density.py`` on the DEF and the filled GDS. The whole target
took 123 seconds, nearly all of it in reading and merging the GDS's Activ and
GatPoly. Its results are in ``build/row-filler``.

Filler cells and their Activ
----------------------------

``flow/cell_layers.py`` measures Activ (1/0) and GatPoly (5/0) of each cell in
the kit's GDS, clipped to the cell's placement boundary. The boundary is the
LEF's SIZE at its ORIGIN. The script stops unless the GDS cell's own boundary
shape (189/4) equals that box and every Metal1 pin rectangle of the LEF is
drawn in the GDS at the same coordinates, which holds for every cell below.
On sg13g2_inv_1, for example, the LEF gives SIZE 1.44 BY 3.78 at ORIGIN 0 0
and pin Y at 0.855 0.61 1.085 3.175, and the GDS draws the boundary at (0, 0;
1.44, 3.78) and a Metal1 pin shape at exactly (0.855, 0.61; 1.085, 3.175).
The Activ strips under the supply rails are drawn 0.15 um beyond the
boundary, into the neighbour's half, so clipping counts each strip once.

==============  ==========  ============  =======  ==============  =========
cell            width (um)  Activ (um2)   Activ    GatPoly (um2)   GatPoly
==============  ==========  ============  =======  ==============  =========
sg13g2_fill_1   0.48        0.2848        15.70%   0.2432          13.40%
sg13g2_fill_2   0.96        0.7808        21.52%   0.8512          23.46%
sg13g2_fill_4   1.92        1.9136        26.37%   2.3104          31.83%
sg13g2_fill_8   3.84        4.1792        28.79%   5.2288          36.02%
sg13g2_decap_4  1.92        2.9616        40.81%   2.5666          35.36%
sg13g2_decap_8  3.36        5.3532        42.15%   5.0827          40.02%
sg13g2_inv_1    1.44        1.9386        35.62%   0.4977          9.14%
sg13g2_dfrbp_1  13.92       19.9713       37.96%   8.1903          15.57%
==============  ==========  ============  =======  ==============  =========

Note that sg13g2_decap_8 is seven sites wide, not eight. The plan (section
Fill) and run D07 say that the filler cells carry no Activ. They do: fill_1
and fill_2 hold 7.50 points of the 30.22% global Activ. Fed a table with
their Activ set to zero, the script's check below is off by 7.50 points on
the die and stops.

Filler area in release 3.1's rows
---------------------------------

The DEF holds 293,757 fillers in 20,377 runs (a run is a row's span of
abutting fillers), 1,046,032 um2 or 35.0% of the die. A cell is counted in a
window when its centre is inside, and its area is clipped to the window:

============  ==============  =============  ===========  ==============  =============  ===========
box           fill_1 cells    fill_1 (um2)   fill_1       fill_2 cells    fill_2 (um2)   fill_2
============  ==============  =============  ===========  ==============  =============  ===========
die           10,997          19,953         0.67%        282,760         1,026,079      34.36%
(0, 0)        1,296           2,342          0.37%        57,156          207,135        32.36%
(0, 400)      2,217           4,029          0.63%        81,076          294,888        46.08%
(400, 0)      2,447           4,432          0.69%        44,120          159,949        24.99%
(400, 400)    2,762           5,029          0.79%        52,737          192,243        30.04%
============  ==============  =============  ===========  ==============  =============  ===========

The other eight windows hold 30 to 42% of their area in fillers
(``build/row-filler/report.txt``).

What the rows could reach
-------------------------

A swap only replaces fillers, so we take each density as the measured one
plus the new cells' Activ less that of the removed fillers, over the area.
In a window, a cell that straddles its edge counts by the share of its area
inside. The Activ is counted as the kit's deck counts it (datatypes 0, 20
and 22, as ``flow/density_table.py`` does), on the deck's grid of twelve
windows, and the keep-out is the DEF's hard placement blockage, (412.400,
361.910) to (901.210, 850.720).

The arithmetic was checked against the GDS itself. The Activ that the GDS
holds under the fillers, replaced by the table's figures for the same cells,
gives back the measured density to within 0.0001 points on the die and 0.03
points in every window (0.018 in the four keep-out windows). The window error
comes from the share rule, since a cell's Activ is not spread evenly over its
height. GatPoly agrees as closely.

The scenarios fill the same runs:

* As is: the DEF's own fillers.
* Widest fill: each run from its left end with as many fill_8 as fit, then
  fill_4, fill_2 and fill_1. This gives 63,859 fill_8, 8,755 fill_4, 9,814
  fill_2 and 10,997 fill_1.
* Decap and fill: decap_8, then decap_4, then fill cells in the same way.
  This gives 74,000 decap_8 (939,859 um2), 7,731 decap_4, 8,834 fill_2 and
  9,925 fill_1.

=================  ==========  ============  ==============  ==========
Activ              as is       widest fill   decap and fill  rule
=================  ==========  ============  ==============  ==========
global             30.22%      32.58%        37.08%          35 to 55%
window (0, 0)      22.78%      25.05%        29.32%          25 to 65%
window (0, 400)    20.99%      24.21%        30.28%          25 to 65%
window (400, 0)    22.23%      23.91%        27.15%          25 to 65%
window (400, 400)  20.96%      22.99%        26.90%          25 to 65%
highest window     34.36%      36.37%        40.35%          65% max
GatPoly global     17.98%      22.06%        23.42%          15% min
GatPoly lowest     12.70%      15.65%        16.63%          none
=================  ==========  ============  ==============  ==========

The keep-out is empty of Activ, so a keep-out window reaches 25% only when
the rest of it holds more:

==========  ========  ============  ==========  ============  ==============
window      keep-out  outside must  as is       widest fill   decap and fill
                      hold
==========  ========  ============  ==========  ============  ==============
(0, 0)      26.5%     34.03%        31.00%      34.10%        39.91%
(0, 400)    27.3%     34.39%        28.88%      33.30%        41.65%
(400, 0)    33.5%     37.57%        33.41%      35.93%        40.80%
(400, 400)  34.4%     38.12%        31.96%      35.06%        41.02%
==========  ========  ============  ==========  ============  ==============

Wider fill cells alone do not close either rule: the die stays 2.4 points
short and three keep-out windows stay under 25%. Decap cells in every run
that takes one, with fill cells for the rest, meet both, with 2.1 points of
global margin and 1.9 points in the poorest window, (400, 400). No scenario
comes near Activ's maximum, and GatPoly rises in every one. With
``ROW_FILLER_AFTER`` set to the DEF of a swap, the same table gains a column
for it. The script then stops unless every other component of that DEF is
where it was. Tried on a DEF in which the decap scenario's cells had been
written in place of the fillers, that column matched the decap scenario in
every figure.

Decap cells beside their neighbours
-----------------------------------

The flow fills the rows with sg13g2_fill_1 and sg13g2_fill_2 only, because
the finish settings said that decap cells break Metal1 spacing (M1.b) beside
their neighbours. No run was on record for that. A later change is to place
sg13g2_decap_4 and sg13g2_decap_8 in the sites that the fillers hold in the
routed layout, so we checked the statement with the kit's own DRC on a trial
GDS of decap pairs.

The trial is built by ``flow/decap_trial.py`` from the kit's standard-cell
and SRAM GDS, by cell references. It reads the row cells of run R33's DEF and
places every decap next to each of them, in rows as the block has them: 3.78
um high, FS on even rows and N on odd rows, abutting so that the rails are
shared. Every test row lies between rows of sg13g2_fill_2, and Metal1
followpins of 0.44 um run along every row, as the flow draws them. Tests in a
row are 3.84 um apart. The trial holds:

* 61 neighbour masters: the 55 row-cell masters of run R33's DEF (logic
  cells, the clock gate, clock buffers, delay cells, tie cells and the antenna
  cell), sg13g2_fill_1, fill_2, fill_4 and fill_8, and the two decaps.
* 1,952 pairs: each neighbour in both rows (N, FS) and both of its
  orientations there, with each decap in both orientations, on its left and
  on its right (32 for each neighbour).
* 48 row ends at a macro: a decap as the last cell of a row, 10 um from the
  outline of the kit's SRAM, on each side where run R33's rows meet that SRAM
  (the block's gaps are 10.08 to 10.45 um). The four SRAM masters take five
  copies, since the 1P_64x64 is too low for one stack of test rows.
* 16 row ends at an empty area, as at the keep-out: a decap at either end of
  a row with nothing beyond.
* 260 controls: every neighbour alone in each orientation (244), and each
  row end closed by sg13g2_fill_2 (16).

Each test has a box, and a marker belongs to the test whose box holds its
centre. A marker that a control also shows at the same place, relative to the
same cell, is not counted against the pair. The trial is 3,963 x 1,384 um with
114,484 cell references, 3.87 million polygons when flattened. It ran with::

  make decap-trial DECAP_TRIAL_DEF=<run R33's 6_final.def>

which runs the kit's DRC runner with ``--disable_extra_rules --no_density
--run_mode=flat --mp=6 --density_thr=1``. The make target took 8 minutes 59
seconds, of which 526 s were DRC (37 rule tables, six at a time, one thread
each).

Result
~~~~~~

No test fails. The summary reads::

  keepout_end: 16 tests, 0 fail
  macro_end: 48 tests, 0 fail
  pair: 1952 tests, 0 fail
  markers in no test box metal1_pin_Offgrid: 2560
  LEF Metal1 space under 0.18 um against M1.b: 1824 pairs agree, 0 disagree

===========================  =====  ======  ==========================
tests                        count  failed  rules broken
===========================  =====  ======  ==========================
decap beside a row cell      1,952  0       none
decap at a macro's halo      48     0       none
decap at an empty row end    16     0       none
controls (markers of their   260    0       none
own)
===========================  =====  ======  ==========================

The only markers of the run are 2,560 of ``metal1_pin_Offgrid``, all inside
the SRAM copies (1,024 in each 1P_64x64, 512 in the 1P_256x32). They lie in
no test box and come from the kit's SRAM layouts, which sign-off checks only
at their edges.

The least Metal1 space between a decap and its neighbour, rails left out, is
0.235 um for sg13g2_decap_4 (beside sg13g2_and2_1 and sg13g2_and2_2) and
0.270 um for sg13g2_decap_8 (beside sg13g2_and2_1). Both are above M1.b
(0.18 um) and above M1.e (0.22 um, which applies only with 1 um of parallel
run beside a line wider than 0.3 um). The decaps keep their own Metal1 at
least 0.13 um inside the cell edge, and the fillers carry no Metal1 but the
rails.

The space predicted from the LEF alone (the Metal1 pins and obstructions of
both cells, rails left out) equals the space measured in the trial GDS in all
1,824 pairs in which both cells have such Metal1. The 128 pairs with a filler
have nothing to predict. A LEF-only rule of 0.18 um predicts no failure, and
the DRC shows none, so the two agree. Because no pair fails, the trial cannot
show the rule predicting a real failure.

The routed layout adds a Metal1 pad under every Via1. Of run R33's 156,135
Via1, pads stand beside a filler on 135,205 sides, and the closest comes
0.13 um from its cell's edge (sg13g2_xor2_1). A decap in that filler's sites
would be 0.26 um from it.

The method was seen to catch a fault. In a copy of the trial GDS, one decap_4
was moved 0.10 um into sg13g2_and2_1 and one decap_8 0.10 um into
sg13g2_inv_1. The same runner and table step reported exactly one failing
pair::

  T0219  pair  sg13g2_and2_1  left  N  N  sg13g2_decap_4  N  fail  M1.b  M1.b:0.135  0.135  0.235

The last column is the LEF's space for the unmoved cells. The inv_1 pair
kept 0.405 um and passed.

The statement "Decap cells break Metal1 spacing (M1.b) beside their
neighbours" is not backed. Neither decap breaks M1.b, nor any other main rule,
beside any row cell of the block, in any orientation, or at a row end. The
comment in the finish settings now says so. The rows still hold plain fill
until the decap change is made.

Not checked:

* The kit's extra rules, density and antenna rules were not run on the trial.
* A decap above or below a cell other than sg13g2_fill_2, and a decap in the
  row next to a macro's or the keep-out's top or bottom edge.
* The routed layout with decaps in it. The trial has no signal wires, and
  only the Via1 pads of the routed layout were measured, from the DEF.

The scripts' own checks
-----------------------

Each was seen to fail once on a bad input:

* a cell that the GDS lacks: ``cell_layers: no cell sg13g2_fill_16 in
  .../sg13g2_stdcell.gds``,
* a LEF with inv_1's ORIGIN moved by one site: ``GDS boundary
  (0,0;1.44,3.78) is not the LEF's (-0.48,0;0.96,3.78)``,
* a LEF with inv_1's pin Y moved by 0.1 um: ``LEF Metal1 rectangle [0.955,
  0.61, 1.185, 3.175] is not drawn in the GDS``,
* a DEF without its COMPONENTS section, and one cut off inside it: ``has no
  complete COMPONENTS section``,
* a table without fill_2: ``no layers for sg13g2_fill_2``,
* a table that gives fill_1 and fill_2 no Activ: ``fillers' Activ differs
  from the GDS's by 10.0234 points (tolerance 0.05)``,
* a swapped DEF in which one other cell (an antenna diode) also moved by one
  site: ``differs
  from .../6_final.def in more than its fillers``.

Not checked
-----------

* The figures are arithmetic on the filled GDS. No swapped layout was built
  for this record and the kit's deck ran on none; the swap itself is run R39
  and its density run D10.
* The placer's filler step may choose other cells for a run than the greedy
  order above, so a real swap should be read with ``ROW_FILLER_AFTER``.
* The Activ fill outside the rows is taken as unchanged. A new fill run on a
  swapped layout draws it again and was not run.
