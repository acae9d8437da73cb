D02: the kit's extra DRC rules and density rules on release 1.1
===============================================================

Run D01 ran the kit's extra DRC rules and density rules on release 1.0's
GDS. The ECO of release 1.1 changed cells and wires, so we ran both again on
R11's GDS (clean checkout of commit 019333b), in the same ways.

``make extra-drc`` ran the unchanged extra-rules deck on 5 x 4 overlapping
tiles, seven at a time with two threads, in 31.6 minutes on the wall clock::

  20582 markers within 1.5 um of a cut edge left out
  EXTRA DRC PASS: 20 tiles, no marker away from the cuts

The script's limits are those of D01: a fault whose marker reaches across a
seam by more than 8.5 um would not be seen, and the whole die was not run.

The kit's density deck (four threads, 8.7 minutes) fails as it did on release
1.0, since the block still carries no fill. The ECO moved every figure by
less than 0.2 points:

==========  ========  ============  ==================================
layer       density   global rule   800 x 800 um windows below 25%
==========  ========  ============  ==================================
Activ       28.6%     35 to 55%     4 (AFil.g2)
GatPoly     17.5%     15% min       none
Metal1      24.1%     35 to 60%     8 (M1Fil.h)
Metal2      14.2%     35 to 60%     12 (M2Fil.h)
Metal3      17.2%     35 to 60%     12 (M3Fil.h)
Metal4      15.9%     35 to 60%     12 (M4Fil.h)
Metal5      15.2%     35 to 60%     12 (M5Fil.h)
TopMetal1   12.1%     25 to 70%     --
TopMetal2   0.0%      25 to 70%     --
==========  ========  ============  ==================================

Fill stays with the chip's fill step, as D01 explains, and both items stand
as the project's own rows in ``signoff/pending``.
