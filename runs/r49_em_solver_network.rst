R49: the grid solver's network behind sign-off's electromigration figure
========================================================================

Run R43 found, at the worst VSS Metal1 segment of sign-off's grid analysis,
0.229 mA in a short rail resistor that no cell and no via feeds. The current
entered and left at two pin-edge nodes through connections that the current
file does not list. Here we rebuild the grid solver's whole network for both
supply nets, solve it exactly, and set sign-off's current and voltage files
against it node by node, and we do the same for the grid model of ``make
em-model``.

The listed currents are the exact currents of the solver's network. What
makes them wrong is the network: every cell terminal is a node of its own,
joined at 1 mOhm to one node in each of its pin rectangles, so each cell
bridges the rail along its whole pin. The rows conduct far better than their
metal, and the current file, which leaves the bridges out, shows all of a
row's current in the short rail pieces between two cells.

What was run
------------

The inputs are a full ``make signoff`` build of release 3.3 at 338096a
(sign-off PASS, 52.99 mW), with sign-off's IR folder
``build/signoff/mauke_dct/ir`` and the grid model of the same build
(``build/checks/em-model/signoff/ir``)::

    make em-cause SIGNOFF_OUT=/var/cache/mauke/build/signoff/mauke_dct \
        EM_MODEL_DIR=/var/cache/mauke/build/checks/em-model

For each run and net, ``flow/write_grid_network.tcl`` takes the ``set
::so::`` lines of sign-off's script ``ir/NET.tcl`` (the database, layer
resistances, supply, power by instance and pad boxes) and builds the network
as that script does. It gives zero power to the instances that sign-off gives
none, because the deck writer stops at a terminal node without a current. It
runs ``analyze_power_grid`` and ``write_pg_spice`` and writes the power and
pin rectangles that it used. ``flow/em_cause.py`` then reads the deck and
solves it by sparse LU in double, for the drop below the pads with two steps
of refinement. The cells' currents are sign-off's power by instance over
1.2 V, rounded to single precision as the solver takes them, and shared over
each instance's terminals as the deck's sinks share them.

The rerun's voltage and current files are byte for byte sign-off's, for all
four nets, so the decks are the networks that gave sign-off's figures.
``openroad`` runs with ``-threads 4``. The target took 8 min 22 s, about
1 min 50 s of ``openroad`` and 1 min of Python (2.4 GB) for each of
sign-off's nets and half that for each of the model's.
``runs/r49_em_solver_network.txt`` is an excerpt of ``cause.txt``.

No source, manual or man page of the solver (OpenROAD's PDNSim) is installed,
so how a terminal joins its pin shapes is taken from the deck. We read:

* OpenROAD, ``analyze_power_grid`` and ``write_pg_spice`` command help. They
  give the options only, and say nothing of terminals or of the solve.
* OpenROAD-flow-scripts, Flow variables (``PWR_NETS_VOLTAGES``,
  ``GND_NETS_VOLTAGES``, ``IR_DROP_LAYER``). Nothing on the method either.
* The messages in the ``openroad`` binary: "Factorizing the G matrix",
  "Solving system of equations GV=J" and "LU factorization of the G Matrix
  failed. SparseLU solver message". They name a direct sparse LU, and none
  names an iteration count or a tolerance. The power argument of
  ``psm::set_inst_power`` is a single precision float, and the network's
  classes include a "Terminal Connection".

The target failed on planted bad inputs. With an empty ``VSS.voltage.csv``
in the IR folder it printed ``EM CAUSE FAIL: missing or empty input
/tmp/emcause_planted/VSS.voltage.csv`` and make stopped. With one current
printed as ``1.2x3e-05`` the script printed ``EM CAUSE FAIL:
.../VSS.current.csv:1000: unparsed number 1.2x3e-05`` and returned 1.

Figures
-------

The solver's networks:

==========================================  ==========  ==========  ==========  ==========
item                                        sign-off    sign-off    model       model
                                            VDD         VSS         VDD         VSS
==========================================  ==========  ==========  ==========  ==========
nodes                                       872,297     971,431     398,955     390,309
resistors                                   1,201,214   1,418,454   512,495     498,679
listed in the current file                  728,308     826,966     273,901     264,796
terminal connections, 1 mOhm each           472,901     591,483     238,589     233,878
terminal nodes                              150,435     150,414     131,470     131,324
pad connections, 1 mOhm each                5           5           5           5
==========================================  ==========  ==========  ==========  ==========

The current file lists every resistor of the deck except the terminal and pad
connections. A terminal is joined to 1 to 68 shape nodes, and never to more
nodes than it has pin rectangles. At run R43's place the decap's four
rectangles give four joined nodes (each the node nearest a rectangle's
centre), and each scan flop's seven give seven, from one end of the flop's
rail to the other (15 um). Macro pins on Metal4 reach 762 um.

The exact solve against sign-off's files:

=====================================================  ============  ============
item                                                   VDD           VSS
=====================================================  ============  ============
terminal voltages beyond half the 1 uV step            0 of 150,486  0 of 150,474
listed currents beyond half a unit in the 4th digit    4,053         1 of 826,966
largest relative difference over 10 uA                 5.0e-4        5.0e-4
node voltage error that those rows imply               1.9e-10 V     4.5e-12 V
single precision spacing at the largest node voltage   1.2e-7 V      4.7e-10 V
rows beyond, with the exact voltages in single         692,046       648,203
cells' current from the power by instance              44.1097 mA    44.1097 mA
pads' current, from the listed currents / exact        44.1099 mA    44.1122 mA
                                                       / 44.1097     / 44.1097
=====================================================  ============  ============

Balance of the listed currents at each VSS shape node, with each cell's
current shared over the nodes inside its pin rectangles (sign-off's network):

===============================  ========  =========  ==========  ===========  =========
nodes                            count     over 1 uA  over 10 uA  over 0.1 mA  largest
===============================  ========  =========  ==========  ===========  =========
inside a pin rectangle           797,766   129,522    30,339      534          1.870 mA
outside every pin rectangle      23,241    0          0           0            0.9 uA
Metal1                           796,290   128,053    29,896      424          0.228 mA
Metal4 (macro pins)              5,344     1,469      443         110          1.870 mA
Metal2, Metal3, Metal5, TopMet1  19,373    0          0           0            0.9 uA
===============================  ========  =========  ==========  ===========  =========

With the terminal connections' exact currents added, every shape node
balances within 0.87 uA (VSS) and 4 uA (VDD, where TopMetal1 carries tens of
mA to four digits). VDD has 150,542 Metal1 nodes over 1 uA, 38,115 over
10 uA and 53 over 0.1 mA.

Listed VSS Metal1 resistors by length, with the voltage file's 1 uV step as a
current in the least resistance of each class:

============  ========  =========  ========  ==========  ==========  ==============
length        count     least ohm  1 uV / R  largest     off exact   end imbalance
============  ========  =========  ========  ==========  ==========  ==============
under 0.1 um  20,150    0.00056    1.79 mA   157.8 uA    0.046 uA    155.8 uA
0.1 to 0.3    200,609   0.0080     126 uA    229.2 uA    0.050 uA    228.3 uA
0.3 to 1      518,937   0.0122     82 uA     229.2 uA    0.049 uA    228.3 uA
1 to 3        55,867    0.307      3.3 uA    221.2 uA    0.034 uA    216.2 uA
3 to 10       598       0.92       1.1 uA    69.5 uA     0.005 uA    67.2 uA
============  ========  =========  ========  ==========  ==========  ==============

Over a terminal connection the 1 uV step is 1 mA. The voltage file therefore
fixes no rail or terminal current, and only the rebuilt deck can.

At run R43's place, VSS Metal1 at (1095.09, 1455.30):

==========================================================  ========  ==========
at the place                                                sign-off  grid model
==========================================================  ========  ==========
listed current in the resistor at the place                 0.2292    0.1147
exact current of the solver's network                       0.2292    0.1147
the same network, cells' currents spread on their shapes    0.0267    0.0351
net current across the rail at x 1095.09, every connection  0.2292    0.1147
  of which in terminal connections                          0         0
==========================================================  ========  ==========

All in mA. In sign-off's network the row current leaves the star of
``level_line[42][0]`` (joined from x 1095.735 to 1110.650) at 1095.735, runs
0.785 um of rail to the decap's star (1093.850 to 1094.950) and crosses it
through the decap's terminal node, while the rail under the decap carries
0.09 and 1.1 uA.

Largest current in a listed resistor, VSS, as listed and on the spread
network (uA):

==========  ========  ========  ===========  ===========
layer       sign-off  spread    model        spread
==========  ========  ========  ===========  ===========
Metal1      229.2     84.9      128.7        96.1
Metal4      1,311     360       1,331        342
Metal5      1,912     1,816     1,972        1,785
TopMetal1   10,320    11,129    10,190       11,154
vias        4,033     2,436     4,094        2,351
==========  ========  ========  ===========  ===========

Sign-off's VSS has 2,784 Metal1 resistors over 50 uA, 702 on the spread
network. Its VDD's largest Metal1 current is 178.2 uA, 136.9 uA spread.

Cause
-----

The solver makes each cell terminal a node of its own and joins it at
1 mOhm to one node in each of the terminal's pin rectangles. A standard
cell's supply pin is the rail under the cell plus its fingers, so the
terminal node bridges the rail from one end of the cell to the other at
2 mOhm, where the rail itself has 0.3 Ohm per um. Along a row, the current
runs from one cell's bridge to the next, and passes through listed rail
resistors only in the short gaps between two bridges. The current file lists
the rail pieces and not the bridges. So a node at a bridge end is out of
balance by the whole row current, a listed rail piece in a gap carries all of
it, and the pieces under a cell carry almost nothing.

Because the bridges make the rows far better conductors than their metal, the
rows draw sideways current that in the layout would stay in the straps and
vias. At R43's place the row carries 0.229 mA. With the bridges taken out and
each cell's current spread over its own pin shapes, it carries 0.027 mA,
within what the 37 cells between the rail's vias draw (79.1 uA, run R43).
The same bridges on the macros' Metal4 pins, up to 762 um long, take the
largest Metal4 current from 0.36 mA spread to 1.31 mA.

What the figures rule out
-------------------------

* An inexact or single precision solve. The exact double solve of the same
  deck gives every VSS terminal voltage within half the voltage file's 1 uV
  step and every VSS current but one of 826,966 within half a unit in its
  fourth digit, and that one by 4.5e-12 V. Node voltages in single precision
  would put 648,203 rows out. On VDD, 4,053 rows are off by up to 1.9e-10 V,
  the rounding of a double solve for voltages near 1.2 V, which changes no
  current over 10 uA beyond its fourth digit.
* Loop currents. The exact solution is a potential flow, and the listed
  currents are its currents. Across the rail at the place the net current
  is 0.2292 mA, all of it in listed resistors and none in a terminal
  connection, so it is the row's current and not a current that turns back.
* A terminal node joined to every node in its pin shapes. No terminal is
  joined to more nodes than it has pin rectangles. Only 3,286 of 150,414 VSS
  terminals are joined to every node inside their rectangles, and 766,969
  such nodes are not joined. One node per rectangle already spans the cell.
* Printing precision. The current file's four digits are within 0.05 uA on
  every Metal1 row, and the imbalance reaches 0.228 mA. It closes to within
  0.87 uA once the terminal connections are counted. The totals agree: the
  cells draw 44.1097 mA and the pads give 44.1097 mA exactly (44.1122 mA
  summed from the listed rows).

The grid model
--------------

The model (fill cells in the rows, no decaps) has the same kind of network
with fewer nodes: 233,878 terminal connections on VSS, a rerun identical to
the model's files, and no VSS row off the exact solve beyond its fourth digit
(534 VDD rows by up to 9.7e-12 V). Its cells draw 44.1097 mA on each net,
and the pads give the same exactly. Its VSS Metal1 nodes show 56,399 over
1 uA, 14,849 over 10 uA and 24 over 0.1 mA (largest 0.128 mA). At R43's
place the gap lies between the two flops' stars, 1.885 um of rail, and
carries 0.1147 mA, 0.0351 mA spread. The model's figure (43.6% in run R43)
therefore comes from the same bridges with a longer gap, and bounds nothing.
Spreading lowers its largest Metal1 current from 128.7 to 96.1 uA on VSS but
raises VDD's from 120.9 to 126.0 uA, and its Metal1 resistors over 50 uA go
from 1,357 to 1,548, because rail pieces that the bridges hid now carry the
row current.

Not checked
-----------

* The solver's source was not read, since none is installed. That no
  terminal is joined to more nodes than it has rectangles is counted for
  every terminal. That each joined node is the one nearest a rectangle's
  centre was seen only at the decap at the place.
* The spread network is a diagnostic, not a figure for the block. It still
  meshes the pin rectangles as the solver does (run R43 found a decap's
  fingers meshed as conductors of their own), and it shares a cell's current
  evenly over the nodes inside its rectangles. 3,940 VSS terminals have no
  node inside their rectangles, and their current went to the nodes that they
  are joined to. No current density or DC limit was applied here.
* Only R43's place was listed resistor by resistor. The other 35 segments
  over 60% and the Metal4 macro pins were compared only through the counts
  and maxima above.
* The solve used the deck's resistances, printed to seven digits.
