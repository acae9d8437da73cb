R52: release 3.4, clean sign-off, release bars and views
========================================================

Release 3.4 keeps release 3.3's layout and adds two checks to ``make
signoff``: the grid's electromigration from currents that balance (``make
check-em-balanced``, runs R49 and R50) and chain 7's capture test (``make
ring-capture-test``, run R51). A clean clone of commit 79d38ec with an empty
build folder ran::

    make signoff SIGNOFF_FLAGS=--record
    make release
    make -j2 views

Layout
------

The layout step synthesized the RTL (36,553 cells), rebuilt release 3.2 from
commit d66ad5b and checked both of its DEFs, ran the test enable ECO and
checked its DEF against run R46's SHA-256 (ec212e45...12c6ce), and drew the
fill. No metal changed, so ``make release-3.3`` and new density and
whole-die runs were not needed, and runs D12 and D13 stand for this GDS. The
whole ``make signoff`` took 67 minutes, of which 31 the project's own checks.

Sign-off
--------

::

    PASS  frozen       13 of 13 items passed
    PASS  slack        72 of 72 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS mauke_dct: 31 passed; not applicable: rebuilt, levels, record

``--record`` wrote ``runs/signoff.csv`` again, and every figure in it is
run R47's. Timing and power did not change from release 3.3 (run R47): setup
+0.949 ns at the slow corner in func, bist and capture, shift +26.399 ns,
hold +0.0928 ns at the fast corner, 52.99 mW.

Own checks
----------

=========================  ====================================================
check                      result
=========================  ====================================================
scan shift                 SCAN SHIFT PASS
capture test               83 of 100 detected, 17 waived, CAPTURE TEST PASS
chain 7 capture test       400 of 400 drawn faults detected, 64 patterns,
                           RING CAPTURE TEST PASS (410 s)
capture waiver proof       17 of 17 proved, CAPTURE WAIVERS PROVED
four-state reset           RESET X PASS
electromigration on        EM FAIL, 77.6% at 1.49 times peak, 36 over 60%
sign-off's currents        (listed miss)
grid model                 EM PASS, 43.6%
balanced electromigration  EM BALANCED PASS, 40.6%, every node within 1 nA
equivalence                equivalent in function, in capture, and to release
                           3.2's netlist with ``scan_en`` free
mask comparison            base layers same; Metal2, Via2, Metal3, Via3, Metal4
power breakdown            52.99 mW (SRAM 10.52, clock tree 9.42, flops 22.54)
exception record           passed in all four modes
grid paths                 drops 0.63% and 0.80%, largest pad 23.81 mA
=========================  ====================================================

``make signoff`` therefore ends with an error from the check on sign-off's
currents, whose cause lies in the sign-off command's grid network (run R49)
and which stands as a ``tool:`` row in ``signoff/pending``.

The balanced check
------------------

The check ran as in run R50, with the pad pin fix of the design review (E9):
a pad pin that lies on its strap is part of the strap's metal and takes the
strap's figure. ``runs/r52_em_balanced.txt`` is an excerpt of its report and
of ``make em-compare`` on this build. Both nets balance within 0.95 fA at
every node, and the pads carry 44.1610 mA on each net, what the cells
(35.3909 mA) and the SRAMs (8.7701 mA) draw.

==========  =========  ======================  ================
layer       elements   worst at 1.49x          place (um)
==========  =========  ======================  ================
Metal1      560        40.6% VDD rail          990.08, 1512.00
Via1 to 3   7920 each  6.0% VDD 10 cuts        988.96, 1496.88
Metal4      1392       6.4% VDD SRAM pin       1652.46, 1474.00
Via4        10088      6.0% VDD 10 cuts        988.96, 1496.88
Metal5      8119       35.9% VSS 4.4 um        1319.54, 41.78
TopVia1     10522      21.7% VDD 16 cuts       1648.96, 1494.89
TopMetal1   113        35.2% VDD 4 um strap    328.96, 9.00
==========  =========  ======================  ================

Against run R50 the worst element rose from 40.4% to 40.6% and TopMetal1 from
21.1% to 35.2%, where the south VDD pad's strap at 1/6 now carries the whole
14.18 mA. The rail currents at R43's place and at the ten worst of sign-off's
36 segments are run R50's to 0.1 uA, and the model's VDD worst reads 39.2%
balanced (39.0% in run R50).

Release bars and views
----------------------

``make release`` on the same build took 22 minutes and ended in ``SIGNOFF PASS
mauke_dct: 32 passed``, with the three planted faults caught and 18 of 18
recorded figures compared. Coverage is 99.52% of lines and 96.98% of
branches, and 29 of 30 mutants are caught, as in run R47. ``make -j2
views`` took 10 minutes, wrote the hand-off set (31 files, the 12 SDC files
of four modes at three corners among them) and read it back (``TIMING PASS:
24 slacks, written equal to original, read-back within 2 ps of sign-off``).
Its ``ir_em/report.txt`` gives the balanced 40.6% as the block's figure, with
the worst element of each layer, and the model's 43.6% and sign-off's 77.6%
beside it with run R49's cause.

CI (``.ci/run`` in a clean clone with an empty HOME) passed at 79d38ec in 11
minutes, with the short chain 7 capture test (``ring-capture-placed``).

Not checked
-----------

* The balanced network models each shape as one centre line and each via
  array as a point, and spreads an SRAM's current over its pins by length.
  Its drops (6.88 mV on VDD, 8.72 mV on VSS) are higher than sign-off's (5.10
  and 6.44 mV), and the difference was not traced.
* The chain 7 capture test runs no delays, and covers stuck-at faults on D
  pins and cell outputs only (run R51).
