R38: release 3.1 signed off, release bars and views
===================================================

Release 3.1 is release 3.0's routed layout with fill added to its GDS. A clean
clone of commit c331f34 with an empty build folder went through ``make
signoff SIGNOFF_FLAGS=--record`` (32 minutes), then ``make release`` and
``make -j2 views`` on the same build.

The layout step rebuilt release 3.0 from the RTL. Its final DEF has the
SHA-256 e37c495932cb132ff9c75f731cc94a886b31d60522593fd89c9a299b9e0914aa,
run R33's, which ``make layout`` checked before the fill stage ran. The fill
stage took 8 minutes, and its merge read the filled GDS back and found it,
less the fill, equal to the routed GDS. Every figure of the sign-off record
equals R33's, so ``runs/signoff.csv`` did not change.

A first clean run at commit a33a97c (run R37, 34 minutes) had passed in the
same way with the gap pass's first version, whose fill broke the kit's fill
width rule (design review finding F2, run D08), so its GDS was not released.

Sign-off and the project's checks
---------------------------------

::

    PASS  drc          3 of 3 items passed
    PASS  lvs          13 of 13 items passed
    SIGNOFF PASS mauke_dct: 30 passed; not applicable: frozen, rebuilt, levels, record
    SCAN SHIFT PASS
    RESET X PASS
    EM PASS: worst 45.0% of the DC limit at 1.49x (VSS Metal1 at 1020.44, 1455.30), at most 60%
    GRID PATHS PASS: at 1.49x, largest pad 23.55 mA against 29.6, drop VDD 0.63% and VSS 0.81% against 2%

DRC (the kit's main rules) and LVS read the filled GDS: the fill breaks no
main rule and shorts nothing. Sign-off's timing, power and IR read the DEF,
so their figures are release 3.0's: setup +0.949 ns, hold +0.093 ns, shift
+26.40 ns, power 52.93 mW. The grid checks ran at 1.49 times peak, release
3.0's basis raised by the fill's power (run R36). The routed netlist was
proved equal to the RTL, and the scan shift check passed on seven chains of
804 or 805 flops on clk and one of 86 on ring_clk.

Release bars
------------

``make release`` ended in ``SIGNOFF PASS mauke_dct: 31 passed`` (18
minutes)::

    PASS  coverage     3 of 3 items passed, 156 s
    PASS  mutants      2 of 2 items passed, 1004 s
    PASS  faults       3 of 3 items passed, 58 s
    PASS  record       17 of 17 items passed, 0 s

With the main bench alone the mutants caught 30 of 30 and 18 of 20, with
survivors 93 and 96, whose proofs are in the test plan. Coverage is 99.52% of
lines and 96.98% of branches. The three planted faults were caught, the grid
one by the electromigration check at 1.49 times peak.

Views
-----

``make -j2 views`` first stopped in the grid report, whose script read the
supply pads from the main configuration, which now only includes them. After
commit a421081 taught it to follow the include, the clone was brought to that
commit (no layout source changed) and the views built in 7 minutes::

    build/views/mauke_dct.lef: 186 pin shapes as in the layout, every filled layer blocked but the keep-out and pin margins
    abstract read: 178 pins, 445 obstructions
    TIMING PASS: 18 slacks, written equal to original, read-back within 2 ps of sign-off

The GDS is the filled one. The abstract blocks Metal1 to TopMetal1 over the
die but the keep-out and 3 um round each pin (design review finding F10).
The SPEF files are sign-off's, without fill. The grid report
(``ir_em/report.txt``) is at the workload's 52.93 mW and at 1.49 times it
(78.87 mW): drops of 0.633% and 0.811%, and the pad currents that the
integration notes list.

Not checked
-----------

* Timing and power with the fill are run R36, on an extraction beside
  sign-off's; the kit's density rules are run D07 and its extra rules on the
  whole die run D08.
* Sign-off's routing trace reads the DEF, which has no fill, so it did not
  look for shorts to fill. LVS, which extracts the filled GDS, found no
  short, and the kit's main rules, which hold every fill shape 0.42 um from
  metal (M1Fil.c to M5Fil.c), found nothing.
* The filled GDS of this run and that of the working build are the same
  layout but differ in their bytes, since the GDS writer stamps the time.
