R02: first placement
====================

The first run of the layout flow took the trial netlist (``ROW_BITS`` 15,
35,161 logic cells) through floorplan, grid, scan swap, global placement,
chain stitching and detailed placement, in about 35 s on 8 threads.

================================  ==============================================
item                              figure
================================  ==============================================
cell area after scan swap         683,927 um2 (5,563 scan flops, 6,306 ties)
die                               1,994.88 x 1,534.68 um, aspect 1.300
utilization at the first floorplan  52.98%
global-route estimate             18.6% of tracks, 25 edges over the adjusted
                                  capacity by 43 tracks
worst setup, func, slow, ideal    -14.54 ns; +0.35 ns without scan_in paths
================================  ==============================================

Two faults showed.

* The seven ``scan_in`` paths carried the 20 ns input delay against the
  7.042 ns clock. Case analysis on ``scan_en`` does not remove the SCD setup
  check of the scan flop, so func and bist now hold ``scan_in`` as a false
  path, and the layout's own constraint set gives the scan ports 2.8 ns.
* The frame quantizer was placed north of the frame reciprocal macro, whose
  pins face south, so its read path wrapped round a 784 um macro. The
  quantizers are now held in regions between the two reciprocal macros
  (run R03).

The floorplan check passed 14 of 14 items and failed as it should on a DEF
with a misplaced pin, a flipped macro and a broken chain.
