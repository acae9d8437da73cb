R12: release bars and hand-off views of release 1.1
===================================================

Right after R11, on the same clean checkout of commit 019333b and its build,
``make release`` ran the sign-off command with ``--release``. The record
check now compared the figures that R11 had written, and the release faults
were planted as well, among them the narrowed VSS strap, whose
electromigration check reads the currents that ``make check-em`` kept from
R11. It took 11 minutes::

  PASS  frozen       16 of 16 items passed, 232 s
  PASS  faults       3 of 3 items passed, 40 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mauke_dct: 32 passed; not applicable: rebuilt, levels

As at R09, a release of over 10,000 cells leaves out the kit's extra DRC
rules, and density was not checked by the command (run D02 ran both). The
other figures equal R11's (``excerpts/r12_release.txt``).

``make -j2 views`` then built the hand-off set from R11's layout and sign-off
outputs in 4.5 minutes. Every mode's constraints, written per corner, and
read back with only the netlist, the Liberty files and sign-off's SPEF, gave
sign-off's worst slacks in every printed digit. The shift views now carry
``scan_en`` with its budget against both clocks, so the shift models have
704 arcs against 696 in R09.

======  ===============  ===============  ==============
mode    corner           setup (ns)       hold (ns)
======  ===============  ===============  ==============
func    slow_1p08V_125C  0.195207         0.234905
func    fast_1p32V_m40C  2.505776         0.069059
bist    slow_1p08V_125C  0.195207         0.234905
shift   slow_1p08V_125C  25.963715        0.234837
shift   fast_1p32V_m40C  28.311380        0.069059
======  ===============  ===============  ==============

The static drop at 1.25 times the workload's 89.05 mW is 1.42% on VSS and
0.87% on VDD, against 2%, and the worst grid element carries 62.5% of its DC
limit at that power (a VSS Metal1 rail segment, as in R09), against 70%. The
ECO left the grid and TopMetal1 untouched. The full tables are in
``excerpts/r12_views.txt``.
