R41: release 3.2 signed off, release bars and views
===================================================

Release 3.2 is release 3.1's routed database with the rows' filler cells
swapped for decap and fill cells (run R39). A clean clone of commit f9edc6b
with an empty build folder went through ``make signoff SIGNOFF_FLAGS=--record``
(49 minutes), then ``make release`` and ``make -j2 views`` on the same build.

The layout step rebuilt release 3.0 from the RTL and found its DEF equal to
run R33's by SHA-256, ran the row filler ECO (the same 94,078 decaps and
10,716 fill cells as run R39) and found its DEF equal to release 3.2's
(236913aa...8499005), then ran the fill stage. The record changed in one
figure, the power, from 52.9316 to 52.9932 mW.

Sign-off and the project's checks
---------------------------------

::

    PASS  frozen       20 of 20 items passed, 292 s
    PASS  lvs          13 of 13 items passed, 879 s
    PASS  routing      6 of 6 items passed, 1047 s
    PASS  drc          3 of 3 items passed, 1178 s
    SIGNOFF PASS mauke_dct: 31 passed; not applicable: rebuilt, levels, record
    SCAN SHIFT PASS
    RESET X PASS
    EM FAIL: 36 over the limit, 0 rows not matched; worst 77.6% of the DC limit at 1.49x (VSS Metal1 at 1095.09, 1455.30), at most 60%
    EM PASS: worst 43.6% of the DC limit at 1.49x (VSS Metal1 at 1023.42, 1372.14), at most 60%
    Verdict: EQUIVALENT (exit 0)
    GRID PATHS PASS: at 1.49x, largest pad 23.81 mA against 29.6, drop VDD 0.63% and VSS 0.80% against 2%

The frozen check held the layout to release 3.1's DEF: ports, netlist,
placement, clock tree, pins and their order, outline and the wires and vias
of every layer. LVS read the filled GDS with 94,078 decaps and compared each
instance's pins with the DEF. DRC (the kit's main rules) found nothing.
Timing is release 3.1's to the picosecond: setup +0.949 ns, hold +0.0928 ns,
shift +26.40 ns. Power is 52.99 mW, of which 0.072 mW is leakage (0.011 mW in
release 3.1).

``make signoff`` ran every project check and ended with an error for one:
the electromigration check on sign-off's grid currents, which reads 77.6%
(run R39 gives the cause). The same check on ``make em-model``'s grid model,
whose rows hold fill cells alone, passed at 43.6%. The grid paths check reads
the same currents for pads and drops, which it judges, and lists the Metal1
rails over 50% without judging them.

Release bars
------------

``make release`` ended in ``SIGNOFF PASS mauke_dct: 32 passed`` (25
minutes)::

    PASS  coverage     3 of 3 items passed, 250 s
    PASS  mutants      2 of 2 items passed, 1231 s
    PASS  faults       3 of 3 items passed, 55 s
    PASS  record       17 of 17 items passed, 0 s

Coverage is 99.52% of lines and 96.98% of branches. The mutants caught 30 of
30 and 18 of 20 (survivors 93 and 96, with proofs in the test plan). The three
planted faults were caught: the scan enable, the reset pin, and the narrowed
strap, now in the grid model of ``make em-model``, whose own check passes at
43.6% unplanted and printed ``EM FAIL`` planted.

Views
-----

``make -j2 views`` built and read back the hand-off set in 6 minutes::

    build/views/taps.csv: 10 supply pads, 176 signal pin shapes, 176 signal pins
    build/views/mauke_dct.lef: 186 pin shapes as in the layout, every filled layer blocked but the keep-out and pin margins
    abstract read: 178 pins, 445 obstructions
    TIMING PASS: 18 slacks, written equal to original, read-back within 2 ps of sign-off

The GDS is the filled one (digest c5037ae3...4421bb with the write times set
to zero). ``mauke_dct.v`` and ``mauke_dct.pg.v`` hold all 94,078 decaps, the
second with their VDD and VSS pins, for LVS at the top (design review, R1).
The grid report (``ir_em/report.txt``) is at 52.99 mW and at 1.49 times it
(78.96 mW): drops of 0.633% and 0.800%.

Not checked
-----------

* Density (run D10) and the kit's extra rules (run D11) ran on the working
  build's filled GDS, which is this run's layout but for the instance names
  that the GDS keeps as properties.
* Timing and power with the fill are run R40, on the working build.
* Releases 1.0 to 3.0 were not rebuilt in this session. ``make release-3.1``
  rebuilt release 3.1 from commit c331f34 in 11 minutes on the working build,
  matched run R33's DEF and run R38's filled GDS with its write times set to
  zero, and stopped with ``filled GDS differs from run R38's`` when pointed
  at release 3.2's filled GDS.
