R17: release bars and hand-off views of release 1.2
===================================================

``make release`` ran the sign-off command's release bars on R16's build
(clean clone of commit 56a8bdb) in 14 minutes and ended in
``SIGNOFF PASS mauke_dct: 32 passed``. The record check compared every
figure with ``signoff.csv`` as R16 wrote it (17 of 17), and the three planted
faults (scan enable tied, a reset dropped, a narrowed strap) were each caught.
Its report lines are in ``excerpts/r17_release.txt``.

``make -j2 views`` then built the hand-off set from the same build in 6.6
minutes, from sign-off's extraction at all three corners, and read its
timing back within 2 ps of sign-off at every mode and corner
(``excerpts/r17_views.txt``). R15 did the same for R14's layout.

The kit's extra DRC rules ran on R16's GDS as run D03 (``d03_extra_drc.rst``).
