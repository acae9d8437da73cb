D12: the kit's density rules on release 3.3
===========================================

Release 3.3 reroutes two signal nets of release 3.2 on Metal2 and Metal3 and
takes a short stretch of Metal4 away (run R46), and the fill stage ran again
on the result. The density configuration ran on the filled GDS of the
release's own clean run R47 (``build/fill/mauke_dct.gds`` of that clone), in
15 minutes with four jobs, beside other runs::

    signoff run signoff/mauke_dct_density.toml --only drc -j 4 --out build/signoff/density

    OPEN  drc          3 of 4 items passed, 880 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (985.20, 757.89) in mauke_dct [open: ...]

Every density rule passes but TM2.c, which stays open in ``signoff/pending``
because TopMetal2 is the chip's layer.

``flow/density_table.py`` on the same GDS (windows of 800 um on the deck's
grid, the keep-out at x 412.40 to 901.21 and y 361.91 to 850.72 um) gives the
figures of release 3.2 (run D10) to the hundredth of a point on every layer
but Metal4, whose global density moves from 47.36% to 47.37%:

=========  ========  ===========  ===================  =============
layer      global    lowest       lowest outside the   highest
                     window       keep-out             window
=========  ========  ===========  ===================  =============
Activ      37.16%    26.98%       41.15%               40.42%
GatPoly    23.29%    16.52%       24.82%               25.27%
Metal1     38.76%    28.14%       42.29%               42.27%
Metal2     37.80%    26.37%       40.22%               41.65%
Metal3     41.87%    27.91%       42.55%               44.28%
Metal4     47.37%    32.06%       48.89%               52.76%
Metal5     54.80%    33.99%       51.84%               60.53%
TopMetal1  28.90%    20.32%       30.98%               31.70%
TopMetal2  0.00%     0.00%        0.00%                0.00%
=========  ========  ===========  ===================  =============

The table took 18 minutes beside the other runs.

Not checked
-----------

* The windows at positions off the deck's grid, which run D10 measured for
  Activ on release 3.2 (lowest 25.43%); the Activ and GatPoly shapes did not
  change.
* The kit's extra rules on the whole die are run D13.
