R13, R14 and R16: release 1.2, a metal-only ECO on release 1.1's spare cells
===============================================================================

Release 1.2 adds ``TOTALS_STABLE`` (STATUS[10]) and ``TOTALS_ARM``
(CONTROL[5]) in metal alone. Three clean runs passed every check below. R13
(commit c985953) took the spare flop and one mux2 from groups 3 and 11, 400 um
from the rest of the patch, and R14 (commit 7039e37) mended that; both
changed eight masks, Metal2 to Metal5 and Via1 to Via4. R16, the release run,
also keeps Metal5 and Via4: a clean clone of commit 56a8bdb with an empty
build folder taken through ``make signoff SIGNOFF_FLAGS=--record`` in 29
minutes. It rebuilt release 1.1 from commit 1071d6a (and release 1.0 inside
it), with both DEFs equal to R08's and R11's by SHA-256, synthesized the new
RTL, cut and placed the spare patch, ran the metal-only stage and the whole
sign-off command, which ended in::

    PASS  frozen       14 of 14 items passed, 271 s
    SIGNOFF PASS mauke_dct: 31 passed; not applicable: rebuilt, levels, record

The scan shift, four-state reset, electromigration, routed-netlist
equivalence, mask, planted-mask, route-guard and stage-timing checks passed
after it. The ECO DEF (SHA-256 66d476c0...) was the same as that of an earlier run of
the stage in another build folder. Excerpts are in
``excerpts/r16_signoff.txt`` (and ``r13_signoff.txt``, ``r14_signoff.txt``),
and ``signoff.csv`` was recorded again. The figures below are R16's.

Logic patch
-----------

``flow/eco/spare_patch.py`` simulated the new synthesis netlist and release
1.1's routed netlist over 262,144 patterns and found two targets: the read
data register ``u_ctrl.hs_rdata[10]``, whose function changed, and the new
register ``u_ctrl.totals_stable``. For each it took the smallest set of
release nets over which the new function is a function, and mapped it onto
spare types. The search took about a minute.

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
``hs_rdata[10]``: 7.51 ns). A spare whose tie nets have wire above Metal3 is
passed over while another of its type is free, since a cut tie net is routed
again whole. So the read path's mux2 comes from group 8 and its nor2 from
group 16, and the flag's gates and flop from group 13, 390 um south, where
the flag's inputs arrive.

=========================  ================  =====  ==================  ==================================
spare                      type              group  place (um)          role
=========================  ================  =====  ==================  ==================================
``spare_16_nor2_1_0``      sg13g2_nor2_1     16     1146.24, 1205.82    STATUS read decode
``spare_08_mux2_1_0``      sg13g2_mux2_1     8      945.60, 1190.70     ``hs_rdata[10]`` data
``spare_13_inv_1_0``       sg13g2_inv_1      13     899.52, 926.10      ``hs_wdata[5]`` inverted
``spare_13_o21ai_1_0``     sg13g2_o21ai_1    13     898.56, 918.54      arm or load select
``spare_13_mux2_1_0``      sg13g2_mux2_1     13     893.76, 918.54      flag next state
``spare_13_sdfrbpq_1_0``   sg13g2_sdfrbpq_1  13     884.16, 865.62      ``u_ctrl.totals_stable``
=========================  ================  =====  ==================  ==================================

Of the 338 spare cells (26 groups of 13), 332 are left. Group 13 keeps 9 (no
mux2 or o21ai, one inv and one flop fewer), groups 8 and 16 keep 12 (no mux2
in group 8, one nor2 fewer in group 16), and the other 23 groups are whole.
The spare flop's clock pin joined ``clknet_leaf_57_clk``; its clock arrives
at 1.8602 ns at the slow corner, against 1.8436 to 1.8474 ns at the leaf's
other sinks. Its reset joined ``net10288`` (the core reset tree), its scan enable
``net12460``, and it sits in chain 3 (752 flops before, 753 after) between
``u_field.u_rc.check_stage[0]`` and ``u_field.u_col.ctx_q[8]``, 12.5 um of
detour. The clock leaf, the reset, the scan enable and the chain net were
each taken from nets without wire above Metal3. The scan shift check flushed every
chain.

Physical patch
--------------

The stage cut the used spare inputs from five tie nets, connected them, and
moved one release pin (``hs_rdata[10]``'s data input). It routed the 21 changed nets
with every other net held as fixed metal, up to Metal3, the lowest top layer
that routed them clean (the route step took 4 s). Its route guard found no
router marker beyond the start's one and no signal net without wire.

==========================================  ==================  ==================
figure                                      release 1.1 (R11)   release 1.2 (R16)
==========================================  ==================  ==================
cells added, removed, resized, moved        --                  0, 0, 0, 0
fillers taken out or put back               --                  none
nets rerouted (frozen check)                --                  22
wire length (sign-off)                      2,364,100 um        2,367,878 um
changed nets' wire                          --                  940 um to 4,719 um
power, workload, typical                    89.05 mW            89.08 mW
==========================================  ==================  ==================

Masks
-----

``make mask-xor`` compared every layer of the GDS with release 1.1's by XOR
in 65 s. The front end and the contacts are the same, and so are Metal1
(drawing and pins), Via4, Metal5, TopVia1 and TopMetal1. The masks that the
change reorders are Metal2 to Metal4 and Via1 to Via3:

======  ============  ======  =========
layer   name          shapes  area um2
======  ============  ======  =========
10/0    Metal2        691     420.156
19/0    Via1          24      0.526
29/0    Via2          261     5.170
30/0    Metal3        307     495.895
49/0    Via3          9       0.325
50/0    Metal4        16      62.824
======  ============  ======  =========

The new wiring is on Metal2 and Metal3 alone. Metal4 and Via3 change only
because the router lays a net whose pins changed again whole: three cut nets
(``_02339_``, ``_02351_`` and ``u_ring.hs_wdata[5]``) had 313 um on Metal4,
which are now on Metal2 and Metal3. Among the 40 candidate nets nearest each
target, no cut of at most five nets without such wire gives the new function
in three spare gates or fewer, so the script takes them. Keeping those nets' wires and letting the router add to them was
tried, and the router replaced them all the same. In R14 four more nets had
wire on Metal4 or Metal5 (three tie nets and a scan chain net), and Metal5 and
Via4 changed too. The frozen check keeps Via4, Metal5, TopVia1, TopMetal1,
TopVia2 and TopMetal2 as layers; Metal1 changes in the DEF (vias down to the
spare pins) but not in the merged GDS.

Timing
------

The stage now times its result as sign-off does (``runs/r13_stage_timing_notes.txt``
gives the cause of release 1.1's 0.2 ns gap: the routed database carries a
tenth of the LEF's cut resistance). Worst slack by mode and corner, in ns,
before the ECO (stage on release 1.1) and after (sign-off, R16):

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

The worst paths through the patch have +1.855 ns of setup and +0.111 ns of
hold slack (+1.294 and +0.141 ns in R13, +1.748 and +0.240 ns in R14).
``make metal-eco-timing-compare`` set the stage's own figures for
its result beside sign-off's, for the same endpoints and startpoints::

    func   slow_1p08V_125C  setup  u_decision.predictor[0][5]  u_decision.dec_ctx[4]   0.1950  0.1950  +0.0
    func   fast_1p32V_m40C  hold   u_frame.u_mb1.u_macro       u_frame.mb_addr[1][7]   0.0690  0.0690  +0.0
    shift  slow_1p08V_125C  setup  u_ring.hs_addr[4]           ring_in_data[26]       25.9637 25.9637  +0.0
    18 paths, largest difference 0.0 ps, bound 20 ps

.. image:: images/r16_patch.png

The picture shows the patch's area: every spare cell in yellow, the six used
spares in red and the patch's nets in cyan (``images/r16_eco.png`` is the
whole die).

What went wrong on the way
--------------------------

* In R13 the spare flop came from group 3 and the second mux2 from group 11,
  400 um from group 8, with +1.294 ns through the patch. A cell with no wire
  to a release cell (the flop, between two patch gates) had every spare at the
  same rank, so its ten candidates were the first groups by name. Ranked by
  the cells it links to, it and the mux2 came from group 16 in R14.
* R13 and R14 changed Metal5 and Via4 through nets that the patch did not
  need: tie nets and a scan chain net with wire up there. R16 passes over
  such spares and nets where another serves.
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
