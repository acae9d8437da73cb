D14: the kit's density rules on the compact derivative
======================================================

The derivative's density configuration ran on the filled GDS of run R56
(``build/compact/fill/mauke_dct.gds``), with three jobs beside the
derivative's sign-off and the whole-die run D15, in 13 minutes::

    signoff run signoff/mauke_dct_compact_density.toml --only drc -j 3 --out build/compact/signoff/density

    OPEN  drc          3 of 4 items passed, 808 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (906.48, 697.41) in mauke_dct [open: ...]

Every density rule passes but TM2.c, which is open in ``signoff/pending``
for the derivative as for release 3.4 (run D12), because TopMetal2 is the
chip's layer. The first run of the configuration, started before that row
was in the pending list, ended in SIGNOFF FAIL on the same single rule.

``flow/density_table.py`` on the same GDS (windows of 800 um on the deck's
grid, the keep-out at x 359.91 to 848.72 and y 313.52 to 802.33 um), beside
release 3.3's figures of run D12:

=========  ========  ===========  ===================  =============  ===============
layer      global    lowest       lowest outside the   highest        release 3.3
                     window       keep-out             window         global
=========  ========  ===========  ===================  =============  ===============
Activ      36.20%    26.29%       39.51%               40.19%         37.16%
GatPoly    20.35%    15.03%       22.81%               22.68%         23.29%
Metal1     37.55%    27.36%       41.53%               41.78%         38.76%
Metal2     35.35%    25.25%       38.31%               39.24%         37.80%
Metal3     38.34%    27.50%       41.74%               40.96%         41.87%
Metal4     43.82%    29.90%       45.38%               49.20%         47.37%
Metal5     53.37%    36.98%       56.12%               56.06%         54.80%
TopMetal1  28.61%    21.91%       33.25%               31.65%         28.90%
TopMetal2  0.00%     0.00%        0.00%                0.00%          0.00%
=========  ========  ===========  ===================  =============  ===============

The lowest windows hold the keep-out or an SRAM, which the fill leaves
open. The table took 12 minutes beside the other runs.

Not checked
-----------

* The kit's extra rules are run D15.
* TopMetal2 density is the chip's, as for release 3.4.
