R62: releases 3.5 and 4.2, new layouts of both outlines and their sign-off
==========================================================================

The design change of run R61 needs new layouts. Release 3.4's layout was a
metal ECO on release 3.2's routed database, which the new netlist no longer
fits, so release 3.5 is a new layout in the frozen outline by this
checkout's flow, as the derivative's has been since release 4.0. The
derivative (release 4.2) is laid out again by the same flow, with a hold ECO
on its routed database. Both share the new synthesis (36,144 cells, 36,132
by sign-off's count).

Trial at commit 2012b9c
-----------------------

Clean clones of 2012b9c ran ``make signoff SIGNOFF_FLAGS=--record`` and
``make compact-signoff SIGNOFF_FLAGS=--record`` side by side, the flow at 8
threads each (4 to 5 minutes from netlist to routed GDS). Both ended in::

    SIGNOFF FAIL mauke_dct: 29 passed; failed: faults
    SIGNOFF FAIL mauke_dct_compact: 29 passed; failed: faults
            fail reset_dropped: the command exited with 0 and did not print 'RESET X FAIL'

The planted reset fault tied the reset of ``u_input.pp_ready``, which the new
logic clears at the first clock edge of a core reset, so the four-state run
passed on it. The fault now ties the beat count's reset, and the four-state
run reports ``pp_ready`` unknown from 225 ns and passes on the netlist
without it.

Every limit was met. The derivative's hold at the fast corner was +0.0627
ns, under the project's +0.069 ns, on three shift links from the level
buffers' read registers (``u_frame.u_lv1.b_q``) into the frame counter's DC
registers (``u_frame.u_count.dc_first_*``), with twelve more links under
+0.09 ns. Those DC registers are the derivative's latest clock sinks (below).

Hold ECO
--------

The flow's own extraction does not see these links: a session with the
flow's rules puts ``dc_first_y[3]`` at +0.248 ns where sign-off's
extraction gives +0.0626 ns, and another link at -0.004 ns where sign-off
gives +0.113 ns. Sign-off extracts with the kit's rules and its own via
resistances. The list therefore comes from sign-off's netlist and extraction
(``make compact-hold-links HOLD_LINKS=``, 15 SCD pins under +0.09 ns in
shift at the fast corner) and is committed as
``flow/compact_hold_links.txt`` with the SHA-256 of the flow's DEF that it
was taken from. ``flow/hold_eco.tcl`` puts ``sg13g2_dlygate4sd1_1`` in front
of each listed SCD pin and routes the changed nets again with the others
held. Sign-off's slack alone (``--only slack``) judged each try on the trial
build:

==========================================  =============  =============
hold ECO try                                setup, slow    hold, fast
==========================================  =============  =============
none (trial layout)                         +0.4897 ns     +0.0627 ns
neighbours by wire box, 3 um, clock nets    +0.4414 ns     +0.0612 ns
neighbours by shape, 1 um, clock nets       +0.4885 ns     +0.0575 ns
neighbours by shape, 1 um, no clock net     +0.4889 ns     +0.0903 ns
==========================================  =============  =============

Holding every other net as fixed metal left the first delay's output pin
without access (DRT-0073), so nets with wire near a new cell are routed
again too. The first two tries also routed clock nets again. The links then
lost hold that the ECO had not touched (``dc_luma_previous[7]`` from +0.091
to +0.058 ns), because their capture clocks had moved. With clock nets held
and the window tested against Metal1, Via1 and Metal2 shapes, 72 nets are
routed again (42 beside a new cell), and the worst hold is the next link,
``dc_first_cb[10]`` at +0.0903 ns (+0.092 before). Setup is back at its
trial value.

Sign-off at commit 9306a67
--------------------------

Clean clones of 9306a67, each with an empty build folder, ran the same two
commands side by side. The derivative's clone applied the list (its flow's
DEF matched the list's SHA-256) and put in 15 delays. Release 3.5's DEF
(SHA-256 390de5e2...409de030) equals the trial's.

::

    SIGNOFF PASS mauke_dct: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS mauke_dct_compact: 30 passed; not applicable: frozen, rebuilt, levels, record

Both ran with the lock, four modes at three corners and their outline goals.
``--record`` wrote ``runs/signoff.csv`` in each clone, and the committed
table takes both. BIST passed on each final netlist (sign-off's
``final/test=bist``).

=========================  ===========  ===========  ===========  ===========
figure                     release 3.4  release 3.5  release 4.1  release 4.2
                           (R52)                     (R60)
=========================  ===========  ===========  ===========  ===========
setup slack, slow          +0.949 ns    +0.479 ns    +0.747 ns    +0.489 ns
hold slack, fast           +0.0928 ns   +0.0756 ns   +0.0927 ns   +0.0903 ns
power at the workload      52.99 mW     51.63 mW     51.36 mW     51.25 mW
cell area                  745,762 um2  732,916 um2  741,190 um2  731,399 um2
wire length                2.567 m      2.498 m      2.432 m      2.464 m
clock latency, slow        --           2.083 ns     1.921 ns     2.244 ns
clock skew (sign-off)      --           0.327 ns     0.289 ns     0.402 ns
IR drop (sign-off)         --           0.53%        0.49%        0.48%
=========================  ===========  ===========  ===========  ===========

Release 3.5's worst setup path is the core's register read, from
``u_ctrl.hs_state[1]`` through the read multiplexer to ``hs_rdata[10]``, and
the derivative's runs from ``pp_pic_first`` through the new framing to the
buffer write data. Release 3.5's worst hold is a level buffer's data input
(``u_field.u_lv0.u_macro/A_DIN[25]``, +0.0756 ns), the derivative's the shift
link above. Both meet the project's +0.352 and +0.069 ns.

Own checks
----------

==========================  ============================  ============================
check                       release 3.5                   release 4.2
==========================  ============================  ============================
scan shift                  SCAN SHIFT PASS               SCAN SHIFT PASS
capture test                81 of 96, 15 waived, PASS     81 of 96, 15 waived, PASS
chain 7 capture test        400 of 400, PASS              400 of 400, PASS
capture waiver proof        15 of 15 PROVED               15 of 15 PROVED
reset X                     RESET X PASS                  RESET X PASS
electromigration on         84.9%, **EM FAIL**            57.2%, EM PASS
sign-off's currents         (listed, ``tool:``)
grid model                  51.0%, EM PASS                61.7%, **EM FAIL** (listed,
                                                          ``tool:``)
balanced electromigration   43.2%, EM BALANCED PASS       39.2%, EM BALANCED PASS
equivalence to the RTL      function and capture          function and capture
                            EQUIVALENT                    EQUIVALENT
power breakdown             51.63 mW in groups, clock     51.25 mW in groups, clock
                            tree 8.67 mW                  tree 8.24 mW
exception record            matches sign-off              matches sign-off
grid paths                  PASS: 0.59%, 0.79%,           PASS: 0.63%, 0.72%,
                            23.40 mA                      23.56 mA
==========================  ============================  ============================

The capture test has 96 gate faults, since the skid entries' two gates are
gone, and every one it does not detect is among the 15 proved waivers.

Two checks rest on sign-off's grid network, which joins each cell's supply
terminal to its pin rectangles at 1 mOhm so that every cell bridges its rail
(run R49). On release 3.5 the check on sign-off's currents reads 84.9% at
VSS Metal1 1082.40, 1470.42 (77.6% on release 3.4), under the same
``tool:`` row. On the derivative the grid model, which reruns that network
on rows refilled with fill cells alone, reads 61.7% at VSS Metal1 898.09,
1364.58, where the balanced network puts 31.7%, so it stands under a
``tool:`` row of its own. The balanced check is the figure of record on
both. It stopped on release 3.5 at first: antenna diode ``ANTENNA_5`` has a
total of -1.9 pW in the power table, which sign-off's analysis loads as 0,
and the check took that for a mismatch. It now loads it as 0 too (commit
31ddf15), passes, and its planted runs are caught.

Density
-------

``signoff run signoff/mauke_dct_density.toml --only drc -j 3`` and its
derivative's twin ran on the clones' filled GDS files (digests with the times
set to zero d301400b...f9ede212 and 811f00a2...e182c772, 30 and 22 minutes
beside the other runs) and found TopMetal2 alone open, as on every earlier
GDS::

    OPEN  drc          3 of 4 items passed, 1765 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (985.20, 757.89)

Timing with the fill and the clock tree
---------------------------------------

``make fill-timing`` and ``make compact-fill-timing`` (run R56's method: the
fill boxes of the GDS as grounded metal on sign-off's extraction, every mode
and corner in a session of its own) on the clones' builds. The fill adds
16.82% (release 3.5) and 13.36% (release 4.2) to the signal nets' capacitance at the slow corner:

=========  ======================  ======================  ======================  ======================
corner     release 3.5 setup       release 3.5 hold        release 4.2 setup       release 4.2 hold
           (without, with fill)    (without, with fill)    (without, with fill)    (without, with fill)
=========  ======================  ======================  ======================  ======================
slow       +0.4785, +0.2302 ns     +0.3005, +0.2988 ns     +0.4889, +0.3787 ns     +0.3355, +0.3113 ns
typical    +1.9718, +1.9147 ns     +0.2233, +0.2074 ns     +1.8332, +1.7743 ns     +0.2051, +0.1988 ns
fast       +2.4363, +2.4069 ns     +0.0756, +0.1315 ns     +2.5111, +2.4879 ns     +0.0903, +0.0769 ns
=========  ======================  ======================  ======================  ======================

Setup is the worst of func, bist and capture, and hold the worst of every
mode. The derivative stays above the project's +0.352 and +0.069 ns with the
fill. Release 3.5's setup falls to +0.230 ns with it, under the +0.352 ns
aimed at though positive, on the same register read path, whose long wires
take most of the fill's coupling (README, Open). Its hold rises to +0.1315 ns,
since the fill slows the level buffer's data input path. The workload's
power rises from 51.627 to 52.957 mW with the fill on release 3.5 (+2.58%)
and from 51.253 to 52.327 mW on the derivative (+2.10%).

The clock tree by ``flow/report_clock_tree.tcl`` in the same sessions, at
the slow corner, and by ``make clock-trace`` (sign-off's netlist and SPEF):

=====================================  ==================  ==================
``clk``                                release 3.5         release 4.2
=====================================  ==================  ==================
registers: arrival (clock trace)       2.000 to 2.343 ns   2.148 to 2.571 ns
registers: skew                        0.343 ns            0.422 ns
registers: skew with fill              0.287 ns            0.447 ns
registers: mean arrival                2.187 ns            2.356 ns
macro pins: arrival (clock trace)      1.172 to 1.218 ns   1.303 to 1.384 ns
lead over the macros: least            0.782 ns            0.764 ns
worst register clock pin slew          99.7 ps             112.6 ps
worst macro clock pin slew             56.5 ps             96.3 ps
``ring_clk`` registers: skew           0.009 ns            0.018 ns
=====================================  ==================  ==================

The derivative's registers spread 0.423 ns (0.303 ns in release 4.1). Its
latest sinks are the frame counter's DC registers at about 1,800, 1,210 um,
which the frame path's gate at 663, 1,000 um reaches over nine levels and
5.6 mm of route, the tree's branches running north and south again on the
way. The same registers took the short shift links. Release 3.5's latest
register is ``u_field.mx_data_q[12]`` behind the field matrix port's gate.
The tree was not changed in this release, so both stay over the 0.34 ns
aimed at (README, Open).

Release bars and views
----------------------

::

    SIGNOFF PASS mauke_dct: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS mauke_dct_compact: 31 passed; not applicable: frozen, rebuilt, levels

Each release run judged the layout and the currents of its clone's ``make
signoff``, caught its planted faults (three for release 3.5, among them the
narrowed strap in the grid model, and the two netlist faults for the
derivative) and compared its figures with ``runs/signoff.csv`` (record 18 of
18). ``make -j2 views`` and ``make -j2 compact-views`` wrote both sets and
read them back: ``TIMING PASS: 24 slacks, written equal to original,
read-back within 2 ps of sign-off`` on each.

Kit's extra rules on the whole die
----------------------------------

``signoff run signoff/mauke_dct_whole_die.toml --only drc -j 3`` and the
derivative's twin ran the kit's main and extra rules on the same filled GDS
files. Neither found a marker::

    PASS  drc          3 of 3 items passed, 5083 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, ... (the kit's)
            note: density was not checked

The derivative's took 4,510 s. The kit's SRAMs are black boxes, as in every
run.

The times on the wall clock, with both clones side by side and up to 27
threads on 15 cores while the release bars, views, density and whole-die
runs overlapped:

=====================  ===========  ===========
step                   release 3.5  release 4.2
=====================  ===========  ===========
``make signoff``       86 minutes   75 minutes
density                30 minutes   22 minutes
whole die              85 minutes   75 minutes
release bars           66 minutes   56 minutes
views                  22 minutes     21 minutes
fill timing            24 minutes        35 minutes
=====================  ===========  ===========

Not checked
-----------

* The glitch share was not measured on this RTL, and the drop trace was not
  run on these layouts.
* Release 4.2's base flow folder in its clone was rebuilt up to placement
  by a check run from another checkout with another spelling of the build
  path, after sign-off, views and release bars had read it; the results the
  records use come from the rows, fill and sign-off folders, which that run
  did not touch.
* The clones shared 15 cores with each other's later steps, so their times
  are not those of a run alone.
