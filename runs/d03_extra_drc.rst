D03: the kit's extra DRC rules on release 1.2
=============================================

Release 1.2 changed metal and vias only, on 22 nets. We ran the kit's extra
DRC rules again on R16's GDS (clean checkout of commit 56a8bdb), in the same
way as D01 and D02. ``make extra-drc`` ran the unchanged extra-rules deck on
5 x 4 overlapping tiles, seven at a time with two threads, in 46.3 minutes on
the wall clock, the last 14 of them beside a CI run::

  20583 markers within 1.5 um of a cut edge left out
  EXTRA DRC PASS: 20 tiles, no marker away from the cuts

The limits are those of D01: a fault whose marker reaches across a seam by
more than 8.5 um would not be seen, and the whole die was not run.

The density deck was not run again. The block still carries no fill, and the
ECO moved a few hundred square microns of Metal2 to Metal4, so D02's figures
stand (Metal2 14.2% against 35%) and the density row stays in
``signoff/pending``.
