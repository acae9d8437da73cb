R35: release 3.0 signed off again at the grid basis, release bars and views
===========================================================================

Once run R34 had measured release 3.0's own glitch share, commit d1df4b5 set
the grid basis to it (0.163, 1.454 times peak). A clean clone of that commit
with an empty build folder then went through ``make signoff
SIGNOFF_FLAGS=--record`` (18 minutes), ``make release`` and ``make -j2 views``
on the same build. The layout is R33's, byte for byte: the final DEF has the
SHA-256 e37c495932cb132ff9c75f731cc94a886b31d60522593fd89c9a299b9e0914aa in
both runs, and the routed netlist is the same too. Every figure of the
sign-off record equals R33's, so ``runs/signoff.csv`` did not change.

Sign-off and the project's checks
---------------------------------

::

    SIGNOFF PASS mauke_dct: 30 passed; not applicable: frozen, rebuilt, levels, record
    SCAN SHIFT PASS
    RESET X PASS
    EM PASS: worst 43.9% of the DC limit at 1.454x (VSS Metal1 at 1020.44, 1455.30), at most 60%
    GRID PATHS PASS: at 1.454x, largest pad 22.98 mA against 29.6, drop VDD 0.62% and VSS 0.79% against 2%

The scan shift check passed on seven chains of 804 or 805 flops on clk and
one of 86 on ring_clk, and the routed netlist was proved equal to the RTL.

Release bars
------------

``make release`` ended in ``SIGNOFF PASS mauke_dct: 31 passed`` (14
minutes)::

    PASS  coverage     3 of 3 items passed, 149 s
    PASS  mutants      2 of 2 items passed, 752 s
    PASS  faults       3 of 3 items passed, 52 s
    PASS  record       17 of 17 items passed, 0 s

With the main bench alone the mutants caught 30 of 30 and 18 of 20 (bars 26
and 14), with survivors 93 and 96, whose proofs are in the test plan.
Coverage is 99.52% of lines and 96.98% of branches. The three planted faults
were caught, the grid one (a narrowed strap) by the electromigration check at
the new basis.

Views
-----

``make -j2 views`` built the hand-off set in 6 minutes and read its timing
back::

    TIMING PASS: 18 slacks, written equal to original, read-back within 2 ps of sign-off

Its grid report (``ir_em/report.txt``) is at the workload's 52.93 mW and at
1.454 times it (76.96 mW): drops of 0.618% and 0.79%, electromigration 43.9%,
and the pad currents that the integration notes list. The tap and pin list is
``taps.csv``.
