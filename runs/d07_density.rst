D07: the fill stage and the kit's density rules on release 3.1
==============================================================

Release 3.1 adds fill to release 3.0's routed GDS (plan, section Fill). This
record covers the fill stage's output and the kit's density rules on it. The
figures are those of the clean clone of commit c331f34 (run R38), whose
``make layout`` rebuilt release 3.0's DEF (SHA-256 equal to run R33's) and ran
``make fill`` in 8 minutes. Its filled GDS is the same layout as the one that
the density configuration read in the working build (KLayout's layout
comparison finds no difference; the files differ only in the GDS time stamp).

Where the first fill went short
-------------------------------

A first fill with the kit's three generators alone left every metal layer far
below the kit's global 35% (the kit's density deck, on R35's GDS):

=========  ===========  ================
layer      generators   rule (global)
=========  ===========  ================
Metal1     25.9%        35 to 60%
Metal2     21.0%        35 to 60%
Metal3     22.1%        35 to 60%
Metal4     21.9%        35 to 60%
Metal5     28.1%        35 to 60%
=========  ===========  ================

Twelve Metal2 windows of 800 um were below 25% (M2Fil.h, down to 9.8%). The
generators keep 1.5 to 2 um from any metal and draw squares of 1 um or more,
so little fits between routed wires. The gap pass was added to fill those
gaps in the kit's own fill rules (0.42 um to metal and to other fill, 1 to
5 um wide). Its first version left pieces whose corners touched after the
opening, and the kit's extra rules on the whole die found 3,337, 894, 655 and
142 fill-width markers (M2Fil.a1 to M5Fil.a1) in the first attempt of run
D08. The pass now drops such pieces and fails if any piece breaks a fill rule.
Fed the old algorithm, its own check stops with ``142 pieces narrower than
the minimum`` on Metal5, the kit's count.

The fill
--------

``build/fill/fill.json``, shapes and area per layer (the generators' and the
gap pass's together):

=========  =======  ===========  ============
layer      shapes   area (um2)   of the die
=========  =======  ===========  ============
Activ      2,908    33,617       1.13%
GatPoly    2,908    20,356       0.68%
Metal1     74,102   569,689      19.07%
Metal2     128,195  697,272      23.35%
Metal3     98,056   713,485      23.89%
Metal4     128,359  932,058      31.21%
Metal5     141,594  1,112,005    37.23%
TopMetal1  9,869    493,450      16.52%
=========  =======  ===========  ============

Density before and after, from ``flow/density_table.py`` on R35's unfilled
GDS and on the filled one. Windows are 800 um on the kit deck's grid (a
400 um step and a row and column that end on the top and right edges, twelve
in all). The lowest window is also given outside the keep-out:

=========  ===========  ============  ===========  ==============  =============  ============
layer      before       after         rule         lowest window   outside the    highest
                                                   after           keep-out       window after
=========  ===========  ============  ===========  ==============  =============  ============
Activ      29.09%       30.22%        35 to 55%    20.96%          31.96%         34.36%
GatPoly    17.30%       17.98%        15% min      12.70%          19.37%         19.36%
Metal1     24.83%       43.91%        35 to 60%    31.67%          47.59%         47.94%
Metal2     14.45%       37.80%        35 to 60%    26.37%          40.22%         41.65%
Metal3     17.98%       41.87%        35 to 60%    27.91%          42.55%         44.28%
Metal4     16.15%       47.36%        35 to 60%    32.06%          48.89%         52.76%
Metal5     17.57%       54.80%        35 to 60%    33.99%          51.84%         60.53%
TopMetal1  12.37%       28.90%        25 to 70%    20.32%          30.98%         31.70%
TopMetal2  0.00%        0.00%         25 to 70%    0.00%           0.00%          0.00%
=========  ===========  ============  ===========  ==============  =============  ============

The window rules are 25% to 65% for Activ and 25% to 75% for Metal1 to
Metal5; GatPoly and the top metals have global rules only. Metal2's lowest
window, 26.37% at (400, 400), has the least margin. The four Activ windows
under 25% are the four that take in part of the keep-out:

=============  =======  =====================
window         Activ    outside the keep-out
=============  =======  =====================
(0, 0)         22.78%   31.00%
(0, 400)       20.99%   28.88%
(400, 0)       22.23%   33.41%
(400, 400)     20.96%   31.96%
=============  =======  =====================

Sign-off's density rules
------------------------

The density configuration runs the main configuration with the kit's density
deck added (``decks.density``), on the filled GDS, in 18 minutes::

  signoff run signoff/mauke_dct_density.toml --only drc -j 4 --out build/signoff/density

  OPEN  drc          3 of 6 items passed, 1076 s
          fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' [open: ...]
          fail rule/AFil.g2: 4 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' [open: ...]
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: ...]
  SIGNOFF PARTIAL mauke_dct_density (not signed off): 0 passed; open: drc; not run: ...

The GDS holds to the database (``gds/wires``, ``gds/cells``), the main rules
find nothing, and every metal and TopMetal1 density rule passes. The three
open rules stand in ``signoff/pending``:

* AFil.g, global Activ 30.2% against 35%. The cells and the library's filler
  cells cover every row, the filler cells carry no Activ, and fill is not
  drawn over cells, so Activ fill only goes where there are no rows (1.1% of
  the die). A release that changes no cell cannot raise it.
* AFil.g2, the four windows above, under 25% only because the keep-out,
  which the requirements leave empty for the chip's monitor, takes 27 to 34%
  of each.
* TM2.c, TopMetal2 at 0%, the chip's layer.

The main configuration's own run on the same GDS (run R38) passed its DRC
(main rules) and LVS, so the fill shorts nothing that LVS sees and breaks no
main rule.

The stage's own checks
----------------------

Each was seen to fail once on a bad input:

* a Metal2 fill square in the keep-out: ``1 Metal2 fill shapes ... lie where
  Metal2 stays empty``,
* a TopMetal2 fill shape: ``has fill on 134/22, which the block does not
  fill``,
* a drawn Metal2 box added with the fill: ``differs from ... 6_final.gds in
  more than its fill``,
* the gap pass without its width rule: ``142 pieces narrower than the
  minimum``.

Pictures
--------

``runs/images/d07_fill.png`` shows the whole die with its Metal2 (blue) and
Metal3 (green) fill over the drawn metal (grey), and the empty keep-out.
``runs/images/d07_fill_pair.png`` shows a 60 x 45 um window at (1000, 600)
routed (left) and filled (right), with Metal2, Metal3, Metal5 and TopMetal1
fill in blue, green, orange and red. Both were drawn by
``flow/fill_image.py`` from run R38's GDS files.

Not checked
-----------

* The density table's own figures come from a script of the project; the
  kit's deck, run by sign-off, judges the rules.
* The fill's effect on timing and power is run R36; the kit's extra rules on
  the whole die are run D08.
