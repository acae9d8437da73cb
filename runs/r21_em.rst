R21: second clean sign-off of release 2.0
=========================================

A clean checkout of commit cd41d3c went through ``make signoff
SIGNOFF_FLAGS=--record``. Its first attempt had stopped in the clock tree
stage, because the tree builder put an inverter at the root of the new
netlist's tree and the macro branch looked for a buffer there (fixed in
feceefb). The second attempt ended in ``SIGNOFF PASS mauke_dct: 30 passed``
with the lock and the outline goal in: +0.620 ns setup, +0.107 ns hold,
63.98 mW at the workload. The scan shift and four-state reset checks passed.
The project's electromigration check failed::

    VSS  Metal1     segment 0.44 um       897.66   1341.90      0.2466     0.440   56.0%
    VSS  Metal1     segment 0.44 um       898.12   1341.90      0.2466     0.440   56.0%
    Metal1      427835 checked,    2 over, worst  56.0% (VSS segment 0.44 um at 897.66, 1341.90)
    EM FAIL: 2 over the limit, 0 rows not matched; worst 56.0% of the DC limit (VSS Metal1 at 897.66, 1341.90), at most 56%

The two segments are on the VSS rail at y = 1341.90 um, 37 um below the
frame transpose macro and next to the TopMetal1 VSS strap at 898.96 um, 60 um
west of the north VSS pad. The cells that this stretch of rail feeds draw
about 0.08 mA, yet the rail carries up to 0.25 mA: it carries current between
the TopMetal1 straps beside the Metal5 straps, on its way from the pad's strap
to the straps over the transpose macro, whose own current enters there. The
current was 56.04% of the limit at peak against 56%.

The core Metal5 straps were then placed every eight rows for each net instead
of every ten (commit 8351e64), which gives the lateral current a quarter more
Metal5. On the same RTL the worst rail read 55.8% at (865.98, 1341.90) and
every other layer stayed below 29%. The margin is small, and the README lists
it. Run R22 repeats the whole run on the new grid.

The make rule stopped at the failing check, so equivalence of the routed
netlist, the power breakdown and the exception record did not run on this
build.
