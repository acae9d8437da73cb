D06: the kit's extra DRC rules on release 3.0
=============================================

Release 3.0 is a new layout, so we ran the kit's extra DRC rules on R33's GDS
(clean clone of commit b7c1160) in the same way as D01 to D05. ``make
extra-drc`` ran the unchanged extra-rules deck on 5 x 4 overlapping tiles of
394.1 x 378.9 um with 10 um of overlap, seven at a time with two threads, in
35 minutes on the wall clock::

  21762 markers within 1.5 um of a cut edge left out
  EXTRA DRC PASS: 20 tiles, no marker away from the cuts

Every tile ended with exit 0, in 606 to 933 seconds. The limits are those of
D01: a fault whose marker reaches across a seam by more than 8.5 um would not
be seen, and the whole die was not run. The density deck was not run; the
block still carries no fill.
