R31: glitch power before layout, a second window and the pulse question
=======================================================================

Release 3.0 changes the RTL of the row and column transforms and of the
quantizers to take out the glitching that run R26 found. Each change must be
judged in the same window before the next one is built, long before it has a
layout, and the release needs figures to compare with at the end. We gave
``make glitch-power`` a pre-layout mode and a second window, measured
release 2.1's synthesized netlist in both windows as the baseline, and ran
R26's method on release 2.1's routed netlist in both windows. A pulse limit on
the cell paths bounds what the simulator's handling of short pulses leaves
out.

Release 2.1's RTL is release 2.0's (nothing under ``rtl/`` changed since commit
8351e64), and ``make synth`` in this checkout wrote a netlist byte for byte
equal to release 2.0's synthesis (SHA-256 3b99444f...). The SRAM views and port
loads are those of sign-off run R28.

Commands
--------

The baseline, and any RTL variant, before layout (6 minutes in window 1, and
16 in window 2 on a busy machine)::

    make glitch-power GLITCH_STAGE=synth GLITCH_WINDOW=1 \
        SIGNOFF_OUT=/var/cache/mauke/r28/signoff/mauke_dct \
        GLITCH_NETLIST=<synthesized netlist> GLITCH_DIR=<output folder>

Without ``GLITCH_NETLIST`` the rule synthesizes the checkout's own RTL first.
The report ``$(GLITCH_DIR)/report.rst`` ends with the variant beside the
baseline of the same window (``runs/r31_glitch_synth_window1.csv`` and
``..._window2.csv``, both written by this rule as ``groups.csv``), group by
group and unit by unit. ``make glitch-report`` with the same variables
measures the last runs again without simulating.

Release 2.1 at release level, side by side on 4 threads each::

    make glitch-power BUILD=/var/cache/mauke/wt-measure/r21-w1 \
        SIGNOFF_OUT=/var/cache/mauke/r28/signoff/mauke_dct \
        GLITCH_NETLIST=/var/cache/mauke/r28/eco21/flow/results/ihp-sg13g2/mauke_dct/eco21/6_final.v
    make glitch-power BUILD=/var/cache/mauke/wt-measure/r21-w2 ... GLITCH_FROM_PS=128946062

Both ran from a copy of commit 0eb3175, R26's rule, so their method is R26's
to the line. With this record's rule the same runs are ``make glitch-power
GLITCH_WINDOW=1`` (or ``2``) with the same ``SIGNOFF_OUT`` and
``GLITCH_NETLIST``. The netlist differs from sign-off's ``layout/final.v`` only
in its first comment line.

Pre-layout mode
---------------

``GLITCH_STAGE=synth`` writes the SDF and measures power with OpenSTA as the
routed mode does, without parasitics. Two things stand in for the layout.

Wire loads. The typical Liberty holds twelve wire load models (``Zero`` and
``0_1k`` to ``500k``), the default ``1k`` and a selection by area
(``4_metls_routing``). OpenSTA applies none of them unless told, so the nets
would carry pin loads alone. The selection by area would take ``500k`` for
the block's 1.35 mm2 with the SRAMs, or ``100k`` for the cells alone, which put
0.38 pF and 0.044 pF on a net of one load. We placed each model on release
2.1's routed netlist and compared it with the typical extraction over the
40,975 signal nets (clock and tie nets left out):

=====  =============  ========  ==========================================
model  wire cap (pF)  of SPEF   notes
=====  =============  ========  ==========================================
SPEF   316.3          1.00      R28's typical extraction
1k     215.4          0.68      the library's default
2k     252.1          0.80      used, 0.87 to 1.04 at fanouts 2 to 6
5k     436.6          1.38
10k    493.2          1.56
=====  =============  ========  ==========================================

Every model under-reads nets of one load (0.38 for ``2k``), which hold most of
the long wires. ``2k`` is used for delays and power (``GLITCH_WIRE_LOAD``).

Clock network. Synthesis leaves the clock tree to the layout, so the frame
path's clock gate drives 1,723 clock pins (4.4 to 5.1 pF). With pin loads
alone its own delay came out at 14.4 ns and the slew at its flops at 20 ns,
which put 1.98 ns into a flop's clock-to-output delay. The rule therefore
walks from ``clk`` and ``ring_clk`` through the 30 clock gates to every clock
pin (32 nets, 5,714 pins), sets every wire and gate delay on the way to zero
and gives every pin 0.05 ns of slew, the median over the 5,672 flops of
release 2.1's tree at the typical corner (0.054 ns at the 90th percentile).
The clock tree's own power is therefore absent, and the gated clocks' pin and
wire load is booked to the clock gates (4.90 mW).

With these, every functional path meets 7.042 ns at the typical corner, and
at the slow corner too. The endpoints that do not are the core reset's
recovery (716 loads on one net), the BIST data inputs of the SRAMs (428
loads) and the ring's crossings into the core, none of which switch in the
window. Synthesis repairs no hold, so in window 1 the SRAMs' inputs showed
772 hold violations of up to 36 ps, which the layout mends (release 2.1 holds
206 delay cells). The SRAM models take their inputs at the clock edge, the
testbench compared every output beat up to the window's end without an error,
and the rule counts these holds apart and fails on any other check in the
window. A flop's setup violation planted in the check's input, inside window
1, failed it.

The synthesized netlist's flops are plain ones (``sg13g2_dfrbpq``), which the
layout swaps for scan flops, so ``signoff/glitch_cells.v`` now holds them too.
A plain flop takes about 0.012 pJ per transition on D while its clock is low
and 0.0015 pJ while it is high, a scan flop about 0.02 pJ at all times, and
the plain flop's D pin loads half as much. The flops' glitch power before
layout is therefore about a quarter of the routed netlist's, while the
logic's is 11% above it in all (8% to 13% in the transforms, 30% in the
quantizers):

==========================  ===========================  ===========================
both paths, window 1        pre-layout (zero, delays)    routed (zero, delays)
==========================  ===========================  ===========================
row transforms, logic       4.36, 8.45 (+4.10)           4.15, 7.94 (+3.79)
row transforms, flops       10.04, 10.80 (+0.75)         8.94, 12.16 (+3.23)
column transforms, logic    5.95, 11.85 (+5.90)          5.83, 11.03 (+5.20)
column transforms, flops    11.56, 12.54 (+0.98)         10.18, 14.11 (+3.93)
quantizers, logic           1.39, 2.25 (+0.86)           1.38, 2.04 (+0.66)
quantizers, flops           3.03, 3.10 (+0.07)           2.51, 2.81 (+0.30)
bit counters, logic         0.80, 0.98 (+0.19)           0.87, 1.09 (+0.22)
==========================  ===========================  ===========================

A change that removes glitches before the registers shows up in both rows of
its unit before layout, and after layout its flops' part is about four times
the pre-layout one. The pre-layout delay run simulated window 1 in about 4
minutes, and the whole rule took 6, against 23 for the routed netlist.

The second window
-----------------

Window 2 starts at 128,946,062 ps, the falling edge of clk before the cycle in
which macroblock 26's first beat is taken, and covers macroblocks 26 and 27.
We counted the ports in every cycle of a zero-delay run of the routed netlist
with a monitor bound into the testbench for that run alone:

================================  ==========================  ==========================
                                  window 1 (60,004,882 ps)    window 2 (128,946,062 ps)
================================  ==========================  ==========================
macroblocks at the input          6 (last 62 cycles), 7, 8    26, 27
slice                             1 of 4                      2 of 4 (from 121.7 us)
start in the 512-cycle rhythm     450 cycles in               at the first beat
pp_valid, pp_ready, accepted      1.000, 0.250, 0.250         1.000, 0.250, 0.250
lvl_valid, taken                  0.500, 0.500                0.500, 0.500
pp_data bits changed per beat     16.14                       15.85
lvl_data bits changed per beat    15.69                       16.18
================================  ==========================  ==========================

It lies in another slice, with other noise, and cuts the macroblock rhythm
at another place, while both paths and the read-out run at exactly window 1's
duties. Every window of 1024 cycles that starts between 44.2 us and 374.1 us
has exactly these counts. Window 2 starts two macroblocks into the second
slice, so that it lies wholly inside it and away from the slice's first
macroblock, and the delay-annotated run must reach 136.2 us. That run took 76
minutes on the routed netlist, on a machine shared with other runs, and 14
minutes before layout.

Release 2.1 in both windows
---------------------------

Both runs reached their window's end with no testbench error. The annotation
check passed with the same known shortfalls as R26 (10,624 SRAM checks, 5,672
empty reset rises, 52 port wires of 1.3 ps at most), and the four timing
check violations lay outside both windows, at the reset and ring request
synchronizers as before.

============  ======================  ======================  ======================  ======================
group         window 1 zero-delay     window 1 with delays    window 2 zero-delay     window 2 with delays
============  ======================  ======================  ======================  ======================
SRAMs         13.555                  13.599 (+0.3%)          13.561                  13.603 (+0.3%)
clock tree    10.754                  10.754 (+0.0%)          10.743                  10.743 (+0.0%)
clock gates   0.118                   0.118 (+0.1%)           0.118                   0.118 (+0.1%)
flops         33.941                  41.864 (+23.3%)         33.931                  41.850 (+23.3%)
logic         14.387                  24.441 (+69.9%)         14.375                  24.410 (+69.8%)
total         72.755                  90.776 (+24.77%)        72.727                  90.723 (+24.74%)
============  ======================  ======================  ======================  ======================

============  =================  =================  =================  =================
unit          window 1 zero      window 1 delays    window 2 zero      window 2 delays
============  =================  =================  =================  =================
u_frame       30.270             39.392 (+30.1%)    29.861             38.965 (+30.5%)
u_field       29.432             38.207 (+29.8%)    29.818             38.588 (+29.4%)
clock tree    10.754             10.754             10.743             10.743
u_readout     0.744              0.747              0.751              0.754
top           0.740              0.784              0.740              0.781
u_input       0.463              0.534 (+15.4%)     0.461              0.531 (+15.1%)
others        0.351              0.357              0.353              0.360
============  =================  =================  =================  =================

Figures are in mW. Window 1 equals R26's release 2.0 to 0.002 mW in every
group, as a grid change should. Against sign-off's 63.22 mW the share is
+15.66 mW in window 1 and +15.64 mW in window 2. These are the release's
"before" figures.

The pre-layout baseline
-----------------------

=====  ========================  ========================  ========================  ========================
group  window 1 zero-delay       window 1 with delays      window 2 zero-delay       window 2 with delays
=====  ========================  ========================  ========================  ========================
SRAM   13.527                    13.605 (+0.6%)            13.530                    13.606 (+0.6%)
gates  4.903                     4.903 (+0.0%)             4.903                     4.903 (+0.0%)
flops  39.917                    41.862 (+4.9%)            39.944                    41.887 (+4.9%)
logic  13.240                    24.430 (+84.5%)           13.221                    24.383 (+84.4%)
total  71.587                    84.800 (+18.46%)          71.598                    84.780 (+18.41%)
=====  ========================  ========================  ========================  ========================

=========  =================  =================  =================  =================
unit       window 1 zero      window 1 delays    window 2 zero      window 2 delays
=========  =================  =================  =================  =================
u_frame    35.598             42.182 (+18.5%)    35.174             41.741 (+18.7%)
u_field    34.305             40.874 (+19.1%)    34.732             41.287 (+18.9%)
u_readout  0.646              0.646              0.651              0.651
u_input    0.536              0.583 (+8.7%)      0.537              0.583 (+8.5%)
top        0.070              0.079              0.071              0.080
others     0.432              0.436              0.433              0.438
=========  =================  =================  =================  =================

The transforms' and quantizers' rows are in the table above, and the
committed tables hold every group and unit. Two zero-delay runs of the same
netlist gave identical dumps and power.

Short pulses
------------

The simulator has no option for pulse limits or transport delays (the tools'
notes give what was tried). It drops a pulse shorter than the delay of the
cell path that it crosses, as the SDF standard's default limits say, and
counts every pulse that passes as a full swing. An SDF pulse limit placed
after each cell's delays does act, so ``GLITCH_PULSE_LIMIT`` writes every
cell path's limits as a percentage of its delay. Wire delays keep rejecting
shorter pulses, limits or not, but they are 1.4 ps at most before layout and
2 ps on average after it (112 ps at most). We ran the pre-layout baseline's
whole window 1 three ways:

=====================================  ==========  ===========  ===========  ===========  ======
cell paths reject pulses shorter than  zero-delay  logic        flops        total        share
=====================================  ==========  ===========  ===========  ===========  ======
the path's delay (the default)         71.587      24.430       41.862       84.800       +18.5%
half the path's delay                  71.587      29.295       42.803       90.620       +26.6%
nothing (every pulse passes)           71.587      37.570       44.398       100.512      +40.4%
=====================================  ==========  ===========  ===========  ===========  ======

The glitch power grows 1.44 times at half the delay and 2.19 times with no
limit. The transforms' logic draws +129% to +141% and +178% to +222% instead
of +91% to +101%, and the quantizers' logic +105% to +111% and about +200%
instead of +62%. Real gates pass part of a pulse shorter than their delay, as
a partial swing, so the true figure lies between the first and last rows. If
the routed netlist's glitch power grew alike, its +24.8% would become about
+36% and +54%, but that was not run. The default is the lower bound and stays
the rule's setting. An RTL change should be judged with the default and,
where the margin is small, again with ``GLITCH_PULSE_LIMIT=0``. Each delay run
took 4 to 8 minutes.

The corner
----------

The typical corner is sign-off's power corner and stays the rule's. At the
slow corner every cell delay grows by about 1.6 times (0.218 against 0.137 ns
for the mean path in the SDF) and the rejection limits grow with them, so to
first order a glitch keeps its shape on a longer time scale and the share
moves little. All powers fall with the square of the supply (1.08 against
1.2 V, 0.81 times). Before layout this was cheap to try. Window 1 of the
baseline ran with delays from the slow Liberty of the cells and SRAMs (the
same wire load model and clock slew), and power was measured at the typical
corner as before. The share came out at +18.34% (84.713 mW), against +18.46%
with typical delays, with the logic at +84.0% and the flops at +4.8%. The
testbench reported one error, at 17.6 ns: pp_ready was not low during the
power-on reset, because the core reset reaches its 716 flops through one
unbuffered cell, which takes 25 ns at this corner (17 ns at the typical one).
Every output beat up to the window's end matched. The slow
corner was not run on the routed netlist.

Not checked
-----------

* The pre-layout figures leave out the clock tree (10.75 mW on release 2.1),
  the buffers, delay cells and resizing that the layout adds, and the scan
  flops' larger D energy. They are for comparing RTL variants with each
  other, not with sign-off.
* One seed, and two windows of 1024 cycles each. The two windows agree to
  0.03 points on the routed netlist and 0.05 points before layout, and every
  unit's figure to 0.5 mW.
* The partial swings of pulses shorter than a cell's delay, and the SRAMs'
  internal glitching, which their models do not hold.
* The slow corner on the routed netlist, and the power grid at the glitch
  figures.
