D08: the kit's extra DRC rules on the whole filled die
======================================================

Runs D01 to D06 ran the kit's extra rules (the ``sg13g2_maximal`` deck) on
twenty overlapping tiles, since the whole die had not finished in two hours
on one core (run D01), so a fault across a seam would not have been seen.
Release 3.1 runs them on the whole filled die through sign-off's own
configuration for them, which is the main configuration's design with
``decks.extra_rules`` on and every time-out raised by half::

  signoff run signoff/mauke_dct_whole_die.toml --only drc -j 8 --out build/signoff/whole_die

With eight jobs sign-off splits the extra deck into six parts and runs them
beside the main rules, four at a time. The GDS was the release's filled GDS
(commit 141ecc6's fill stage, the same layout as run R38's GDS).

First attempt
-------------

The first attempt ran on the GDS of the gap pass's first version (commit
a33a97c). Three parts had ended when it was stopped after 29 minutes, because
one of them had found the fill width markers of design review finding F2::

  extra5.lyrdb M2Fil.a1 3337
  extra5.lyrdb M3Fil.a1 894
  extra5.lyrdb M4Fil.a1 655
  extra5.lyrdb M5Fil.a1 142

The main rules had found nothing. The gap pass was fixed (commit 141ecc6) and
the run started again.

Result
------

The second attempt ran from 18:42 to 20:06, 84 minutes on the wall clock::

  PASS  drc          3 of 3 items passed, 5047 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, ... (the kit's)
          note: density was not checked
  SIGNOFF PARTIAL mauke_dct_whole_die (not signed off): 1 passed; not run: ...

=======  ===========================================  ==========  =======
part     rules                                        time (s)    markers
=======  ===========================================  ==========  =======
extra0   181 front-end rules (wells, Activ and        3,412       0
         its fill, thick oxide, GatPoly and its
         fill, and more)
extra1   LU.a (latch-up)                              651         0
extra2   LU.d (latch-up)                              632         0
extra3   LU.d1 (latch-up)                             676         0
extra4   LU.c and LU.c1 (latch-up)                    4,734       0
extra5   90 back-end rules, among them every          381         0
         metal and top-metal fill rule
         (MxFil.a1, MxFil.b, MxFil.d)
=======  ===========================================  ==========  =======

Every part reported ``Number of DRC errors for maximum rule set: 0``, and the
main rules found nothing. The latch-up rules took 79 minutes of the 84. The
``extra_drc_whole_die`` row leaves ``signoff/pending``, and the tiled run
(``make extra-drc``, now on the filled GDS) is no longer needed for a release.

Not checked
-----------

* The SRAMs are the kit's black boxes, checked only at their edges.
* The run was made once, in the working build; the clean run R38 leaves the
  extra rules out, as every run of the main configuration does.
