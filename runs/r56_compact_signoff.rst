R56: the compact derivative's grid, closure and sign-off
========================================================

The derivative of run R55 (arrangement C, with the keep-out bar stopped
half the TopMetal1 spacing short of the keep-out after review finding F3)
went through ``make compact-signoff SIGNOFF_FLAGS=--record`` in the working
checkout at commit 85e9ffd: the flow from floorplan to detailed route on 8
threads (3 minutes), the row filler ECO (decaps and fillers swapped on the
routed database, as release 3.2's), the fill stage as release 3.1's and 3.3's,
sign-off, and the project's own checks. Sign-off ran beside the density and
whole-die runs D14 and D15 and took 21 minutes; the own checks took 22.

Layout
------

The clock tree and routing are the flow's. Global route ended with 339
tracks of overflow on 144 gcell edges, and detailed routing with no
violation and no antenna that the router counts. The rows hold 68,481 decap
and fill cells in place of 170,796 fill cells, with no decap place refused.
The spare cells are seeded as in release 1.1: 29 groups of 13 cells and
their ties, 522 cells on a 215 um tile pitch (release 3.4: 29 groups, 249 um),
so the derivative can take a metal-only change.

No violation was left after routing, so the derivative needed no timing or
DRC ECO on its routed database; the row filler swap is the only ECO stage it
ran.

Sign-off
--------

::

    PASS  slack        72 of 72 items passed, 408 s
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          13 of 13 items passed
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       2 of 2 items passed, 7 s
    SIGNOFF PASS mauke_dct_compact: 30 passed; not applicable: frozen, rebuilt, levels, record

``--record`` added the derivative's 16 figures to ``runs/signoff.csv`` beside
release 3.4's, which it left as they were. The figures beside release 3.4's
(run R52, recomputed from its build where marked):

================================  ==============  ==============
figure                            release 3.4     derivative
================================  ==============  ==============
die                               2,986,693 um2   2,528,753 um2
utilization (plan's formula)      54.90%          65.92%
cell area (sign-off)              745,762 um2     742,648 um2
setup, slow, func, bist, capture  +0.949 ns       +0.662 ns
hold, fast, every mode            +0.0928 ns      +0.1023 ns
shift setup, slow                 --              +26.11 ns
power at the workload             52.99 mW        52.12 mW
clock tree power                  9.61 mW         9.01 mW
wire length                       2.567 m         2.419 m
Metal3 / Metal5 wire              0.920 / 0.603   0.836 / 0.527
wire capacitance, slow            425.6 pF        409.1 pF
clock latency, slow (sign-off)    1.989 ns        1.953 ns
clock skew, slow (sign-off)       0.294 ns        0.381 ns
clock pin slew, typical           58.1 ps         57.5 ps
port skew                         0.153 ns        0.259 ns
================================  ==============  ==============

What the smaller outline changed
--------------------------------

* Wire: 5.8% less (Metal3 9% and Metal5 13% less, Metal2 and Metal4 about
  the same), since the bands and the channels between the macros are
  shorter. The signal nets' capacitance falls 3.9% at the slow corner.
* Power: 0.87 mW less (1.6%), from switching (0.36 mW) and the clock tree
  (0.61 mW), which follow the shorter wires. The SRAMs and the flops draw
  the same.
* Timing: setup loses 0.29 ns on the same accumulator path (below), and
  hold gains 9.5 ps. The clock tree reaches the registers about as early but
  spreads them wider (0.400 against 0.308 ns of skew at the slow corner).
  Both trees come from the same clock tree settings, so the spread comes
  with the placement; its cause was not traced.
* Grid: the drops and the largest pad current stay within 0.1 points and
  1 mA of release 3.4's, and the worst element falls from 40.6% to 37.7%.
  The pads and the straps keep their pitch, and the rows hold 1.32 times
  the cell area per row area.

Clock tree
----------

``make compact-timing-record`` (``flow/report_clock_tree.tcl`` and
``flow/report_paths.tcl``, one session for each mode and corner on sign-off's
extraction) equals sign-off's slack in every mode and corner to 0.01 ps. The
same target on release 3.4's build (run R52's sign-off folder) gives the
release 3.4 column:

=====================================  ======================  ======================
``clk`` at the slow corner             release 3.4             derivative
=====================================  ======================  ======================
registers (5,631): arrival             1.941 to 2.249 ns       1.922 to 2.322 ns
registers: skew                        0.308 ns                0.400 ns
macro clock pins (36): arrival         1.004 to 1.051 ns       0.948 to 0.985 ns
lead of registers over macros, least   0.890 ns                0.937 ns
worst register clock pin slew          90.8 ps                 89.4 ps
``ring_clk`` registers (86): skew      0.008 ns                0.010 ns
=====================================  ======================  ======================

Timing with the fill
--------------------

Sign-off extracts the DEF, which holds no fill. ``make compact-fill-timing``
adds the fill boxes of the derivative's GDS to a copy of sign-off's database
as grounded metal, extracts it with sign-off's rules and times every mode
and corner again, as run R46 did for release 3.3. The fill adds 13.67% to
the signal nets' capacitance at each corner:

=========  ==========================  ==========================  ===============
corner     setup, func and capture     hold, every mode            release 3.4
           (without, with fill)        (without, with fill)        with fill (R46)
=========  ==========================  ==========================  ===============
slow       +0.6619, +0.4583 ns         +0.3441, +0.3058 ns         +0.7225 setup
typical    +1.9767, +1.9621 ns         +0.2048, +0.1825 ns
fast       +2.4327, +2.4273 ns         +0.1023, +0.0953 ns         +0.0781 hold
=========  ==========================  ==========================  ===============

Both stay above the limits' +0.352 and +0.069 ns. The workload's power rises
from 52.120 to 53.203 mW (+2.08%), inside the 2.5% that the grid basis
allows for the fill. The clock skew at the slow corner stays at 0.400 ns.

Worst paths
-----------

The worst setup path is the same in both: a column transform's
accumulator, from ``operand_start`` to bit 27 of a sum register, through
the carry chain (release 3.4: the field path's ``sum_q[6][27]``, +0.949 ns;
the derivative: the frame path's ``sum_q[5][27]``, +0.662 ns). The capture
clock leads the launch by about the same (0.153 against 0.175 ns), and the
data path takes 5.789 ns against 5.498. The 0.29 ns come from the chain's
cells; the frame column transform sits in the north band, whose rows are
57.6% full in the derivative against 42.8% (run R55). Why the repair left
those cells slower was not traced further. The next paths are the frame
quantizer's scaling (+0.681 ns) and the field accumulator. Hold's worst is
+0.1023 ns at the fast corner in ``shift`` and ``capture``.

Grid
----

``make compact-grid-paths`` at 1.49 times peak (the grid basis of section
Power grid of the plan):

======  ========================  =========================  ==================
net     worst drop, 1.49x         place                      largest pad, 1.49x
======  ========================  =========================  ==================
VDD     8.19 mV (0.68%)           ``_62189_`` (1149.62,      19.28 mA, south at
                                  514.53)                    328.96
VSS     8.95 mV (0.75%)           ``ROWDECAP_29_1813``       23.52 mA, north at
                                  (872.15, 116.80)           898.96
======  ========================  =========================  ==================

Release 3.4 read 0.63% and 0.80% with 23.81 mA. The balanced network of
``make compact-check-em-balanced`` solves both nets with every node balanced
to 1 nA and reads 6.86 and 7.57 mV at peak. It puts the most current on the
north VSS pad at half the width, 25.14 mA at 1.49 times (release 3.4:
26.09 mA), under the pad's 29.6 mA.

``make compact-drop-trace`` (run R54's trace, ``runs/r56_drop_trace.txt``)
finds the same cause on the derivative. Taking sign-off's SRAM terminal
joins out of its network adds 1.08 and 1.20 mV on VDD and 0.85 and 1.40 mV
on VSS at the two worst places, the cells' joins 1.06 and 0.40 to 0.50 mV
more, and what remains to the balanced drop is -1.27 to -0.07 mV. The
balanced worst VSS node is an SRAM pin of the field transpose (Metal4 at
751.00, 136.97), where sign-off's network holds the macro's own metal at
1 mOhm and the balanced network leaves it out. As for release 3.4, the
README's IR row gives sign-off's ``ir`` check, which is the signed-off
figure, and the balanced drop (0.85% and 0.94% at 1.49 times) beside it as a
bound from above.

Electromigration at 1.49 times peak, against 60% of the DC limit:

=========  =======================  ==========================  ===========
layer      balanced, worst          place (um)                  release 3.4
=========  =======================  ==========================  ===========
Metal1     37.7%, VDD rail          929.00, 1391.04             40.6%
Via1 to 4  6.0%, VDD stack          928.96, 1368.36             6.0%
Metal4     4.5%, VSS SRAM pin       453.83, 64.92               6.4%
Metal5     36.0%, VDD 2.2 um strap  446.98, 1373.93             35.9%
TopVia1    22.5%, VDD, 16 cuts      328.96, 1376.50             21.7%
TopMetal1  30.5%, VDD 4 um strap    328.96, 9.00                35.2%
=========  =======================  ==========================  ===========

The worst rail lies beside the north VDD pad at half the width, as in
release 3.4. On sign-off's own currents the check reads 58.6% (VDD Metal1 at
927.98, 1368.36) and the grid model 58.2%, both under 60%, so in the
derivative the check on sign-off's currents passes; release 3.4's reads
77.6% and stays a listed ``tool:`` item. The bridged rails of run R49 are
still in sign-off's network, so its figure is not the block's; the balanced
figure is.

Own checks
----------

==========================  ===================================================
check                       result
==========================  ===================================================
scan shift                  8 chains (805, 805, 805, 804, 804, 804, 804 and 86
                            flops), SCAN SHIFT PASS
capture test                83 of 100 faults detected, 17 waived, CAPTURE TEST
                            PASS
capture waiver proof        17 of 17 proved, CAPTURE WAIVERS PROVED (65 s)
chain 7 capture test        399 of 400 detected: **listed miss**, below
reset X                     RESET X PASS
electromigration, sign-off  58.6%, EM PASS
grid model                  58.2%, EM PASS
balanced electromigration   37.7%, EM BALANCED PASS
equivalence                 function and capture both EQUIVALENT
power breakdown             SRAM 10.52, clock tree 8.81, clock gates 0.19, flops
                            22.64, logic 9.92 mW
exception record            30 commands, 12,516 endpoints, matching sign-off
grid paths                  GRID PATHS PASS
==========================  ===================================================

The chain 7 capture test draws its 400 faults by name from the derivative's
own netlist, and its 64 patterns missed one: fault 379, the output of the
inverter ``_40106_`` stuck at 0. The inverter feeds the B1 input of an
a21oi whose other inputs are ``ring_in_data`` bits and a decode, and the
a21oi reaches chain 7 only through a four-input NAND that opens when a
request is addressed to the node. The fault shows only where five
``ring_in_data`` bits (those behind ``_40102_`` to ``_40105_``) are not all
zero while that NAND is open. Release 3.4's netlist comes from release 3.0's
synthesis and has no cell of that name in that place, so its 400 of 400
(run R52) say nothing about this one. A run of the same 400 faults with 128
patterns (``make compact-ring-capture-test RING_CAPTURE_PATTERNS=128``, 661 s
on 4 jobs) missed the same fault and detected the rest. Whether the fault is
redundant in chain 7's capture, that is whether the address match needs
those five bits at zero, was not proved. The test stays in ``make
compact-signoff`` as it is, fails there, and is listed open.
