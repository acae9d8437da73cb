R15: release bars and hand-off views of release 1.2
===================================================

``make release`` ran the sign-off command's release bars on R14's build
(clean clone of commit 7039e37) in 15 minutes and ended in
``SIGNOFF PASS mauke_dct: 32 passed``. The record check compared every
figure with ``signoff.csv`` as R14 wrote it (17 of 17), and the three planted
faults (scan enable tied, a reset dropped, a narrowed strap) were each caught
by the check that they aim at. Nothing stands open in the command's own
checks. Its report lines are in ``excerpts/r15_release.txt``.

``make -j2 views`` then built the hand-off set from the same build in 5.6
minutes. The first attempt stopped at once, since the views' fallback
extraction still named release 1.1's SPEF, which the metal-only stage does
not write. With the path set to the stage's own extraction (commit 6229493,
no other flow change) the set was built from sign-off's extraction for all
three corners, and its timing read back within 2 ps of sign-off at every mode
and corner (``excerpts/r15_views.txt``).

Not run here: the kit's extra DRC rules, which run D03 covers.
