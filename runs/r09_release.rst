R09: release bars and hand-off views
====================================

Right after R08, on the same clean checkout of commit aa49833 and its build,
``make release`` ran the sign-off command with ``--release``. A release runs
every check and allows nothing open; it also plants the faults marked for
release, here the narrowed VSS strap, whose electromigration check reads the
currents that ``make check-em`` kept from R08. It took 12.5 minutes::

  PASS  faults       3 of 3 items passed, 39 s
  SIGNOFF PASS mauke_dct: 31 passed; not applicable: frozen, rebuilt, levels

As at R08, a release of over 10,000 cells leaves out the kit's extra DRC
rules, and density was not checked. The other figures equal R08's
(``excerpts/r09_release.txt``).

``make -j2 views`` then built the hand-off set from R08's layout and sign-off
outputs in 5.5 minutes. Each mode's constraints were written per corner, with
the port references resolved, and timed three ways: the project's
constraints on the routed database, the written file on it, and the written
file read back with only the netlist, the Liberty files and the SPEF. All
three equal sign-off's worst slacks in every printed digit:

======  ===============  ===============  ==============
mode    corner           setup (ns)       hold (ns)
======  ===============  ===============  ==============
func    slow_1p08V_125C  0.581434         0.237059
func    fast_1p32V_m40C  2.507483         0.069462
bist    slow_1p08V_125C  0.581434         0.237059
shift   slow_1p08V_125C  25.963677        0.236990
shift   fast_1p32V_m40C  28.311629        0.069489
======  ===============  ===============  ==============

The IR and electromigration report of the views gives, at 1.25 times the
88.9 mW of sign-off's workload run, 1.42% drop on VSS and 0.87% on VDD against
2%, and 62.4% of the DC limit in the worst element (a VSS Metal1 rail at
359.54, 170.10 um) against 70%. The voltage pictures are
``images/r08_ir_vss.png`` and ``images/r08_ir_vdd.png``; the tables are in
``excerpts/r08_views.txt``. ``make timing-record`` on the same outputs gave
the R07 paths and clock tree again, line for line
(``excerpts/r08_timing_record.txt``).
