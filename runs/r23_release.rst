R23 and R24: release bars of release 2.0
========================================

``make release`` runs the sign-off command's release bars on the build of the
last ``make signoff``, here run R22's (commit 8351e64). The bars add the
release-only planted fault and compare the main figures with
``runs/signoff.csv``; nothing may be open.

R23 ended in ``SIGNOFF FAIL``, with 30 checks passing and the record compared
(17 of 17). The planted grid fault was not caught::

    FAIL  faults       2 of 3 items passed, 38 s
            fail strap_narrowed: the command exited with 0 and did not print 'EM FAIL'

The fault halves the south VSS macro strap beside the pad at 1318.96 um,
from 4.4 to 2.2 um, and expects the project's electromigration check to fail.
At release 1.2's peak that strap carried enough current for that; at
release 2.0's it read 43.2% of its limit when halved, under the 56% bar. The
fault now narrows the strap to 1.1 um, a quarter (commit ff9c436), and the
check then reads 86.4% and fails, as it must::

    EM FAIL: 2 over the limit, 0 rows not matched; worst 86.4% of the DC limit (VSS Metal5 at 1328.24, 41.78), at most 56%

R24 ran the release bars again on the same build at commit ff9c436:

    PASS  faults       3 of 3 items passed, 40 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mauke_dct: 31 passed; not applicable: frozen, rebuilt, levels

At the release bars the mutants count the main bench alone. 28 of 30 and 17 of
20 were caught, and the checker proved 3 and 4 others equivalent and drew
again. The survivors are 11 and 18, and 93, 94 and 97 in control logic.
Coverage by the main bench alone is 99.51% of lines and 97.52% of branches.

``make -j2 views`` built the hand-off set on the same build. Its timing read
back within 2 ps of sign-off in every mode and corner::

    TIMING PASS: 18 slacks, written equal to original, read-back within 2 ps of sign-off

Its grid report at the new peak (``ir_em/report.txt``) gives VDD 0.651% and
VSS 1.064% of drop and 69.7% of the DC limit at 1.25 times 63.22 mW.
