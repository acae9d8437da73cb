R07 paths and clock tree
========================

The signed-off layout of run R07 (commit c9c9de9,
``build/flow/results/ihp-sg13g2/mauke_dct/base/6_final.def``) was timed again
from sign-off's own netlist (``layout/final.v``) and extraction
(``parasitics/CORNER.spef``). ``make timing-record`` runs
``flow/report_paths.tcl`` once for each mode and corner and
``flow/report_clock_tree.tcl`` once for each corner, all in OpenROAD with four
threads. Each session loads one corner's Liberty and SPEF, then reads the
mode's constraints with the clock tree marked as built. The whole target
takes about four minutes. Report lines are in ``excerpts/r07_paths.txt`` and
``excerpts/r07_clock_tree.txt``.

We read sign-off's ``layout/final.v`` rather than ``6_final.v``, because the
flow's netlist leaves out the two antenna diodes (``ANTENNA_1``,
``ANTENNA_2``) that the SPEF names. The 5% early and late derates on cells
and nets come from ``constraints/common.sdc``, which sign-off reads as well,
so nothing was added for on-chip variation. Clocks are propagated and
reconvergence pessimism is removed, as in sign-off's own sessions.

Worst slack
-----------

Every worst slack equals the figure in sign-off's ``report.json`` to within
0.1 ps.

=====  ===============  ==========  ===========  =========  ==========
mode   corner           setup (ns)  sign-off     hold (ns)  sign-off
=====  ===============  ==========  ===========  =========  ==========
func   slow_1p08V_125C  +0.5814     +0.5814      +0.2371    +0.2371
func   typ_1p20V_25C    +2.0805     +2.0805      +0.1405    +0.1406
func   fast_1p32V_m40C  +2.5075     +2.5075      +0.0695    +0.0695
bist   slow_1p08V_125C  +0.5814     +0.5814      +0.2371    +0.2371
bist   typ_1p20V_25C    +2.0805     +2.0805      +0.1405    +0.1406
bist   fast_1p32V_m40C  +2.5075     +2.5075      +0.0695    +0.0695
shift  slow_1p08V_125C  +25.9637    +25.9637     +0.2370    +0.2370
shift  typ_1p20V_25C    +27.4399    +27.4399     +0.1405    +0.1405
shift  fast_1p32V_m40C  +28.3116    +28.3116     +0.0695    +0.0695
=====  ===============  ==========  ===========  =========  ==========

The hold figures at the typical corner differ only in the fifth decimal
(0.140549 against 0.140550 ns).

Worst paths
-----------

* **Setup, func and bist, slow corner (+0.581 ns).** From the frame
  reciprocal memory (``u_frame.u_rc.u_macro``, A_CLK) through A_DOUT[18] to
  ``u_frame.u_rc.a_q[18]``. The SRAM's clock-to-output is 5.495 ns of the
  6.625 ns data path. Next is ``rebuffer10518``, a ``sg13g2_buf_1`` that
  drives 130 fF of wire (0.677 ns, 0.82 ns slew), and then the capture
  register's enable mux (``sg13g2_a22oi_1``, 0.311 ns). The capture clock's
  early arrival (1.636 ns) is 0.70 ns after the macro clock's late one. The
  bist mode's worst path is the same one, since the BIST enable's case
  analysis leaves its arcs untouched.
* **Next setup paths at the slow corner.** ``u_frame.u_col.input_data[1]`` to
  ``product569_q[22]`` (+0.790 ns) is the column transform's multiplier, with
  5.66 ns spread over adder stages. Its largest stage is the launching flop
  (0.47 ns). ``u_frame.u_rc.a_q[4]`` (+0.793 ns) is the same memory read
  through another ``sg13g2_buf_1`` (``max_cap13839``, 0.461 ns). The field
  quantizer's multiplier follows (``scale_reciprocal_4[1]`` to
  ``scaled_5[14]``, +0.828 ns). The handshake read from
  ``u_ring.hs_addr[6]`` (ring_clk) to ``u_ctrl.hs_rdata[7]`` keeps 1.695 ns
  of its 7.042 ns bound. Its read-data select has three small cells
  (``nand4_1``, ``a22oi_1``, ``nand2_1``) that each drive 40 to 50 fF for
  0.70 to 0.88 ns.
* **Hold, func and bist, fast corner (+0.069 ns).** From
  ``u_frame.mb_addr[1][7]`` straight to A_ADDR[7] of ``u_frame.u_mb1.u_macro``,
  with no cell between. Clock-to-Q is 0.156 ns and the register's clock is
  0.245 ns behind the macro's. Against these stand the SRAM's 0.283 ns hold
  time and 0.05 ns of uncertainty. In func at the fast corner, 21 endpoints
  hold less than the flow's 0.1 ns margin, six of them on SRAM pins. The flow
  repairs hold to that margin on estimated parasitics, before the wires are
  final.
* **Shift.** The setup path (+25.96 ns at slow) runs from ``ring_in_data[26]``
  to ``u_ring.hs_addr[4]``. The port's 20 ns budget takes most of the ring
  period, and the decode adds 3.44 ns (``nor2b_1`` 0.475 ns the largest). The
  hold path (+0.0695 ns at fast) is the same SRAM address path as in func,
  since the shift constraints leave the macro paths timed. The first scan
  paths follow it: ``scan_in[5]`` to the SCD pin of ``product569_q[21]``
  (+0.085 ns) and ``scan_in[7]`` to ``u_ring.hs_wdata[12]`` (+0.100 ns).
* **Resets.** Recovery keeps 3.41 ns at slow, through a mux and 13 buffers
  of the core reset tree. Removal keeps 0.290 ns at fast, from
  ``u_rst_ring.stage2`` to ``u_ring.ring_out_valid``.

For more setup margin we would first upsize ``rebuffer10518`` and
``max_cap13839``, or place the ``u_frame.u_rc`` capture registers at the
memory's pin edge. A larger macro lead helps the DOUT capture as well. The
write side has room for it, because its worst setup at the SRAM pins is
+1.60 ns (``u_frame.u_tr.u_macro`` A_BIST_MEN). The column multiplier would
then bind after about 0.2 ns. For hold, a delay buffer ahead of each of the
21 endpoints under 0.1 ns at the fast corner would restore the flow's margin.

Clock tree
----------

The arrival of the rising edge is read from the timer at every sink pin
(``get_property`` of ``arrival_min_rise`` and ``arrival_max_rise``), with
the constraints' derates, in the func mode. The register sinks are the
edge-triggered flops of each clock: 5,267 on ``clk`` (5,109
``sg13g2_sdfrbpq_1`` and 158 ``sg13g2_sdfrbpq_2``) and 86 on ``ring_clk``. The
three clock gates (``sg13g2_slgcp_1``) and the SRAMs are not counted as
register sinks. The SRAM clock pins are counted apart, all 36 of them on
``clk``: 12 A_CLK, 6 B_CLK, 12 A_BIST_CLK and 6 B_BIST_CLK. Insertion and
skew below are taken on the late arrival. The lead is the registers' mean
less the SRAM pins' mean, on late arrivals and midway between early and
late. The least lead is the earliest register less the latest SRAM pin.

===============  =============  =====  =============  =====  ===========  ======  ===========  =====
corner           clk registers  skew   SRAM pins      skew   lead, late   least   ring_clk     skew
                 (ns)                  (ns)                  / midway     lead    (ns)
===============  =============  =====  =============  =====  ===========  ======  ===========  =====
slow_1p08V_125C  1.687-1.934    0.247  0.909-0.948    0.039  0.875/0.833  0.739   0.400-0.411  0.011
typ_1p20V_25C    1.075-1.272    0.197  0.586-0.626    0.040  0.548/0.522  0.449   0.254-0.266  0.012
fast_1p32V_m40C  0.705-0.883    0.178  0.402-0.450    0.047  0.356/0.339  0.255   0.169-0.182  0.013
===============  =============  =====  =============  =====  ===========  ======  ===========  =====

The midway means of the register sinks (1.715, 1.101 and 0.745 ns on
``clk``) equal sign-off's clock arrival at every corner. The midway skew at
slow (0.235 ns) equals sign-off's clock skew. At the slow corner the branch
leads the registers' mean by 0.83 ns, against the specification's 0.8 ns.
The earliest register is only 0.74 ns behind the latest SRAM pin. The lead
shrinks with the buffers' delay to 0.52 ns at typical and 0.34 ns at fast.
The SRAMs' hold times shrink with it, and at the fast corner the lead of the
tightest pair (0.245 ns) sets the worst hold.

``report_clock_latency`` counts the SRAM pins as sinks of ``clk`` and gives
0.822 to 1.934 ns with a skew of 1.112 ns at the slow corner. That figure is
the lead plus the register skew, so the script measures the two groups
separately.

Checks and gaps
---------------

Both scripts stop with an error, and make with exit status 2, when an input
file is missing or names another corner, or when a loaded net lacks
parasitics, or when sign-off's report lacks the figure being compared. The
path script also stops when a report holds no path or no path of a clock,
and the clock script when a sink has no clock arrival or a clock reaches no
register. Three bad inputs were tried, each with ``SIGNOFF_OUT`` pointing at
a folder of links and edited copies:

* With the fast SPEF missing, ``make clock-tree`` stopped with ``missing
  input: .../parasitics/fast_1p32V_m40C.spef``.
* With ``hold_slack_func_slow_1p08V_125C_ns`` taken out of ``report.json``,
  ``make timing-paths`` stopped with ``sign-off report has no
  hold_slack_func_slow_1p08V_125C_ns`` and wrote no slack table.
* With the slow SPEF cut after its first 2,000 nets, ``make timing-paths``
  stopped with ``39198 loaded drivers have no parasitics, first _30640_/Y``.

The check on report sections was not provoked.

The 64 unused DOUT bits of the two 64x64 memories have no parasitics and no
load, and are allowed. The typical corner was timed but its paths were not
studied. The clock tree was measured in func only. No change was made to the
layout.
