R54: the static drop of the balanced network against sign-off's
================================================================

The balanced network of ``make check-em-balanced`` reads a worst drop of
6.88 mV on VDD and 8.72 mV on VSS at the workload, where sign-off's grid
analysis reads 5.10 and 6.44 mV at the cell terminals (runs R50 and R52).
Here we find the worst node of each network on release 3.4, trace the path
from it to a pad in both networks, and take sign-off's network apart step by
step until it meets the balanced one.

The difference is the terminal connections of sign-off's network. Every
SRAM's supply terminal is joined at 1 mOhm to each of its Metal4 pins, and
every cell's terminal to a node in each of its pin rectangles (run R49). Along the
traced paths both networks use the same sheet resistance on every layer and
the same resistance per cut, and both are fed at the same five pads of each
net. With the SRAMs' and the
cells' connections taken out, sign-off's own network reads within 0.15 mV of
the balanced one at three of the four worst places.

What was run
------------

On release 3.4's signed-off build::

    make drop-trace SIGNOFF_OUT=/var/cache/mauke/build/signoff/mauke_dct \
        EM_DEF=/var/cache/mauke/build/test-enable/flow/results/ihp-sg13g2/mauke_dct/test_enable/6_final.def

For each net the target rebuilds sign-off's network from the settings of
``ir/NET.tcl`` with ``flow/write_grid_network.tcl``, as run R49 did, and
``flow/drop_trace.py`` solves it exactly and fails unless its worst terminal
drop is the voltage file's to 1 uV. It builds the balanced network with the
check's own code and fails unless it solves to the check's voltages. It then
solves sign-off's network twice more, without the SRAM terminals'
connections and without every terminal's, with each such terminal's current
shared evenly over the shape nodes inside its own pin rectangles. The worst
node of each network is found, not given. From each worst place a path runs
to a pad along the resistor that carries the most current away from each
node, so its drops add up to the node's drop exactly, and the path's drop,
resistance and length are summed by layer and via. Along sign-off's path the
sheet resistance of each piece is measured against the width of the DEF
shape under it, and each via's resistors in parallel against the DEF via's
cuts. The target took 5 min 35 s, of which 150 s of Python on one thread and
the rest ``openroad`` on four. ``runs/r54_drop_trace.txt`` is an excerpt of
``trace.txt``.

The target failed on bad inputs. With sign-off's deck set against the grid
model's IR folder it printed ``DROP TRACE FAIL: VDD: the rebuilt network's
worst terminal drop 5.0956 mV is not sign-off's 5.0980 mV``. With a deck
folder that lacks ``VSS.pins.tsv``, and with ``EM_DEF`` naming a file that
does not exist, it printed ``DROP TRACE FAIL: missing or empty input`` and
the file, and make stopped.

Worst nodes
-----------

Drops at the workload, and as a share of 1.2 V at 1.49 times peak.

===  ========  ========  =====  ===============================================
net  network   mV        1.49x  place (um)
===  ========  ========  =====  ===============================================
VDD  sign-off  5.096     0.63%  Metal1 (1193.39, 514.41), ``rebuffer16402``
VDD  balanced  6.881     0.85%  Metal1 rail (1805.28, 219.24), a clock buffer
                                between the two field level buffer SRAMs
VSS  sign-off  6.440     0.80%  Metal1 (808.91, 238.39), ``_48695_``, south
                                of the keep-out
VSS  balanced  8.716     1.08%  Metal4 pin top of the field transpose SRAM
                                (751.00, 136.97); at a cell 8.451 mV (1.05%)
===  ========  ========  =====  ===============================================

The rebuilt decks give sign-off's worst terminal drops exactly (5.096 and
6.440 mV against the voltage files' 5.096 and 6.440).

Decomposition
-------------

At each worst place, sign-off's drop, what taking out the SRAMs' terminal
connections adds, what taking out the cells' as well adds, and what remains
to the balanced network (mV):

===  =================  ========  =========  =========  =========  ========
net  place              sign-off  SRAMs out  cells out  remainder  balanced
===  =================  ========  =========  =========  =========  ========
VDD  sign-off's worst   5.096     +1.243     +1.365     -1.130     6.573
VDD  balanced worst     3.888     +2.502     +0.640     -0.150     6.881
VSS  sign-off's worst   6.440     +1.324     +0.747     -0.086     8.425
VSS  balanced worst     6.216     +1.777     +0.620     +0.103     8.716
===  =================  ========  =========  =========  =========  ========

The SRAM connections account for 1.2 to 2.5 mV and the cells' for 0.6 to
1.4 mV. The VDD remainder at sign-off's worst place (-1.13 mV) lies in
Metal1 (1.524 mV on the unbridged path against 0.425 mV balanced). Sign-off's
mesh carries a rail under pin rectangles through the rectangles' own
resistors (run R43), and with the cells' connections out these stand in
series along the rail, up to 18 Ohm for 0.7 um. The same mesh puts the worst
node of the unbridged VDD network at a rail end at (950.62, 1073.52) with
12.77 mV, where the balanced rail reads far less. The cells' step is
therefore an upper estimate, and the SRAMs' step the firmer figure.

Paths
-----

From sign-off's worst VSS place (mV along the path, by group):

====================  ========  =============  ========
group                 sign-off  sign-off,      balanced
                                all unbridged
====================  ========  =============  ========
TopMetal1             4.036     5.381          5.429
TopVia1               1.044     0.495          0.479
Metal5                1.119     2.307          2.327
Via4                  0.018     0.021          0.022
Via1 to Via3          0.055     0.064          0.065
Metal1                0.168     0.243          0.104
terminal connections  0.000     0.000          --
total                 6.440     8.512          8.425
====================  ========  =============  ========

In sign-off's network the current leaves the place through cell terminals
along the row to the stack at x 778.96, climbs that strap to the 3 um bar
along the keep-out's south edge (y 359.10), runs 420 um west along the bar
and down the strap at x 358.96, and reaches the south VSS pad at 1/6
(298.96, 5.00) through a TopVia1 array whose four resistors join one
TopMetal1 node. Without the connections, and in the balanced network,
it climbs the stack at x 838.96 and reaches the south VSS pad at 2/3
(1318.96) over Metal5 at y 353.43 and 202.23. There the two networks agree
group by group within 0.05 mV except Metal1 (0.14 mV).

From sign-off's worst VDD place:

====================  ========  =============  ========
group                 sign-off  sign-off,      balanced
                                all unbridged
====================  ========  =============  ========
TopMetal1             1.552     4.381          4.443
TopVia1               1.062     0.442          0.426
Metal5                0.342     0.904          0.896
Via4                  0.580     0.113          0.096
Metal4                0.820     --             --
Via1 to Via3          0.302     0.339          0.287
Metal1                0.433     1.524          0.425
terminal connections  0.004     0.001          --
total                 5.096     7.703          6.573
====================  ========  =============  ========

Sign-off's path runs 870 um through terminal connections. The field read
cache SRAM just below the place joins its VDDARRAY! pins at x 1225.4 and
1650.1 through its terminal, and the field level buffer SRAM on the south
edge joins x 1696.8 and 1293.6 with 1.93 mA in its terminal connections, so the current reaches the south VDD
pad at 2/3 (1288.96) over SRAM pins and Via4 arrays (1.40 mV) instead of
507 um of TopMetal1 strap (4.44 mV balanced). At the balanced worst VDD
place, between the two field level buffer SRAMs, the balanced current goes north up the
strap at x 1768.96 to the north VDD pad at 5/6, and sign-off's reads
3.89 mV, 2.50 mV of which the SRAM connections take away.

Element models
--------------

Along sign-off's paths every TopMetal1, Metal5 and Metal4 piece has the
sheet resistance of ``::so::ohms`` (0.021 and 0.103 Ohm per square) on the
width of the DEF shape under it, as in the balanced network. Five Metal1
pieces read less than 0.135 Ohm per square (down to 0.033), where a pin
rectangle lies on the rail and sign-off counts the metal twice (run R39).
Every via on the paths has 20 Ohm per cut (Via1 to Via3 at 10 cuts, Via4 at
10, 24 and 81) or 4 Ohm per cut (TopVia1 at 4, 8 and 16). Sign-off splits a
large array into several resistors (up to five on the paths) between nodes
at the array's edges, whose parallel sum is the cut count, where the
balanced network has one resistor at the via's centre.

Sign-off holds one TopMetal1 node per pad at the pad's level, the only node
that its mesh has inside the source box. The balanced network holds every
node of the box's metal. On the path to the south VSS pad at 1/6 the
balanced drop ends at the box's edge, 2 um from sign-off's node, which is
worth about 0.07 mV less drop at that pad's 6.9 mA (0.036 mV per um on the
last piece). The pads share the current differently: sign-off's VSS pads
carry 16.06, 7.26, 5.46, 8.50 and 6.84 mA and the balanced ones 17.51, 6.88,
5.47, 7.30 and 7.00 mA (north at 1/2, south at 1/6, north at 1/6, south at
2/3, north at 5/6).

Which drop to quote
-------------------

The balanced network's higher drop is a modelling difference, not a
difference in the grid: the metal, the cuts and the pads are the same. For
the rows the balanced network is the closer to the layout, because a cell's
supply pin is the rail's own metal and nothing bridges it. For the SRAMs
neither network is the layout. Their own supply metal joins their pins with
a resistance that the LEF does not give, which sign-off takes as 1 mOhm and
the balanced network as open, so the balanced drop bounds the layout's from
above. We suggest that the IR row quote the balanced drops as the block's
figures (VDD 0.85%, VSS 1.08% at 1.49 times, against 2%), with sign-off's
``ir`` check (0.63% and 0.80%) beside them as the signed-off figures, as the
electromigration row does. Both pass with margin, so no verdict changes.

Not checked
-----------

* Only the worst node of each network and one path from each worst place
  were traced. Current runs in parallel paths, so the groups of one path do
  not split the whole network's drop.
* How an SRAM's own supply metal joins its pins was not modelled. A figure
  between the two networks' would need its resistance.
* The unbridged networks keep sign-off's Metal1 mesh around pin rectangles
  and share a terminal's current evenly over its nodes, so the cells' step
  overstates the bridges where that mesh interrupts the rail (VDD).
* The pads' box against single node was estimated from one path piece, not
  solved as a variant.
* The balanced network's centre lines and point vias were not compared with
  a meshed model. Along the VSS path they agree with sign-off's unbridged
  network within 0.05 mV per group.
* The compact derivative was not traced, since no build of it exists yet.
