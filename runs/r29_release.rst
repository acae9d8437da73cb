R29: release bars and views of release 2.1
==========================================

``make release`` ran the sign-off command's release bars on run R28's build
(commit 2a7c78d), with the release-only planted grid fault and the record
compared with ``runs/signoff.csv``. It ended in ``SIGNOFF PASS mauke_dct: 32
passed``, with the frozen check in::

    PASS  frozen       9 of 9 items passed, 262 s
    PASS  mutants      2 of 2 items passed, 814 s
    PASS  faults       3 of 3 items passed, 47 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mauke_dct: 32 passed; not applicable: rebuilt, levels

The planted grid fault narrows the south VSS macro strap beside the pad at
1318.96 um to a quarter; the grid change does not touch that strap, and the
electromigration check still fails on it. At the release bars the mutants
count the main bench alone: 28 of 30 and 17 of 20, with survivors 11, 18, 93,
94 and 97 as in release 2.0. Coverage by the main bench alone is 99.51% of
lines and 97.52% of branches.

``make -j2 views`` first stopped at once on a missing ``/6_final.gds``: the
view rules, read before the grid ECO's, named the final results before that
folder was set. With the includes in the other order (commit 6fa308a, the
tree then pulled to it) it built the hand-off set from the same build in 5
minutes,
one session a mode and corner for timing and one a corner for each timing
model. Its timing read back within 2 ps of sign-off::

    TIMING PASS: 18 slacks, written equal to original, read-back within 2 ps of sign-off

Its grid report (``ir_em/report.txt``) gives VDD 0.623% and VSS 0.861% of drop
and 43.7% of the DC limit at 1.25 times 63.22 mW, with the pad currents that
the integration notes list. ``make timing-record`` on the same build
(``excerpts/r28_timing_record.txt``) equals sign-off's slacks in every mode
and corner; the worst setup path, from ``u_frame.mx_addr_q[3]`` to
``u_ctrl.hs_rdata[10]``, and the clock tree are release 2.0's.

CI (``.ci/run`` on a clean clone with an empty HOME) passed at commit 83b0890
and at 505ca3f, in 6 minutes each, with the flow's own placement built through the new grid
sections.
