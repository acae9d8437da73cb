R59: the derivative's clock tree spread, traced and closed at its cause
=======================================================================

Run R56 left two figures of the derivative untraced. Its ``clk`` registers
spread 0.400 ns at the slow corner against release 3.4's 0.308 ns, from the
same clock tree settings, and its worst setup path (the frame column
transform's accumulator to ``sum_q[5][27]``) took 5.789 ns of data path
against 5.498 ns on release 3.4's worst. This run traces both on the two
routed layouts, fixes the tree in the clock tree stage and judges the fix at
the tree, at global route and on sign-off's extraction.

The trace
---------

``make clock-trace`` (``flow/clock_trace.tcl`` and ``flow/clock_trace.py``)
times sign-off's netlist and extraction at the slow corner in func, walks
every sink up the routed tree to the clock port and groups the registers by
the clock gate that they sit behind. For the earliest and latest register,
and the latest of each group, it lists every stage with its cell, place,
delay, fanout and wire, and the region and 50 um tile density of run R55's
regions. ``make compact-clock-trace`` does the same for the derivative and
sets each group beside release 3.4's. Its arrivals equal sign-off's (1.941 to
2.249 ns and 1.922 to 2.322 ns). ``make clock-trace-faults`` stops it on a
missing layout and on a trace without the macro branch, and both stopped it.

Inputs were run R52's and run R56's layouts, checked by digest: release 3.4's
DEF ec212e45...12c6ce and GDS dad40570...26150af1, the derivative's DEF
9c7dbf6c...bcef139d0 and GDS d8963805...3085b989c. OpenROAD cannot read the
router's database, so the trace reads sign-off's database of the same DEF.

Late arrival by group, release 3.4 / derivative (ns; full tables in the
build's ``clock-trace/clock_trace.txt``):

============================  =====  =============  =============  =============  ======
group                         sinks  earliest       mean           latest         levels
============================  =====  =============  =============  =============  ======
``u_frame.u_rc.u_cg``         69     2.194 / 2.263  2.208 / 2.303  2.220 / 2.322  11 / 10
``u_readout.u_cg``            112    2.008 / 2.175  2.045 / 2.202  2.078 / 2.264  10 / 9
``u_frame.u_cg``              822    2.027 / 1.922  2.080 / 2.044  2.191 / 2.254
``u_decision.u_cg``           699    2.089 / 1.981  2.151 / 2.054  2.249 / 2.144  10 / 10
``u_field.u_rc.u_cg``         69     2.104 / 2.162  2.112 / 2.171  2.116 / 2.179  11 / 10
``u_input.u_cg_write``        56     1.941 / 1.961  1.969 / 1.986  1.999 / 2.013  10 / 10
free clock                    98     1.979 / 2.036  2.045 / 2.097  2.172 / 2.188  11 / 10
macro branch                  36     1.004 / 0.948  1.025 / 0.963  1.051 / 0.985  7 / 6
all ``clk`` registers         5,631  1.941 / 1.922                 2.249 / 2.322
============================  =====  =============  =============  =============  ======

The extra 0.092 ns is 0.073 ns at the late end and 0.019 ns at the early
end:

* 0.058 ns from one branch. The frame reciprocal wrapper's 69 registers,
  behind ``u_frame.u_rc.u_cg``, arrive 2.263 to 2.322 ns, and the next
  latest group ends at 2.264 ns. The clock reaches that gate 0.072 ns
  earlier than in release 3.4, but from the gate to its latest register
  takes 1.157 ns against 0.983 ns. The gate is fed from a ``buf_1`` leaf,
  and the branch behind it runs ``buf_2``, ``buf_4``, ``buf_8`` and ``buf_4``
  where release 3.4's runs ``buf_2``, ``buf_8``, ``buf_4`` and ``buf_8``. Its
  second buffer stands at x 1,307, 240 um east of the registers, and the
  branch comes back west. Cell delay is +0.169 ns of it, wire delay 0.005
  ns. The branch is one level shallower than release 3.4's, and the leaf's
  tile (86%) is no fuller than there (100%).
* 0.015 ns from the read-out gate, placed at (1,520, 682) and fed by a
  ``buf_1`` leaf on a 317 um net, which clocks registers near (990, 940).
* 0.019 ns at the early end, a frame path register whose route from the
  port is 1,816 um against 3,334 um in release 3.4.

The flow's clock tree database (``4_1_cts``) holds the same cells on that
branch, so the tree builder chose them, and the repair after it did not.
The builder weighs the data paths unless told not to. On the derivative's
placement, built again from placement alone, its own estimate of the skew
fell from 231.9 to 148.0 ps. On release 3.4's placement the same change
gave 139.0 and 138.0 ps, so there the data paths had cost nothing. The
spread is the builder's timing-driven choice on the derivative's placement,
not the floorplan's density or a deeper tree.

The 0.29 ns of data path
------------------------

``make path-compare`` (``flow/path_compare.tcl`` and ``flow/path_compare.py``)
lines up one endpoint's worst setup path in two layouts stage by stage, with
size, fanout, load, wire, slew, place and region density. ``make
path-stages`` does the same on the placed, clock tree and global route
databases with wires estimated from placement. On the frame endpoint
``u_frame.u_col.sum_q[5][27]`` (the derivative's worst, +0.662 ns; +1.077 ns
in release 3.4, whose worst is the field path's ``sum_q[6][27]``):

================================  ===================  ===================
figure (sign-off's extraction)    release 3.4          derivative (R56)
================================  ===================  ===================
data path                         5.308 ns             5.789 ns
cell / wire delay                 5.272 / 0.036 ns     5.760 / 0.029 ns
stages, size 1 / larger           7 / 27               23 / 9
wire capacitance                  101 fF               145 fF
================================  ===================  ===================

Thirteen stages with the same gate at a smaller size give +0.425 ns, the
largest the inverters that fan out ``operand_start`` (inv_4, inv_8, inv_8
against inv_2, inv_2 and a nor2_1). Wire delay stays near 0.03 ns in both.
By stage of the flow, same endpoint:

=============================  ========================  ========================
database                       release 3.4: data path,   derivative: data path,
                               size 1 cells              size 1 cells
=============================  ========================  ========================
placed (ideal clocks)          5.993 ns, 27 of 34        5.656 ns, 22 of 32
after the clock tree repair    5.520 ns, 13 of 34        5.404 ns, 11 of 32
after the global route repair  5.374 ns, 7 of 34         5.961 ns, 23 of 32
=============================  ========================  ========================

At placement the derivative's chain was the faster, in a band 57.6% full
against 42.7%. The repair after global route, which sizes every cell for
slack and area, took its upsizing back (2,395 cells resized, 1,293 of them
down, against 515 in release 3.4), while the flow's own extraction still
showed slack there. The repair, not the placement's density, made the
difference. The two layouts come from different synthesis runs (release
3.2's netlist and this checkout's), so the chains differ by two stages.

Fix and attempts
----------------

Each attempt ran from the same placed database in a scratch copy of the
flow and was judged at the tree (the builder's estimate), at global route
and after routing with the flow's extraction. The two kept were signed off
for slack on sign-off's extraction.

===========================  =====  ======  =====  ======  ======  ======  =======
tree                         tree   global  flow   flow    sign-   sign-   sign-
                             (ps)   route   skew   slack   off     off     off
                                    slack                  skew    setup   hold
===========================  =====  ======  =====  ======  ======  ======  =======
R56: timing-driven           231.9  +0.19   0.365  +0.55   0.400   +0.662  +0.1023
1: from placement alone      148.0  +0.85   0.346  +1.02   0.366   +0.902  +0.0999
2: 1, evened out by skew     122.4  +0.47   0.241  +0.81   0.303   +0.747  +0.0927
3: 2 with buffers only       166.3  --      0.358  +0.61   --      --      --
timing-driven, evened out    138.0  --      0.326  +0.63   --      --      --
timing-driven, skew limit    231.9  --      --     --      --      --      --
===========================  =====  ======  =====  ======  ======  ======  =======

The tree column is the builder's own estimate after the tree (and after
evening out), the flow columns are the routed layout with the flow's own
extraction, and times are in ns. Attempt 2 is kept. The skew limits tried were 0.34 and 0.17 ns.
A dash is a stage that was not run.

* Attempt 1 builds the tree from placement alone. It removes the reciprocal
  branch's detour and the size 1 leaf, and setup gains 0.24 ns, since the
  accumulator keeps its upsized cells through the global route repair
  (``sum_q[5][27]`` at +1.078 ns and 5.346 ns of data path in attempt 2).
* Attempt 2 adds the router's own step that evens out a standing tree by
  skew, run in the clock tree hook before the macro branch joins, so that
  the macro branch is still built and led against the balanced registers.
  Two rounds took the estimate from 148.4 to 122.4 ps. It is kept.
* Attempt 3 keeps the tree to buffers; it came out 0.117 ns wider. The
  builder's limit on skew left the timing-driven tree as it was ("the tree
  is balanced", with 62.8 ps of routing reserve), and evening out the
  timing-driven tree came out wider than attempt 2.

The two settings are the router's own and stand in ``tools/pnr.mk`` and
``tools/hooks/tree_balance.tcl``. ``flow/config.mk`` passes the first to the
tree builder, and the clock tree hook sources the second. Release 3.4 keeps
release 3.2's tree. The global route's congestion report of attempt 2 totals
192 against 445 for the R56 tree (552 for attempt 1), and detailed routing
ended with no violation, as it did for R56.

After
-----

On sign-off's extraction (working build, ``signoff run --only slack`` and
then the whole configuration):

========================================  ==========  ==========
``clk`` at the slow corner                R56         kept tree
========================================  ==========  ==========
registers: arrival                        1.922 to    1.907 to
                                          2.322 ns    2.210 ns
registers: skew                           0.400 ns    0.303 ns
latest group                              u_frame.    u_frame.
                                          u_rc.u_cg   u_rc.u_cg
                                          2.322       2.210
setup, slow, worst mode                   +0.662 ns   +0.747 ns
hold, fast, every mode                    +0.1023 ns  +0.0927 ns
========================================  ==========  ==========

The latest registers are still the frame reciprocal wrapper's: its gate
(a size 1 latch gate, 0.25 ns) and four inverter levels behind it bring
them 0.05 ns after the next group. The earliest are the field column
transform's operands at 1.907 ns. The picture shows both trees by late
arrival, with the tree's path to the earliest and latest register.

.. image:: images/r59_clock_trace.png

``images/r59_clock_trace_r56.png`` is the same picture of release 3.4 beside
run R56.

Not checked
-----------

* The trace reads one corner (slow) in func, and the layout's wires without
  comparing them with the SPEF. Region densities are from the routed DEF.
* The attempts with buffers only and with the timing-driven tree evened
  out were judged with the flow's extraction alone.
* The global route repair's sizing was traced by its results, not by its
  reasons.
