D16: the kit's density rules on the derivative of release 4.1
=============================================================

The derivative's density configuration ran on the filled GDS of run R59's
layout in the working build (``build/compact/fill/mauke_dct.gds``, digest
c0624d24...dec936d7 with times set to zero, the same as the clean clone's of
run R60), with three jobs beside the whole-die run D17 and two sign-off runs,
in 19 minutes::

    signoff run signoff/mauke_dct_compact_density.toml --only drc -j 3 --out build/compact/signoff/density

    OPEN  drc          3 of 4 items passed, 1150 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (906.48, 697.41) in mauke_dct [open: ...]

As in run D14, every density rule passes but TM2.c, which is open in
``signoff/pending`` because TopMetal2 is the chip's layer.

``flow/density_table.py`` on the same GDS (windows of 800 um on the deck's
grid, the keep-out at x 359.91 to 848.72 and y 313.52 to 802.33 um), beside
run D14's global figures:

=========  ========  ===========  ===================  =============  ===========
layer      global    lowest       lowest outside the   highest        D14
                     window       keep-out             window         global
=========  ========  ===========  ===================  =============  ===========
Activ      36.22%    26.30%       39.52%               40.22%         36.20%
GatPoly    20.38%    15.02%       22.80%               22.74%         20.35%
Metal1     37.58%    27.40%       41.59%               41.81%         37.55%
Metal2     35.36%    25.23%       38.29%               39.21%         35.35%
Metal3     38.57%    27.63%       41.94%               40.98%         38.34%
Metal4     43.90%    29.72%       45.10%               49.74%         43.82%
Metal5     53.31%    36.89%       55.99%               56.45%         53.37%
TopMetal1  28.61%    21.91%       33.25%               31.65%         28.61%
TopMetal2  0.00%     0.00%        0.00%                0.00%          0.00%
=========  ========  ===========  ===================  =============  ===========

The new clock tree moves the figures by at most 0.23 points. The table took
15 minutes.

Not checked
-----------

* The kit's extra rules are run D17.
* TopMetal2 density is the chip's, as for release 3.4.
