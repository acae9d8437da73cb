D04: the kit's extra DRC rules on release 2.0
=============================================

Release 2.0 is a new layout, so we ran the kit's extra DRC rules on R22's GDS
(clean checkout of commit 8351e64) in the same way as D01 to D03. ``make
extra-drc`` ran the unchanged extra-rules deck on 5 x 4 overlapping tiles of
394.1 x 378.9 um with 10 um of overlap, seven at a time with two threads, in
29 minutes on the wall clock::

  20957 markers within 1.5 um of a cut edge left out
  EXTRA DRC PASS: 20 tiles, no marker away from the cuts

The limits are those of D01: a fault whose marker reaches across a seam by
more than 8.5 um would not be seen, and the whole die was not run. The
density deck was not run; the block still carries no fill.
