D05: the kit's extra DRC rules on release 2.1
=============================================

Release 2.1 adds supply shapes on Metal5 and TopMetal1 and removes four via
stacks, so we ran the kit's extra DRC rules on R28's GDS (clean checkout of
commit 2a7c78d) in the same way as D01 to D04. ``make extra-drc`` ran the
unchanged extra-rules deck on 5 x 4 overlapping tiles of 394.1 x 378.9 um
with 10 um of overlap, seven at a time with two threads, in 35 minutes on the
wall clock::

  20957 markers within 1.5 um of a cut edge left out
  EXTRA DRC PASS: 20 tiles, no marker away from the cuts

The bridges lie in tiles 1_0 and 1_3. The bar runs through tiles 1_3 and
2_3 and crosses the seam at x = 788.2 um, where the two tiles overlap by
10 um; it is a plain rectangle there. The limits are those of D01: a fault
whose marker reaches across a seam by more than 8.5 um would not be seen, and
the whole die was not run. The density deck was not run; the block still
carries no fill.
