.. Written by the reference model (mauke_model.py accuracy). Do not edit.

The model compares the integer F of 20,000 blocks of uniform random samples
(seed 1180) and 8 extreme blocks (all 0, all 255, the two 0/255 checkerboards,
and vertical and horizontal stripes one and two samples wide) with a
double-precision DCT, once rounded to the nearest integer and once unrounded.
Peaks are in units of F, and MSE is averaged over all coefficients of all
blocks.

========  =============  ============  ===========  ==========
ROW_BITS  peak, rounded  MSE, rounded  peak, exact  MSE, exact
========  =============  ============  ===========  ==========
13        1              0.06108       0.875        0.0895
14        1              0.03365       1.000        0.0856
15        1              0.02067       0.750        0.0846
16        1              0.01525       0.750        0.0843
========  =============  ============  ===========  ==========

In the style of IEEE 1180, the next table takes the error against the rounded
reference over the random blocks alone, per coefficient position (worst of the
64) and over all positions. The limits are those of IEEE 1180.

========  ==========  =========  ===========  ==========  ============
ROW_BITS  peak error  worst MSE  overall MSE  worst mean  overall mean
========  ==========  =========  ===========  ==========  ============
13        1           0.16375    0.06111      0.16335     -0.00381
14        1           0.16055    0.03366      0.16055     -0.00377
15        1           0.14550    0.02068      0.14550     -0.00339
16        1           0.14050    0.01525      0.14050     -0.00311
limit     1           0.06       0.02         0.015       0.0015
========  ==========  =========  ===========  ==========  ============

The worst position is the DC term at every ROW_BITS. Its constant 2896 lies
0.011% below 8192 / (2 sqrt 2), and the two stages together pull F[0][0] down
by about 0.22 at mid-grey (a flat block of 255 gives 2039 at ROW_BITS 14, not
2040). Without the DC term the worst MSE for ROW_BITS 13 to 16 is 0.069,
0.057, 0.051 and 0.049, and the worst mean error 0.036, 0.037, 0.035 and
0.036.
