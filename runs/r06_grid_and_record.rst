R06: grid for electromigration, recorded sign-off run
=====================================================

Run R05 left the project's electromigration check failing with 463 grid
elements over 56% of their DC limit. The worst were Metal1 rails west of the
keep-out and at its south-west corner (105%), the first TopVia1 of each pad
strap (99%, one row of four cuts) and Metal5 beside the south pads (92%).

The via stacks in the SRAM channels were all present. The cause was the
TopMetal1 straps under the keep-out, which end at its edge and had no pad:
their current came sideways from the full-height straps west of the
keep-out, over Metal5 and, for about 45% of it, over the Metal1 rails. The
grid now has a 20 um TopMetal1 bus along the south edge to the south VDD pad,
a 3 um VSS bar along the keep-out's south edge, 2.6 um core Metal5 straps
(two rows of TopVia1 cuts) and 4.4 um macro straps beside the pads (16 cuts).

==========  =================  ===================  ================
layer       R05 worst (count)  after this change    target
==========  =================  ===================  ================
Metal1      105.0% (444)       50.0% (0)            56%
Metal5      92.2% (7)          47.0% (0)            56%
TopVia1     99.1% (12)         40.0% (0)            56%
TopMetal1   31.2%              30.1%                56%
IR VDD/VSS  1.32% / 1.49%      0.69% / 1.13%        1.6%
==========  =================  ===================  ================

The whole sign-off run on this layout (commit bfc0d50) recorded its figures
in ``runs/signoff.csv``. Every check passed except ``record``, which failed
only because the pending row for it had become stale::

  PASS  slack        57 of 57 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row mauke_dct:record: remove the row
  SIGNOFF FAIL mauke_dct (not signed off): 29 passed; failed: record

Setup slack fell from +0.626 to +0.581 ns and hold rose from +0.054 to
+0.069 ns; wire length fell by 2% as the wider straps took Metal5 tracks.
The scan shift (eight chains, 753 to 86 flops), four-state reset and
electromigration checks pass; their outputs are in ``runs/excerpts``. The
kit's extra DRC rules were not run.
