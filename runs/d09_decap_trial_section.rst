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
