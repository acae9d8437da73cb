R64: releases 3.6 and 4.3, new layouts of both outlines and their sign-off
==========================================================================

The BIST result flags of run R63 change the netlist (36,304 cells in
synthesis and 36,292 by sign-off's count, 160 more than release 3.5's, and
5,633 scan flops, two more), so
both outlines are laid out again by the flow from the RTL: release 3.6 in
the frozen outline and release 4.3 in the derivative's.

Derivative without the hold ECO
-------------------------------

A clean clone of db7a922 laid the derivative out with the hold ECO off
(``make compact-layout HOLD_LINKS=``, the flow at 8 threads, 15 minutes to
the filled GDS beside release 3.6's clone). Sign-off's slack alone
(``--only slack``) on that layout gave::

    PASS  slack        72 of 72 items passed, 224 s
    figures: period_ns=7.042 setup_slack_ns=0.39135 hold_slack_ns=0.10451

and ``make compact-hold-links HOLD_LINKS=`` on sign-off's netlist and
extraction found no shift link under +0.09 ns::

    hold links: 0 SCD pins under +0.09 ns in shift at fast_1p32V_m40C

So the derivative needs no hold ECO, and ``HOLD_LINKS`` is empty for it too
(commit bd4e091). Release 4.2's short links ended on the frame counter's DC
registers, which the new placement puts elsewhere.

Sign-off
--------

Clean clones with empty build folders ran ``make signoff
SIGNOFF_FLAGS=--record`` at commit db7a922 and ``make compact-signoff
SIGNOFF_FLAGS=--record`` at commit b2411f4 side by side. The two commits
differ in no input of the frozen layout, and no later commit changes an
input of either layout. Both ended in::

    SIGNOFF PASS mauke_dct: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS mauke_dct_compact: 30 passed; not applicable: frozen, rebuilt, levels, record

with the lock, four modes at three corners and their outline goals.
``--record`` wrote ``runs/signoff.csv`` in each clone, and the committed
table takes both. BIST passed on each final netlist (sign-off's
``final/test=bist``), and the crossing check passed 13 of 13 with the new
synchronizer waiver.

=========================  ===========  ===========  ===========  ===========
figure                     release 3.5  release 3.6  release 4.2  release 4.3
                           (R62)                     (R62)
=========================  ===========  ===========  ===========  ===========
setup slack, slow          +0.479 ns    +0.826 ns    +0.489 ns    +0.391 ns
hold slack, fast           +0.0756 ns   +0.0850 ns   +0.0903 ns   +0.1045 ns
power at the workload      51.63 mW     51.60 mW     51.25 mW     51.87 mW
cell area                  732,916 um2  734,407 um2  731,399 um2  737,281 um2
utilization (floorplan)    54.54%       54.62%       65.49%       65.59%
wire length                2.498 m      2.441 m      2.464 m      2.709 m
clock latency, slow        2.083 ns     2.042 ns     2.244 ns     2.093 ns
clock skew (sign-off)      0.327 ns     0.284 ns     0.402 ns     0.422 ns
IR drop (sign-off)         0.53%        0.53%        0.48%        0.52%
=========================  ===========  ===========  ===========  ===========

Release 3.6's worst setup path runs from the field column transform's
``operand_start`` to its sums (``u_field.u_col.sum_q[4][26]``); release 3.5's
register read path from ``u_ctrl.hs_state[1]`` is no longer near the top.
The derivative's worst setup path is the field level buffer's read
(``u_field.u_lv1.u_macro`` to ``b_q[18]``). Release 3.6's worst hold is
``scan_en`` into ``u_field.u_count.zigzag_sum[13]`` in shift, the
derivative's ``u_field.u_quant.ctx_hold[8]`` into
``u_frame.u_quant.dc_precision_3[0]``. Both meet the project's +0.352 and
+0.069 ns.

Mutants
-------

Sign-off's mutant check drew two mutants in the new logic,
``u_ring.u_failed_sync.stage1`` inverted and ``u_ctrl.core_bist_failed``
inverted in the flags' set condition; the main bench's bist run caught
both. It caught 29 of 30 and 18 of 20 (27 of 30 and 16 of 20 by the main
bench alone), with 11, 94 and 97 left, the changes that earlier draws
numbered 9 (or 11), 93 and 96 (test plan, Mutants).

Own checks
----------

==========================  ============================  ============================
check                       release 3.6                   release 4.3
==========================  ============================  ============================
scan shift                  SCAN SHIFT PASS               SCAN SHIFT PASS
capture test, 96 patterns   80 of 96, 15 waived,          80 of 96, 15 waived,
(in make signoff)           **FAIL** (``u_ctrl.u_cg``     **FAIL** (``u_frame.u_cg_mx``
                            stuck-at-1)                   stuck-at-1)
capture test, 192 patterns  81 of 96, 15 waived, PASS     81 of 96, 15 waived, PASS
chain 7 capture test, old   399 of 400, **FAIL**          stopped (rerun below)
bench (in make signoff)
chain 7 capture test, new   400 of 400, PASS              400 of 400, PASS
bench
capture waiver proof        15 of 15 PROVED               15 of 15 PROVED
reset X                     RESET X PASS                  RESET X PASS
electromigration on         57.2%, EM PASS                56.0%, EM PASS
sign-off's currents
grid model                  40.0%, EM PASS                60.0%, EM PASS
balanced electromigration   38.4%, EM BALANCED PASS       38.5%, EM BALANCED PASS
equivalence to the RTL      function and capture          function and capture
                            EQUIVALENT                    EQUIVALENT
power breakdown             51.60 mW in groups, clock     51.87 mW in groups, clock
                            tree 8.67 mW                  tree 8.15 mW
exception record            matches sign-off              matches sign-off
grid paths                  PASS: 0.59%, 0.78%,           PASS: 0.63%, 0.78%,
                            23.49 mA                      23.24 mA
==========================  ============================  ============================

Capture tests
~~~~~~~~~~~~~

The clock gate capture test's 96 random patterns left one stuck-at-1 fault
on each layout. Both faults were detected on the layouts before (release
3.5 by two patterns, release 4.2 by four), and the new chain order loads
other values into the flops that decide them. ``u_ctrl.u_cg``'s enable is 0
only with the handshake idle, no request in its synchronizer and no release
pending, which the 96 patterns gave at 3 of 192 pulses. A run of 192 patterns
with the same seed, whose first 96 are the same, detects each first with
pattern 99 (``u_ctrl.hs_count[1]`` and ``u_frame.mx_wen_q`` change in the
unload), so the full form now runs 192 patterns (commit d24cdcf). Run on
each clone's build with the pattern count set, it detects 81 of 96 on both
layouts, the other 15 being the proved waivers (31 and 36 minutes on 4 and 3
jobs). ``u_ctrl.u_cg``'s stuck-at-1 fault on release 3.6 and
``u_frame.u_cg_mx``'s on release 4.3 are seen by one and two patterns.

The chain 7 capture test detected 399 of its 400 drawn faults on release
3.6 and left ``_54555_ Y`` stuck at 0, the answer multiplexer's term for
``result_data[7]``. The answer bits reach ``ring_out_data`` only in a
collected read without abort, which the 64 patterns give twice, with the
answer loaded at random, so each answer bit had a chance of one in four
never to go out as 1. The bench now loads the second such answer as the
inverse of the first (commit da36d09), and the test then detects 400 of 400
on release 3.6's final netlist (969 s on 4 jobs). The derivative's run
inside ``make compact-signoff`` was stopped while it ran the old bench; the
new bench on the derivative's final netlist detects 400 of 400, drawn from
698 faults (1,128 s on 3 jobs). Both runs used the script and bench of
commit da36d09 on the clones' final netlists.

The two electromigration checks that rest on sign-off's grid network pass on
both layouts: sign-off's currents read 57.2% and 56.0% (84.9% on release
3.5), and the grid model 40.0% and 60.0% (61.7% on release 4.2), the last
at the limit itself. The network still bridges each cell's rail through its
terminal node (run R49), so the balanced check stays the figure of record,
and both ``tool:`` rows leave the pending list.

Density
-------

``signoff run signoff/mauke_dct_density.toml --only drc -j 3`` and its
derivative's twin ran on the clones' filled GDS files (digests with the times
set to zero 556e2bc0...1ffc0c5 and 9ff4115e...4749f9d5, 39 and 31
minutes beside the other runs). Release 3.6's found TopMetal2 alone open, as
on every earlier GDS::

    OPEN  drc          3 of 4 items passed, 2326 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (985.20, 757.89)

The derivative's found the same, at (906.48, 697.41), in 1,859 s.

Timing with the fill and the clock tree
---------------------------------------

``make fill-timing`` and the derivative's twin (run R56's method: the fill
boxes of the GDS as grounded metal on sign-off's extraction, every mode and
corner in a session of its own) on the clones' builds. The fill adds 17.13%
(release 3.6) and 11.19% (release 4.3) to the signal nets' capacitance at
the slow corner:

=========  ======================  ======================  ======================  ======================
corner     release 3.6 setup       release 3.6 hold        release 4.3 setup       release 4.3 hold
           (without, with fill)    (without, with fill)    (without, with fill)    (without, with fill)
=========  ======================  ======================  ======================  ======================
slow       +0.8259, +0.5917 ns     +0.3087, +0.3181 ns     +0.3914, +0.3504 ns     +0.3618, +0.3732 ns
typical    +2.0999, +2.0748 ns     +0.1833, +0.1999 ns     +1.9439, +1.8824 ns     +0.1974, +0.2184 ns
fast       +2.5239, +2.5100 ns     +0.0850, +0.0964 ns     +2.4249, +2.4035 ns     +0.1045, +0.1126 ns
=========  ======================  ======================  ======================  ======================

Setup is the worst of func, bist and capture, and hold the worst of every
mode. Release 3.6 stays above the project's +0.352 and +0.069 ns with the
fill, on the field column transform's sums (release 3.5 fell to +0.230 ns on
its register read path). The derivative falls to +0.3504 ns with it, 1.6 ps
under the +0.352 ns aimed at though positive, on the field column
transform's sums as well (``shared_negate`` to ``sum_q[4][27]``; README,
Open), and its hold rises to +0.1126 ns. The workload's power rises from 51.598 to
52.904 mW with the fill on release 3.6 (+2.53%) and from 51.867 to 52.894 mW on the derivative (+1.98%).

The clock tree by ``flow/report_clock_tree.tcl`` in the same sessions, at
the slow corner, and by ``make clock-trace`` (sign-off's netlist and SPEF):

=====================================  ==================  ==================
``clk``                                release 3.6         release 4.3
=====================================  ==================  ==================
registers: arrival (clock trace)       2.013 to 2.311 ns   2.055 to 2.499 ns
registers: skew                        0.298 ns            0.443 ns
registers: skew with fill              0.245 ns            0.422 ns
registers: mean arrival                2.144 ns            2.197 ns
macro pins: arrival (clock trace)      1.071 to 1.126 ns   1.065 to 1.131 ns
lead over the macros: least            0.887 ns            0.924 ns
worst register clock pin slew          95.1 ps             105.9 ps
worst macro clock pin slew             50.6 ps             120.5 ps
``ring_clk`` registers: skew           0.014 ns            0.009 ns
=====================================  ==================  ==================

Release 3.6's registers spread 0.298 ns, within the 0.34 ns aimed at
(0.343 ns in release 3.5). The earliest is ``u_field.u_reader.smp_data[6]``
in the west band, the latest the frame matrix port's data registers
(``u_frame.mx_data_q``) behind their gate. The derivative's spread 0.443 ns
(0.423 ns in release 4.2). Its latest sink is
``u_frame.u_quant.element_count[2]`` behind the frame path's gate, whose 822
registers alone spread 0.401 ns. The tree was not changed in this release,
so the derivative stays over the aim (README, Open).

Release bars and views
----------------------

::

    SIGNOFF PASS mauke_dct: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS mauke_dct_compact: 31 passed; not applicable: frozen, rebuilt, levels

Each release run judged the layout and the currents of its clone's ``make
signoff``, caught its planted faults (three for release 3.6, two for the
derivative) and compared its figures with its clone's ``runs/signoff.csv``
(record 18 of 18). ``make -j2 views`` and the derivative's twin wrote both
sets and read them back: ``TIMING PASS: 24 slacks, written equal to original,
read-back within 2 ps of sign-off`` on each.

Kit's extra rules on the whole die
----------------------------------

``signoff run signoff/mauke_dct_whole_die.toml --only drc -j 3`` and the
derivative's twin ran the kit's main and extra rules on the same filled GDS
files. Neither found a marker (release 3.6's below; the
derivative's took 4,005 s)::

    PASS  drc          3 of 3 items passed, 3872 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, ... (the kit's)
            note: density was not checked

The kit's SRAMs are black boxes, as in every run.

CI
--

``.ci/run`` on a clean clone with only ``PATH`` set and an empty ``HOME``
(``env -i``) first stopped in synthesis, whose script reads ``FLOW_HOME``
from the environment, which the make include set but did not export (commit
e87f56c exports it). It then passed at e87f56c in 19 minutes, and at d676570, the last commit with a
change outside the documents and records, in 21 minutes.

Times
-----

The times on the wall clock, with both clones side by side and up to 28
threads on 15 cores while the other runs overlapped:

=====================  ===========  ===========
step                   release 3.6  release 4.3
=====================  ===========  ===========
``make signoff``       100 minutes  94 minutes
density                39 minutes   31 minutes
whole die              65 minutes   67 minutes
release bars           48 minutes   43 minutes
views                  17 minutes   15 minutes
fill timing            29 minutes   28 minutes
=====================  ===========  ===========

Not checked
-----------

* The drop trace (run R54) and the glitch share were not run on these
  layouts.
* The chain 7 and clock gate capture tests inside ``make signoff`` ran the
  scripts of the signed-off commits and failed as listed; the passing runs
  are of the later scripts on the same final netlists, outside make's own
  check list.
* No run times the block with the fill in sign-off itself; the fill timing
  above is the project's own session on sign-off's extraction.
