D10: the kit's density rules on release 3.2
===========================================

Release 3.2's rows hold decap cells where release 3.1 had fill_1 and fill_2
(run R39), and the fill stage ran again on that layout. The density
configuration ran on the working build's filled GDS (its SHA-256 with the
write times set to zero, from ``flow/gds_digest.py``, is 8ea42cbb...ffad10),
in 15 minutes::

    signoff run signoff/mauke_dct_density.toml --only drc -j 4 --out build/signoff/density

    FAIL  drc          3 of 6 items passed, 889 s
            fail pending/rule/AFil.g: nothing fails under the pending row mauke_dct_density:drc:rule/AFil.g: remove the row
            fail pending/rule/AFil.g2: nothing fails under the pending row mauke_dct_density:drc:rule/AFil.g2: remove the row
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (985.20, 757.89) in mauke_dct [open: ...]

AFil.g and AFil.g2 pass, so their pending rows were removed. The main rules
find nothing, and only TM2.c stays open, TopMetal2 being the chip's layer.
With the two rows gone the configuration ends in SIGNOFF OPEN on TM2.c alone.

Density before and after
------------------------

``flow/density_table.py`` on the filled GDS of release 3.1 (run D07) and of
release 3.2. Windows are 800 um on the deck's grid. The lowest window outside
the keep-out is given for release 3.2:

=========  ===========  ============  ===========  ===========  ===========  ==========
layer      3.1 global   3.2 global    rule         3.1 lowest   3.2 lowest   3.2 lowest
                                                   window       window       outside
=========  ===========  ============  ===========  ===========  ===========  ==========
Activ      30.22%       37.16%        35 to 55%    20.96%       26.98%       41.15%
GatPoly    17.98%       23.29%        15% min      12.70%       16.52%       24.82%
Metal1     43.91%       38.76%        35 to 60%    31.67%       28.14%       42.29%
Metal2     37.80%       37.80%        35 to 60%    26.37%       26.37%       40.22%
Metal3     41.87%       41.87%        35 to 60%    27.91%       27.91%       42.55%
Metal4     47.36%       47.36%        35 to 60%    32.06%       32.06%       48.89%
Metal5     54.80%       54.80%        35 to 60%    33.99%       33.99%       51.84%
TopMetal1  28.90%       28.90%        25 to 70%    20.32%       20.32%       30.98%
TopMetal2  0.00%        0.00%         25 to 70%    0.00%        0.00%        0.00%
=========  ===========  ============  ===========  ===========  ===========  ==========

The highest Activ window is 40.42%, under the window maximum of 65%. The
chip's windows need not fall on the block's grid: over every position of an
800 um window at a 20 um step the lowest Activ is 25.43%, at (120, 60) um
(design review, R7). The four
keep-out windows now hold 27.0 to 30.4% Activ:

=============  ===========  ===========  ===================
window         3.1          3.2          3.2 outside the
                                         keep-out
=============  ===========  ===========  ===================
(0, 0)         22.78%       29.37%       39.97%
(0, 400)       20.99%       30.37%       41.77%
(400, 0)       22.23%       27.24%       40.94%
(400, 400)     20.96%       27.01%       41.19%
=============  ===========  ===========  ===================

The 3.2 figures of this table are the filler record's arithmetic on release
3.1's filled GDS and the ECO's DEF (``make row-filler-record``, column "after
the swap"), which agrees with the measured 26.98% at (400, 400) within 0.03
points. Metal1 falls by 5.2 points because the decaps' fingers take the room
that the gap pass filled over the old fillers, and it keeps 3.8 points over
the global minimum and 3.1 over the window minimum.

Not checked
-----------

* The configuration ran on the working build's GDS. The release run R41
  wrote a filled GDS whose digest is compared with this one there.
* The kit's extra rules on the whole die are run D11.
