D01: the kit's extra DRC rules and density rules
================================================

Sign-off's DRC check runs the kit's main rules. Its extra rules (the
``sg13g2_maximal`` deck) are left out at a release of over 10,000 cells, and
in R04 they ran for over an hour on one core without finishing. Density was
not checked either. We ran both once on the signed-off GDS.

Whole die
---------

The extra-rules deck ran on R07's GDS (whose DEF equals R08's) in deep mode
with four threads requested. KLayout kept one core busy, printed no rule
result, and was stopped after two hours (18:50 to 20:50). A second attempt
in flat mode with eight threads also stayed on one core, printed no rule
result in its first ten minutes, and was stopped to free the cores for the
tiled run.

Tiles
-----

``make extra-drc`` (``signoff/extra_drc_tiles.py``) cuts the final GDS into
5 x 4 tiles of 394 x 379 um, each grown by 10 um on every cut side, and runs
the unchanged deck on each tile in deep mode, seven tiles at a time with two
threads. A cut leaves shapes with new edges, and the deck marks them
(20,391 markers in this run), so markers within 1.5 um of a cut are left out.
Every such place lies at least 8.5 um inside a neighbouring tile, where the
deck sees the full shapes. A deep run reports a marker in the frame of the
cell that holds it, and the script maps each one to the top through every
placement of that cell before it judges the distance.

On R08's GDS (commit aa49833) the run took 33.5 minutes on the wall clock and
3.5 hours of tile time. Each tile ran 272 rules::

  20391 markers within 1.5 um of a cut edge left out
  EXTRA DRC PASS: 20 tiles, no marker away from the cuts

The same script on a copy of the GDS with a 0.30 x 6 um NWell shape added in
the keep-out found it, and nothing else, in that tile::

  rule NW.a: 1 markers, first in tile_1_1 at 600.15,603
  EXTRA DRC FAIL: 1 markers of 1 rules

What the tiles cannot show is a fault whose marker reaches across a seam by
more than 8.5 um. The deck's longest reach on the layers that the block draws
is the 20 um tie distance of the latch-up rule LU.a, which passed in every
tile. Cutting only removes shapes, so a tie outside a tile could add a marker
but never hide one.

Density
-------

The kit's density deck (``density.drc``, four threads, 10 minutes) on R07's
GDS fails, since the block carries no fill:

==========  ========  ============  ==================================
layer       density   global rule   800 x 800 um windows below 25%
==========  ========  ============  ==================================
Activ       28.5%     35 to 55%     4 (AFil.g2)
GatPoly     17.5%     15% min       none
Metal1      24.0%     35 to 60%     8 (M1Fil.h)
Metal2      14.2%     35 to 60%     12 (M2Fil.h)
Metal3      17.1%     35 to 60%     12 (M3Fil.h)
Metal4      15.8%     35 to 60%     12 (M4Fil.h)
Metal5      15.1%     35 to 60%     12 (M5Fil.h)
TopMetal1   12.1%     25 to 70%     --
TopMetal2   0.0%      25 to 70%     --
==========  ========  ============  ==================================

These rules are written for the chip: global density over the die and
coverage of any 800 um window. We leave fill to the chip's fill step, which
covers the block outside the keep-out and puts TopMetal2 over it. The block's
timing was signed off without fill, so the fill's coupling is a chip-level
timing item; the slow-corner setup margin is 0.58 ns.
