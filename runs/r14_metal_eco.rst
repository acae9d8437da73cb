R13 and R14: release 1.2, a metal-only ECO on release 1.1's spare cells
==========================================================================

Release 1.2 adds ``TOTALS_STABLE`` (STATUS[10]) and ``TOTALS_ARM``
(CONTROL[5]) in metal alone. R13, a clean clone of commit c985953, passed
every check below with the spare flop and one mux2 taken from groups 3 and 11,
400 um from the rest of the patch (see What went wrong). R14, the release
run, is a clean clone of commit 7039e37 with an empty build folder taken
through ``make signoff SIGNOFF_FLAGS=--record`` in 30 minutes. It rebuilt release 1.1 from commit 1071d6a (and release 1.0 inside
it), with both DEFs equal to R08's and R11's by SHA-256, synthesized the new
RTL, cut and placed the spare patch, ran the metal-only stage and the whole
sign-off command, which ended in::

    PASS  frozen       12 of 12 items passed, 225 s
    SIGNOFF PASS mauke_dct: 31 passed; not applicable: rebuilt, levels, record

The scan shift, four-state reset, electromigration, routed-netlist
equivalence, mask, planted-mask, route-guard and stage-timing checks passed
after it. The ECO DEF (SHA-256 435368e8...) was the same as that of an earlier run of
the stage in another build folder. Excerpts are in
``excerpts/r14_signoff.txt``, and ``signoff.csv`` was recorded again. The
figures below are R14's.

Logic patch
-----------

``flow/eco/spare_patch.py`` simulated the new synthesis netlist and release
1.1's routed netlist over 262,144 patterns and found two targets: the read
data register ``u_ctrl.hs_rdata[10]``, whose function changed, and the new
register ``u_ctrl.totals_stable``. For each it took the smallest set of
release nets over which the new function is a function, and mapped it onto
spare types. The search took 30 s.

=========================  ===========================================  =========================================
target                     cut nets of release 1.1 (arrival, slow)      spare gates
=========================  ===========================================  =========================================
``hs_rdata[10]`` data      ``_02574_``, the old data input (5.14 ns),   nor2 (decode), mux2 (old data or flag)
                           ``_02339_`` (3.28 ns), ``_02351_``
                           (2.98 ns), the new flop
``totals_stable`` data     ``_02700_``, the totals' load enable         inv, o21ai, mux2
                           (4.71 ns), ``_09216_`` (4.03 ns),
                           ``u_ring.hs_wdata[5]`` (0.99 ns), the new
                           flop
=========================  ===========================================  =========================================

The equivalence checker proved the patched routed netlist against the new RTL
in 18 s (``make equiv-patch``), sign-off's equiv and rtl proved the routed
result again, and a copy with ``hs_rdata[10]`` left on its old data net was
reported not equivalent in 73 s.

Spares used
-----------

Each patch cell took the free spare of its type nearest its connections, each
connection weighed by its path's slack in release 1.1 (required time at
``hs_rdata[10]``: 7.51 ns). Group 8 holds one mux2, so the second came from
group 16, 190 um east, and the flop from the same group, beside the gates it
feeds and is fed by.

=========================  ================  =====  ==================  ==================================
spare                      type              group  place (um)          role
=========================  ================  =====  ==================  ==================================
``spare_08_nor2_1_1``      sg13g2_nor2_1     8      954.72, 1175.58     STATUS read decode
``spare_08_mux2_1_0``      sg13g2_mux2_1     8      945.60, 1190.70     ``hs_rdata[10]`` data
``spare_08_inv_1_0``       sg13g2_inv_1      8      945.12, 1175.58     ``hs_wdata[5]`` inverted
``spare_08_o21ai_1_0``     sg13g2_o21ai_1    8      958.08, 1175.58     arm or load select
``spare_16_mux2_1_0``      sg13g2_mux2_1     16     1142.88, 1202.04    flag next state
``spare_16_sdfrbpq_1_0``   sg13g2_sdfrbpq_1  16     1117.44, 1186.92    ``u_ctrl.totals_stable``
=========================  ================  =====  ==================  ==================================

Of the 338 spare cells (26 groups of 13), 332 are left. Group 8 keeps 9 (no
mux2 or o21ai, one inv and one nor2 fewer), group 16 keeps 11 (no mux2, one
flop), and the other 24 groups are whole. The spare flop's clock pin joined
``clknet_leaf_118_clk``; its clock arrives at 1.8456 ns at the slow corner,
against 1.8455 to 1.8459 ns at the leaf's other sinks. Its reset joined ``net10288`` (the core reset tree), its scan enable
``net12460``, and it sits in chain 5 (755 flops before, 756 after) between
``u_decision.lower_zigzag[2]`` and ``lower_zigzag[10]``, 7.6 um of detour. The scan shift check flushed every
chain.

Physical patch
--------------

The stage cut the used spare inputs from five tie nets, connected them, and
moved one release pin (``hs_rdata[10]``'s data input). It routed the 21 changed nets
with every other net held as fixed metal, up to Metal3, the lowest top layer
that routed them clean (the route step took 4 s). Its route guard found no
router marker beyond the start's one and no signal net without wire.

==========================================  ==================  ==================
figure                                      release 1.1 (R11)   release 1.2 (R14)
==========================================  ==================  ==================
cells added, removed, resized, moved        --                  0, 0, 0, 0
fillers taken out or put back               --                  none
nets rerouted (frozen check)                --                  21
wire length (sign-off)                      2,364,100 um        2,367,791 um
changed nets' wire                          --                  1,138 um to 4,829 um
power, workload, typical                    89.05 mW            89.07 mW
==========================================  ==================  ==================

Masks
-----

``make mask-xor`` compared every layer of the GDS with release 1.1's by XOR
in 71 s. The front end and the contacts are the same, and so are Metal1
(drawing and pins), TopVia1 and TopMetal1. The masks that the change reorders
are Metal2 to Metal5 and Via1 to Via4:

======  ============  ======  =========
layer   name          shapes  area um2
======  ============  ======  =========
10/0    Metal2        755     340.056
19/0    Via1          24      0.629
29/0    Via2          172     6.209
30/0    Metal3        419     598.028
49/0    Via3          18      0.650
50/0    Metal4        38      85.876
66/0    Via4          4       0.144
67/0    Metal5        8       16.424
======  ============  ======  =========

The new wiring is on Metal2 and Metal3 alone. Metal4, Metal5, Via3 and Via4
change only because the router lays a net whose pins changed again whole:
seven of the rerouted nets (two cut nets, ``u_ring.hs_wdata[5]``, the scan net
``u_decision.lower_zigzag[2]`` and three tie nets) had segments on Metal4 or
Metal5 (426 and 82 um), which are now on Metal2 and Metal3. Keeping those nets' wires and letting the router add to
them was tried, and the router replaced them all the same. The frozen check
therefore keeps TopMetal1, TopVia1, TopMetal2 and TopVia2 as layers; Metal1
changes in the DEF (vias down to the spare pins) but not in the merged GDS.

Timing
------

The stage now times its result as sign-off does (``runs/r13_stage_timing_notes.txt``
gives the cause of release 1.1's 0.2 ns gap: the routed database carries a
tenth of the LEF's cut resistance). Worst slack by mode and corner, in ns,
before the ECO (stage on release 1.1) and after (sign-off, R14):

======  ===============  ============  ===========  ===========  ==========
mode    corner           setup before  setup after  hold before  hold after
======  ===============  ============  ===========  ===========  ==========
func    slow_1p08V_125C  0.195         0.195        0.235        0.235
func    typ_1p20V_25C    2.077         2.077        0.139        0.139
func    fast_1p32V_m40C  2.506         2.506        0.069        0.069
bist    slow_1p08V_125C  0.195         0.195        0.235        0.235
bist    typ_1p20V_25C    2.077         2.077        0.139        0.139
bist    fast_1p32V_m40C  2.506         2.506        0.069        0.069
shift   slow_1p08V_125C  25.964        25.964       0.235        0.235
shift   typ_1p20V_25C    27.440        27.440       0.139        0.139
shift   fast_1p32V_m40C  28.311        28.311       0.069        0.069
======  ===============  ============  ===========  ===========  ==========

The worst paths through the patch have +1.748 ns of setup and +0.240 ns of
hold slack (+1.294 and +0.141 ns in R13). ``make metal-eco-timing-compare`` set the stage's own figures for
its result beside sign-off's, for the same endpoints and startpoints::

    func   slow_1p08V_125C  setup  u_decision.predictor[0][5]  u_decision.dec_ctx[4]   0.1952  0.1952  +0.0
    func   fast_1p32V_m40C  hold   u_frame.u_mb1.u_macro       u_frame.mb_addr[1][7]   0.0691  0.0691  +0.0
    shift  slow_1p08V_125C  setup  u_ring.hs_addr[4]           ring_in_data[26]       25.9637 25.9637  +0.0
    18 paths, largest difference 0.0 ps, bound 20 ps

.. image:: images/r14_patch.png

The picture shows the patch's area: every spare cell in yellow, the six used
spares in red and the patch's nets in cyan (``images/r14_eco.png`` is the
whole die).

What went wrong on the way
--------------------------

* In R13 the spare flop came from group 3 and the second mux2 from group 11,
  400 um from group 8, with +1.294 ns through the patch. A cell with no wire
  to a release cell (the flop, between two patch gates) had every spare at the
  same rank, so its ten candidates were the first groups by name. Ranked by
  the cells it links to, it and the mux2 came from group 16 in R14.
* The first cut search spent 20 minutes on five-net supports over every
  pattern. A first pass on a sample of 16,384 patterns, with every pattern
  on which a changed register's new function differs from its old one,
  brought it to 30 s with the same result.
* The first patch named the spare flop's output after its register, which
  the stage reserves for itself, and the route step counted the start's own
  TopMetal1 marker as its own and tried every top layer in vain.
* With uniform random patterns the read-data change was never sensitised (a
  full address compare with a request); batches in which every input leans
  the same way found 32 such patterns.

Not run here: the kit's extra DRC rules (run D02 covers release 1.1's GDS in
tiles) and the density rules, which fail without fill.
