R05: second whole sign-off run
==============================

The second whole run (commit dbdc83c, ``ROW_BITS`` 13, outline 1,970.40 x
1,515.78 um) passed every check but ``record``, which needs a first
``--record`` run. The kit's extra DRC rules were left out, as a release of a
design over 10,000 cells does, and the run took 944 s on 8 threads.

===========================  ==================  ==============
figure                       value               limit
===========================  ==================  ==============
setup slack, worst mode      +0.626 ns (slow)    >= 0
hold slack, worst mode       +0.054 ns (fast)    >= 0
cycles per macroblock        512                 277,000 MB/s
macroblocks per second       277,344
power at the workload        88.8 mW
IR drop                      1.49% (17.9 mV)     1.6%
coverage, lines / branches   99.5% / 98.6%       90% / 90%
mutants, all / control       93% / 85%           85% / 70%
logic cells                  32,974              96,000
router violations, DRC       0, 0
===========================  ==================  ==============

::

  PASS  slack        57 of 57 items passed, 201 s
  PASS  ir           2 of 2 items passed, 679 s
  PASS  lvs          13 of 13 items passed, 902 s
  PASS  drc          3 of 3 items passed, 944 s
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL mauke_dct (not signed off): 29 passed; failed: record

The project's electromigration check on the same layout failed: 463 grid
elements over 56% of their DC limit, worst 105% on Metal1 rails in the
SRAM channels, 99% on the first TopVia1 of a pad strap and 92% on Metal5
beside the south pads.

Five mutants survived, and each needs a better test.

* A code-length table entry (run 21, level 1) that no case reached in the
  field path under alternate scan. Designed macroblocks that reach every
  entry of both tables under both scans in both paths were added to the
  extremes case, and a mutant run afterwards (255 s) no longer lists it.
* Two change only the field reciprocal memory's BIST compare enable and its
  capture enable on writes. With fault-free memory models no port shows a
  difference, and the testbench cannot plant a memory fault.
* The field reader's idle flag inverted, and the frame transpose's context
  capture condition inverted. These are not yet analysed.

At placement (after resizing and detailed placement) the layout's own
report gave -0.004 ns of setup slack with ideal clocks, within 5% of the
period.
