R11: release 1.1, the frame_pred_frame_dct ECO
==============================================

Release 1.1 adds ``frame_pred_frame_dct`` to the picture settings. We put it
into release 1.0's routed layout as a functional ECO instead of laying the
block out again, so that ports, pins, outline, placement, clock tree and
every wire the change does not touch stay as signed off in R08.

We cloned commit 019333b into a fresh folder with an empty build folder and
ran ``make signoff JOBS=8 SIGNOFF_FLAGS=--record``. The run rebuilt release
1.0's layout from commit aa49833 with that commit's own Makefile (its DEF has
R08's SHA-256), synthesized the new RTL, wrote the logic patch, ran the ECO
stage, merged the GDS and ran the whole sign-off command, then the scan
shift, four-state reset, electromigration and equivalence checks. It took
13.7 minutes, of which the sign-off command took about 10.5::

  PASS  frozen       16 of 16 items passed, 245 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       2 of 2 items passed, 7 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mauke_dct: 31 passed; not applicable: rebuilt, levels, record
  SCAN SHIFT PASS
  RESET X PASS
  EM PASS: worst 50.0% of the DC limit (VSS Metal1 at 359.54, 170.10), at most 56%

The ECO DEF had the same SHA-256 as a run of the stage on the same inputs
half an hour before in another build folder, so the stage repeats exactly at
its pinned thread counts. The full output is in ``excerpts/r11_signoff.txt``.

Logic patch
-----------

The new synthesis differs structurally from release 1.0's at 1,969 of
18,918 cone endpoints, nearly all of them adders and multipliers that the
timing-driven mapping rebuilt far from the change. The patch is therefore
limited to the registers that the change touches, and the equivalence checker
proves that nothing else moved. Its cones stop at registers, macros, ports,
and at 66 references to 49 gates of the routed layout that already compute
the same function; 194 gates whose function repair had changed behind them
were not offered.

==========================================  =======
patch (``make eco-patch``)                  count
==========================================  =======
cells copied (3 new flops, 4 inverters)     413
endpoints rewired                           69
gates of the old cones removed              429
==========================================  =======

``make equiv-patch`` proved the patched release 1.0 netlist equal to the new
RTL in 23 s, and ``make equiv-final`` the routed ECO netlist (with scan_en
held low) in 16 s. Sign-off's equiv (against the new synthesis) and rtl
checks passed on the ECO layout.

Physical patch
--------------

The ECO stage read the routed database, added the patch, removed the dead
gates, turned the three new registers into scan flops with reset on their
neighbours' clock and reset nets and stitched them into chain 5, placed the
new cells on filler sites near their connections (only where no Metal1 or
Metal2 signal wire passes), seeded 26 groups of spare cells, and routed the
changed nets with every other net held as fixed metal. Repair at global route
added 213 cells on the new nets; after detailed routing, one round of
sizing brought the stage's own setup figure from -0.158 to +0.256 ns.

=====================================  ==============  ==============
figure                                 release 1.0     release 1.1
=====================================  ==============  ==============
cells added (patch, repair, spares)    --              1,094 (413, 213,
                                                       468)
cells removed, moved, resized          --              429, 0, 0
fillers taken out, put back            --              4,001, 1,873
nets rerouted (frozen check)           --              1,465
nets rerouted with unchanged pins      --              0
wire length                            2,307,349 um    2,364,100 um
standard-cell area                     666,527 um2     675,490 um2
logic cells in synthesis               32,974          32,980
power, workload, typical               88.94 mW        89.05 mW
=====================================  ==============  ==============

Worst slack by mode and corner, in ns, from sign-off's reports (R08 for
release 1.0, which had ``scan_en`` held in shift):

======  ===============  =============  =============  =============  =============
mode    corner           setup R08      setup R11      hold R08       hold R11
======  ===============  =============  =============  =============  =============
func    slow_1p08V_125C  0.581          0.195          0.237          0.235
func    typ_1p20V_25C    2.081          2.077          0.141          0.139
func    fast_1p32V_m40C  2.507          2.506          0.069          0.069
bist    slow_1p08V_125C  0.581          0.195          0.237          0.235
bist    typ_1p20V_25C    2.081          2.077          0.141          0.139
bist    fast_1p32V_m40C  2.507          2.506          0.069          0.069
shift   slow_1p08V_125C  25.964         25.964         0.237          0.235
shift   typ_1p20V_25C    27.440         27.440         0.141          0.139
shift   fast_1p32V_m40C  28.312         28.311         0.069          0.069
======  ===============  =============  =============  =============  =============

The worst setup path of func and bist now runs from
``u_decision.full_zigzag[1][0]`` through the copied 17-bit compare into
``u_decision.lower_zigzag``. Its cells could take only free filler sites with
no Metal1 or Metal2 wire above them, around the decision unit, so its wires
are longer than those of the compare it replaced.
The stage reads this path about 0.2 ns better than sign-off does, which is
why its late repair aims at +0.25 ns.

.. image:: images/r11_eco.png

The picture shows the ECO's cells in magenta and the spare cells in yellow.

What went wrong on the way
--------------------------

* Routed plainly, the router moved the wires of 120 to 144 untouched nets
  next to the new cells, and the frozen check failed on them. Holding every
  untouched net as fixed metal brought that to 0. Held routing first stopped
  with 112 pins boxed in, until new cells were kept off sites under Metal1
  and Metal2 signal wires.
* Late repair rounds that added buffers diverged (-0.55 to -2.37 ns over
  three rounds), so the rounds after detailed routing only resize cells.
* A patch of all the structurally changed endpoints (21,942 cells) also
  proved equivalent, but would have replaced two thirds of the block.

Not run here: the kit's extra DRC rules (run D01 covers release 1.0's GDS
only) and the density rules, which fail without fill.
