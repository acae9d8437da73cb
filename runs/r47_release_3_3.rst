R47: release 3.3, clean sign-off, release bars and views
========================================================

Release 3.3 gives the clock gates ``scan_en`` alone as their test enable, in
the RTL and by a metal ECO on release 3.2's routed database (run R46), and
adds the ``capture`` mode and the capture test. A clean clone of commit
4599441 with an empty build folder ran::

    make signoff SIGNOFF_FLAGS=--record
    make release
    make -j2 views

Layout
------

The layout step synthesized the new RTL (36,553 cells), rebuilt release 3.2
from commit d66ad5b in ``build/release-3.2`` and checked both of its DEFs:
release 3.0's (e37c4959...0914aa) and release 3.2's (236913aa...8499005).
The test enable ECO then moved ``_32009_/A`` onto ``net11685`` and routed the
two nets again with no violation, and its DEF matched run R46's SHA-256
(ec212e45...12c6ce). The fill stage drew fill on the result. The whole
``make signoff`` took 63 minutes, of which 9 the project's own checks.

Sign-off
--------

::

    PASS  frozen       13 of 13 items passed
    PASS  slack        72 of 72 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          13 of 13 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS mauke_dct: 31 passed; not applicable: rebuilt, levels, record

The frozen check held the result to release 3.2's DEF with no cell added,
removed, resized or moved, and two nets rerouted. The recorded figures
changed from run R41 in the new mode's endpoints (45,758 to 58,682 timed,
11,960 to 12,528 excepted), the exceptions (19 to 30), the new figure
``multicycles`` (13) and the synthesis's cells (36,582 to 36,553).

=======  ===========  ===========  ===========  ===========  ===========  ===========
mode     setup slow   setup typ    setup fast   hold slow    hold typ     hold fast
=======  ===========  ===========  ===========  ===========  ===========  ===========
func     +0.949       +2.076       +2.500       +0.332       +0.190       +0.0929
bist     +0.949       +2.076       +2.500       +0.332       +0.190       +0.0929
shift    +26.399      +27.712      +28.414      +0.332       +0.189       +0.0928
capture  +0.949       +3.174       +4.435       +0.332       +0.190       +0.0929
=======  ===========  ===========  ===========  ===========  ===========  ===========

Slack is in ns. The capture mode meets +0.352 ns of setup at the slow corner
and +0.069 ns of hold at the fast corner. With the fill extracted as grounded
metal (run R46, the method of run R40) it keeps +0.7225 ns and +0.0781 ns.
Power is 52.99 mW, as in release 3.2.

Own checks
----------

=======================  =====================================================
check                    result
=======================  =====================================================
scan shift               SCAN SHIFT PASS
capture test             83 of 100 detected, 17 waived, CAPTURE TEST PASS (516 s)
capture waiver proof     17 of 17 equivalent, CAPTURE WAIVERS PROVED (17 s)
four-state reset         RESET X PASS
electromigration         EM FAIL, 77.6% at 1.49 times peak, 36 over 60%
grid model               EM PASS, 43.6%
equivalence              equivalent in function, in capture, and to release
                         3.2's netlist with ``scan_en`` free
mask comparison          base layers same; Metal2, Via2, Metal3, Via3, Metal4
power breakdown          52.99 mW (SRAM 10.52, clock tree 9.42, flops 22.54)
exception record         passed in all four modes
grid paths               drops 0.63% and 0.80%, largest pad 23.81 mA
=======================  =====================================================

The electromigration check on sign-off's own currents fails as in release 3.2,
since the rows and the grid did not change (runs R39 and R43), so ``make
signoff`` ends with an error. It stays in as a listed miss.

Release bars and views
----------------------

``make release`` on the same build took 26 minutes and ended in ``SIGNOFF PASS
mauke_dct: 32 passed``. The three planted faults were caught (``SCAN SHIFT
FAIL``, ``RESET X FAIL``, ``EM FAIL`` on the grid model), and the record
compared 18 of 18 figures. Coverage is 99.52% of lines and 96.98% of branches.
Mutants: 29 of 30 and 18 of 20 caught, 27 of 30 and 17 of 20 by the main bench
alone, with 11, 93 and 96 left (test plan, Release 3.3 draw). ``make -j2 views`` took 9 minutes and wrote the
``capture`` constraints at each corner beside the other modes', 12 SDC files
in all, and read them back (``TIMING PASS: 24 slacks, written equal to
original, read-back within 2 ps of sign-off``). Its ``ir_em/report.txt`` gives
the grid model's 43.6% as the block's figure and sign-off's own 77.6% beside
it.

CI (``.ci/run`` in a clean clone with an empty HOME) passed at 4599441 in 9
minutes, its short capture test included, and again at 654fd5f, after the
records and the capture path report, in 10 minutes.

Not checked
-----------

* The capture test runs no delays, and chain 7 captures in a procedure that
  no test of the project runs.
* The hand-off views have no timing model of the capture mode.
