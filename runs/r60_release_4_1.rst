R60: release 4.1, clean sign-off of both configurations
=======================================================

Release 4.1 gives the derivative the clock tree of run R59 and the chain 7
bench of run R58, and keeps release 3.4's layout. Two clean clones of commit
a8ae748, each with an empty build folder, ran side by side::

    make signoff SIGNOFF_FLAGS=--record JOBS=6    make compact-signoff SIGNOFF_FLAGS=--record JOBS=6
    make release                                   make compact-release
                                                   make compact-fill-timing
                                                   make -j2 compact-views

Layouts
-------

Release 3.4's layout step synthesized the RTL (36,553 cells), rebuilt release
3.2 from its commit, ran the test enable ECO and checked its DEF against run
R46's SHA-256 (ec212e45...12c6ce). Its filled GDS's digest with the times
set to zero (dad40570...26150af1) is run R52's. The derivative's layout step
ran this checkout's flow with the new tree on the same synthesis, the row
filler ECO and the fill. Its DEF (SHA-256 301b31ca...aaf3144182) and its
filled GDS (digest c0624d24...dec936d7) are byte for byte those of run R59's
working build, so runs D16 and D17 stand for this GDS. The routed picture of
the derivative (``doc/images/mauke_dct_compact_routed.png``) is this
clone's ``make compact-readme-image``.

Sign-off
--------

::

    SIGNOFF PASS mauke_dct: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS mauke_dct_compact: 30 passed; not applicable: frozen, rebuilt, levels, record

Both ran with the lock, four modes at three corners and their outline goals.
``--record`` wrote ``runs/signoff.csv`` again in each clone. Release 3.4's
rows came out unchanged, and the derivative's five changed rows are those
below. BIST passed on each final netlist (sign-off's ``final/test=bist``).

=======================  ==============  ==============
derivative               release 4.0     release 4.1
                         (R56)
=======================  ==============  ==============
setup slack, slow        +0.662 ns       +0.747 ns
hold slack, fast         +0.1023 ns      +0.0927 ns
power at the workload    52.12 mW        51.36 mW
cell area                742,648 um2     741,190 um2
wire length              2.419 m         2.432 m
clock latency, slow      1.953 ns        1.921 ns
clock skew, slow         0.381 ns        0.289 ns
(sign-off, midway)
port skew                0.259 ns        0.184 ns
IR drop (sign-off)       0.50%           0.49%
=======================  ==============  ==============

Own checks
----------

==========================  ===========================  ===========================
check                       release 3.4                  derivative
==========================  ===========================  ===========================
scan shift                  SCAN SHIFT PASS              SCAN SHIFT PASS
capture test                83 of 100, 17 waived, PASS   83 of 100, 17 waived, PASS
chain 7 capture test        400 of 400, PASS             400 of 400, PASS
capture waiver proof        17 of 17 PROVED              17 of 17 PROVED
reset X                     RESET X PASS                 RESET X PASS
electromigration on         77.6%, **EM FAIL**           58.9%, EM PASS
sign-off's currents         (listed, ``tool:``)
grid model                  43.6%, EM PASS               58.4%, EM PASS
balanced electromigration   40.6%, EM BALANCED PASS      37.9%, EM BALANCED PASS
equivalence to the RTL      function and capture         function and capture
                            EQUIVALENT                   EQUIVALENT
equivalence to release 3.2  EQUIVALENT                   not run (no such layout)
mask comparison             PASS, metal layers only      not run (no earlier GDS)
power breakdown             52.99 mW in groups           51.36 mW in groups, clock
                                                         tree 7.91 mW (8.81 in R56)
exception record            matches sign-off             matches sign-off
grid paths                  PASS: 0.63%, 0.80%,          PASS: 0.67%, 0.73%,
                            23.81 mA                     23.13 mA
==========================  ===========================  ===========================

The derivative's ``make compact-signoff`` ended with exit 0, every own check
passing. Release 3.4's ``make signoff`` ended in the error of its one listed
check, the check on sign-off's currents, which was run again with sign-off
1.6d and reads 77.6% at the same segment (VSS Metal1 at 1095.09, 1455.30),
so its ``tool:`` row stands. Every other check ran (``make -k``) and passed.

Timing with the fill and the clock tree
---------------------------------------

``make compact-fill-timing`` (run R56's method: the fill boxes of the GDS as
grounded metal on sign-off's extraction, every mode and corner in a session
of its own) on the clone's build. The fill adds 13.73% to the signal nets'
capacitance:

=========  ==========================  ==========================
corner     setup, func, bist, capture  hold, every mode
           (without, with fill)        (without, with fill)
=========  ==========================  ==========================
slow       +0.7465, +0.5722 ns         +0.3181, +0.3307 ns
typical    +2.0444, +1.9984 ns         +0.1701, +0.1986 ns
fast       +2.4805, +2.4535 ns         +0.0927, +0.0896 ns
=========  ==========================  ==========================

Both stay above the limits' +0.352 and +0.069 ns. The workload's power rises
from 51.357 to 52.427 mW with the fill (+2.08%).

The clock tree by ``flow/report_clock_tree.tcl`` in the same sessions,
beside run R56's:

=====================================  ==================  ==================
``clk``                                R56                 R60
=====================================  ==================  ==================
registers, slow: arrival               1.922 to 2.322 ns   1.907 to 2.210 ns
registers, slow: skew                  0.400 ns            0.303 ns
registers, slow: skew with fill        0.400 ns            0.325 ns
registers, fast: skew                  0.170 ns            0.155 ns
registers, slow: mean arrival          2.051 ns            2.017 ns
macro pins, slow: arrival              0.948 to 0.985 ns   0.849 to 0.902 ns
lead over the macros, slow: least      0.937 ns            1.005 ns
lead over the macros, fast: least      0.366 ns            0.412 ns
worst register clock pin slew, slow    89.4 ps             97.9 ps
worst macro clock pin slew, slow       95.9 ps             125.2 ps
``ring_clk`` registers, slow: skew     0.010 ns            0.008 ns
=====================================  ==================  ==================

The tree built from placement drives its leaves a little softer: the worst
register clock pin slew rises by 8.5 ps and the macro branch's by 29 ps, to
the BIST clock pin of the frame path's second buffer macro. Sign-off's
``clocks`` and ``electrical`` checks pass with them.

Release bars and views
----------------------

::

    SIGNOFF PASS mauke_dct: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS mauke_dct_compact: 31 passed; not applicable: frozen, rebuilt, levels

``make -j2 compact-views`` wrote the derivative's set in
``build/compact/views`` and read it back: ``TIMING PASS: 24 slacks, written
equal to original, read-back within 2 ps of sign-off``. Release 3.4's views
were not built again, since its layout is run R52's.

The times on the wall clock, with both clones side by side and the working
build's D16 and D17 and CI beside them for part of the time:

=====================  ===========  ==========
step                   release 3.4  derivative
=====================  ===========  ==========
``make signoff``       77 minutes   68 minutes
release bars           18 minutes   16 minutes
fill timing            --           17 minutes
views                  --           8 minutes
=====================  ===========  ==========

Not checked
-----------

* The kit's density and extra rules were not run on these GDS files, which
  equal those of runs D12, D13 (release 3.4) and D16, D17 (the derivative).
* Release 3.4's views and fill timing were not run again (its layout is
  unchanged).
* The clones shared 15 cores with other runs, so their times are not those
  of a run alone.
