R55: the compact derivative's floorplan, judged at placement and global route
=============================================================================

Release 4.0 lays release 3.4's synthesized netlist out in an outline of at
most 2,540,000 um2 at 1.3:1, with the chip's monitor in the same 488.81 um
keep-out, centred a third of the width in and 40% up. ``flow/floorplan.py
--outline compact`` takes the tallest whole-row die within that area: 1,812.96
x 1,394.82 um, 2,528,753 um2, aspect 1.300. The keep-out then lies at x 359.91
to 848.72 and y 313.52 to 802.33, 9.45% of the die. Each arrangement below was
run through the flow to global route on 7 threads beside one other, on the
same netlist (``build/synth/mauke_dct.v``), with the floorplan's arguments as
the only difference unless noted.

Where release 3.4's arrangement breaks
--------------------------------------

* The field buffer pair (two 118.78 um macros and the 72 um channel) reaches
  y 309.56 at x 0 to 416.64, and the keep-out starts at x 359.91, so the pair
  stands under the keep-out's west end 3.96 um below it, against a 20 um
  halo. A die of 1,817.14 x 1,397.80 um, the full area at 1.3:1, gives 5.16 um.
* The north edge must hold the frame buffers (416.64 um), the frame
  transpose (419.95 um), the 90 ring, test and BIST pins at the old least
  pitch of 2.88 um, the level buffers (702.83 um) and three 20 um halos:
  1,858.6 um of a 1,812.96 um edge.
* The keep-out's south edge comes 3.56 um above the last VDD rail below it
  (y 309.96), so the 3 um TopMetal1 VSS bar along it has 1.29 um of room
  between that rail's via stacks and the keep-out (the flow stopped with
  "no room for the VSS bar below the keep-out").
* The reciprocal region between the level buffer pairs is 527 um tall where
  it was 648 um, so the quantizer regions of half the macro's width would be
  63% full.

Arrangements tried
------------------

Overflow is the global router's last figure (tracks over capacity, gcell
edges, edges with no track left). Slack is the flow's worst setup slack at
the slow corner with 5% OCV and 0.21 ns of uncertainty, in its own
constraints, which leave ``scan_en`` and ``test_mode`` free, after detailed
placement and after global route. Release 3.4's flow read 309 tracks on 216
edges, none short, and +0.72 ns at global route.

====  =========================================  ==============  ============  ==========  ======================================
run   arrangement                                overflow        placed (ns)   route (ns)  limited by
====  =========================================  ==============  ============  ==========  ======================================
A     release 3.4's                              --              --            --          the floorplan check: pair 3.96 um
                                                                                           under the keep-out, north row 1,859 um
B     pair channel 55.95 um, reciprocal macros   2,165 / 958     -0.54         -3.03       the 60 um channel beside the keep-out
      60 um east of the keep-out                 / 62                                      (977 tracks at x 800 to 900, y 400 to
                                                                                           500); a rebuffered test_mode path
C     as B, reciprocal macros flush with the     339 / 144       +0.44         +0.19       the 20 um window between the field
      east edge (channel 180 um)                 / 22                                      pair and the keep-out (245 tracks)
D     as C, pair channel 47.95 or 39.95 um       763 / 435 / 22  +0.13, -2.45  +0.46,      the channels' mouths (x 300 to 500,
                                                 783 / 454 / 47                +0.71       y 100 to 200 and 1,100 to 1,200)
E     field buffers and transpose in a row on    2,210 / 809     -0.52         +0.89       the 60 um channel (1,398 tracks at
      the south edge, level pair lifted          / 54                                      x 800 to 900, y 500 to 700)
F     as E, reciprocal macros 40 um short of     236 / 117 / 0   +0.14         +0.47       176 floating TopMetal1 and Metal5
      the east edge                                                                        pieces in the 40 um lane
G     as C, 40 um lane east of the macros        172 / 74 / 5    +0.37         +0.77       the same floating pieces
H     as C, 60 or 80 um lane                     782 / 488 / 34  -0.54, -0.59  +0.30,      the channel, 120 or 100 um wide
                                                 1,432 / 674                   -0.77
                                                 / 65
====  =========================================  ==============  ============  ==========  ======================================

Run B used the first keep-out bar fix (one row of via stacks removed) and
half-width quantizer regions; every other run used the final hooks. Run D's
two channels leave a window of 28 or 36 um; the channels overflowed at their
mouths before the window cleared. The lane of runs F and G held rows 29.5 um
wide beside the reciprocal macros, whose rail and strap pieces the grid could
not join to the rest of the net (PSM-0038, PSM-9098), and sign-off's grid
check would fail on them.

Arrangement C is the derivative's. It is release 3.4's arrangement with three
changes that each answer one break:

* The field pair's channel is what the room below the keep-out leaves after
  the halo: 313.52 - 20 - 2 x 118.78 = 55.95 um. The frame pair takes the
  same channel, so both paths' buffers see the same wires. Each pair carries
  about 190 signal nets out of its channel (65 of each macro's 160 nets go to
  tie cells inside it); run D shows that 48 um is already too narrow.
* The north pins' least pitch is four Metal2 tracks (1.92 um). The 90 pins
  take the 213.5 um between the frame transpose's halo and the level
  buffers' at 2.35 um.
* The reciprocal macros stand flush with the east edge (x 1,028.48 to
  1,812.96), which makes the channel east of the keep-out 180 um wide. Both
  bands' wires to the quantizers, the decision and the read-out cross it;
  at 60 um (run B) and at 100 to 120 um (run H) it overflowed. The east pins
  keep their stretch between the reciprocal macros (y 518.3 to 876.5). The
  soft blockage keeps the 60 um next to the keep-out free of cells, and the
  other 120 um take cells.

The quantizer regions grow from half the macro's width until they are at most
half full (497.9 and 487.1 um wide, 50%). The keep-out bar takes two rows of
VDD via stacks away below the keep-out (18 stacks), which leaves it 8.85 um
tall (y 304.67 to 313.52); release 3.4's was 3.02 um. After the review's
finding F3 the bar stops half the TopMetal1 spacing short of the keep-out
(y 304.67 to 312.70), from run R56 on.

The derivative's floorplan
--------------------------

============================  =================================  =============
macros                        place                              pins face
============================  =================================  =============
frame u_mb0, u_mb1            x 0 to 416.64, y 1,276.04 to       the channel
                              1,394.82 and 1,101.31 to 1,220.09
field u_mb1, u_mb0            x 0 to 416.64, y 174.73 to 293.51  the channel
                              and 0 to 118.78
frame u_tr, field u_tr        x 436.64 to 856.59, north and      south, north
                              south edges
frame u_lv0, u_lv1            x 1,110.13 to 1,812.96, y          the channel
                              1,257.85 and 980.88
field u_lv1, u_lv0            x 1,110.13 to 1,812.96, y 276.97   the channel
                              and 0
frame u_rc, field u_rc        x 1,028.48 to 1,812.96, y 896.52   each other
                              and 433.94
============================  =================================  =============

The 43 ``pp_*`` pins lie on the west edge in y 313.5 to 1,081.3, the 43
``lvl_*`` pins on the east edge between the reciprocal macros, and the 90
ring, test and BIST pins on the north edge in x 876.6 to 1,090.1. The supply
pads stand on the TopMetal1 straps nearest to 1/6, 1/2 and 5/6 of the width
on the north edge and 1/6 and 2/3 on the south edge: VDD at x 328.96, 928.96,
1,528.96 (north) and 328.96, 1,228.96 (south), VSS 30 um west of each.

``make compact-check-floorplan`` on the flow's floorplan and placed DEFs::

    PASS  utilization    65.92% (cells 699,546 um2, macros 799,040 um2, core less keep-out 2,273,448 um2), in the compact outline, at most 70%
    PASS  aspect         1812.96 x 1394.82 um, 1.300
    PASS  die area       2,528,753 um2, at most 2,540,000 um2
    PASS  keep-out size  488.81 x 488.81 um, 9.45% of the die, the frozen outline's 488.81 um square
    PASS  keep-out place centre (604.32, 557.92), target (604.32, 557.93)
    ...
    floorplan: 15 passed, 0 failed

Utilization by the plan's formula is 65.92% at the floorplan, against 54.90%
in release 3.4's outline: the area is set by the outline, not by the 53% of
the requirements. ``make compact-region-density`` gives the standard-cell
density of each region of the placed DEF (cells over the free rows, and the
densest 50 um tile), beside release 3.4's outline under this checkout's flow:

=====================  ===========  ==========  ===========  ==========
region                 compact      tile max    release 3.4  tile max
=====================  ===========  ==========  ===========  ==========
west band              40.23%       77.04%      25.17%       71.90%
frame buffer channel   61.85%       76.87%      46.82%       59.47%
field buffer channel   63.71%       78.20%      43.45%       72.15%
north band             57.57%       73.97%      42.76%       83.42%
south band             59.21%       78.85%      49.32%       86.18%
east region            51.18%       73.55%      40.99%       96.06%
frame quantizer        48.97%       72.57%      46.58%       86.06%
field quantizer        48.96%       65.78%      45.65%       78.09%
core                   52.82%       78.85%      40.06%       96.06%
=====================  ===========  ==========  ===========  ==========

The west band's figure counts the soft blockage's rows as free. Placed, the
derivative's utilization is 66.35% (709,367 um2 of cells with the placement's
buffers).

At placement ``make compact-early`` passed lock, sdc, constrained and
exceptions (SIGNOFF PARTIAL, its best verdict), and ``make
compact-placed-checks`` passed placement, grid and macros. The flow's slack
after detailed placement was +0.44 ns, after the clock tree -0.33 ns before
its repair, after global route +0.19 ns and at the end of the flow +0.55 ns.
Detailed routing left no violation that the router counts and no antenna.

.. figure:: images/r55_compact_placed.png

   The placed derivative (``make compact-layout-images``, reduced): SRAMs in
   green, the keep-out and the soft blockages black, the quantizers, the
   decision, the read-out and the counters in colour.

Not checked here
----------------

* The flow's slack leaves ``scan_en`` and ``test_mode`` free and uses the
  flow's own extraction. Sign-off's timing is run R56.
* The global router's overflow does not say whether detailed routing will
  be clean in the window between the field pair and the keep-out; the routed
  layout of arrangement C has no violation that the router counts, and
  sign-off's DRC is run R56.
* Run-to-run noise of one arrangement was not measured; arrangement C ran
  twice (its first run and the flow of ``make compact-layout``) with the
  same figures.
