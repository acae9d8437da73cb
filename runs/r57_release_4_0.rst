R57: release 4.0, clean sign-off of both configurations, release bars and views
===============================================================================

Release 4.0 keeps release 3.4 at its frozen outline and adds the compact
derivative (runs R55 and R56). Two clean clones of commit 3de366d, each with
an empty build folder, ran side by side, one for each configuration::

    make signoff SIGNOFF_FLAGS=--record          make compact-signoff SIGNOFF_FLAGS=--record
    make release                                 make compact-release
    make -j2 views                               make -j2 compact-views

Layouts
-------

Release 3.4's layout step synthesized the RTL (36,553 cells), rebuilt release
3.2 from commit d66ad5b, checked its two DEFs, ran the test enable ECO and
checked its DEF against run R46's SHA-256 (ec212e45...12c6ce), and drew the
fill, as in run R52; the filled GDS's digest with the times set to zero
(dad40570...26150af1) is run R52's. The derivative's layout step ran this checkout's flow on
the same synthesis, the row filler ECO and the fill. Its DEF
(SHA-256 9c7dbf6c...bcef139d0) and its filled GDS (digest with the times set to zero
d8963805...3085b989c) are byte for byte those of run R56 in the working checkout, so
runs D14 and D15 stand for this GDS.

Sign-off
--------

::

    SIGNOFF PASS mauke_dct: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS mauke_dct_compact: 30 passed; not applicable: frozen, rebuilt, levels, record

Both ran with the lock, four modes at three corners and their outline goals
(release 3.4's frozen 2,986,000 to 2,987,400 um2 with the frozen hold on
release 3.2's DEF; the derivative's at most 2,540,000 um2). ``--record``
wrote ``runs/signoff.csv`` again in each clone, each for its own
configuration, and both files are the committed one byte for byte: release
3.4's figures are run R52's and the derivative's run R56's. BIST passed on
each final netlist (sign-off's ``final/test=bist``).

Own checks
----------

==========================  ===========================  ===========================
check                       release 3.4                  derivative
==========================  ===========================  ===========================
scan shift                  SCAN SHIFT PASS              SCAN SHIFT PASS
capture test                83 of 100, 17 waived, PASS   83 of 100, 17 waived, PASS
chain 7 capture test        400 of 400, PASS             399 of 400, **FAIL**
                                                         (listed, run R56)
capture waiver proof        17 of 17 PROVED              17 of 17 PROVED
reset X                     RESET X PASS                 RESET X PASS
electromigration on         77.6%, **EM FAIL**           58.6%, EM PASS
sign-off's currents         (listed, ``tool:``)
grid model                  43.6%, EM PASS               58.2%, EM PASS
balanced electromigration   40.6%, EM BALANCED PASS      37.7%, EM BALANCED PASS
equivalence to the RTL      function and capture         function and capture
                            EQUIVALENT                   EQUIVALENT
equivalence to release 3.2  EQUIVALENT                   not run (no such layout)
mask comparison             PASS, metal layers only      not run (no earlier GDS)
power breakdown             52.99 mW in groups           52.12 mW in groups
exception record            matches sign-off             matches sign-off
grid paths                  PASS: 0.63%, 0.80%,          PASS: 0.68%, 0.75%,
                            23.81 mA                     23.52 mA
==========================  ===========================  ===========================

The check on sign-off's currents was run again, as every run does; with
sign-off 1.6d it reads release 3.4's 77.6% at the same segment (VSS Metal1 at
1095.09, 1455.30), so its ``tool:`` row stands. Both ``make`` calls ended in
an error from their one listed check, and ran every other check (``make
-k``).

Release bars and views
----------------------

::

    SIGNOFF PASS mauke_dct: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS mauke_dct_compact: 31 passed; not applicable: frozen, rebuilt, levels

Each release run judged the layout and the currents of its clone's ``make
signoff`` and caught its planted faults (three for release 3.4, the two
netlist faults for the derivative). ``make -j2 compact-views`` wrote the
derivative's 31 files in ``build/compact/views`` (GDS, DEF, database,
netlists, SPEF and SDC by mode and corner, Liberty of ``func`` and ``shift``,
LEF, tap and pin list, IR and electromigration report) and read them back:
``TIMING PASS: 24 slacks, written equal to original, read-back within 2 ps
of sign-off``, and each of the six timing models read at the top of a
wrapper. ``make -j2 views`` did the same for release 3.4 with the new
electromigration report of run R52, with the same verdict.

The times on the wall clock, with both clones running side by side:

==================  ===========  ==========
step                release 3.4  derivative
==================  ===========  ==========
``make signoff``    69 minutes   59 minutes
release bars        24 minutes   18 minutes
views               8 minutes    8 minutes
==================  ===========  ==========

Not checked
-----------

* The kit's density and extra rules were not run again on these GDS files,
  which equal those of runs D12, D13 (release 3.4) and D14, D15 (the
  derivative).
* The two clones ran side by side on 15 cores, so their times are not those
  of a run alone.
