Integration notes
=================

Mauke-DCT is delivered as a hard block for the encoder's top level, 1,970.40 x
1,515.78 um with twelve SRAMs, a keep-out square for the chip's monitor, and
ten TopMetal1 supply pads. These notes say what the chip integrator receives,
how each file was made, and what the block expects from its surroundings.
The compact derivative of release 4.0, for the encoder's cost-down chip, is
the same synthesized netlist in a smaller outline, and section Compact
derivative gives what differs.

Hand-off views
--------------

``make -j2 views`` builds the set into ``build/views`` from the layout of the
last ``make signoff`` and from the outputs of that sign-off run. Every file
below comes from that target. Release 3.6's set was built from run R64:
release 3.6's own routed layout, laid out again from the RTL by this
checkout's flow in the frozen outline, with the ports, pins, pin order,
keep-out and pads of the earlier releases and groups of spare cells
``spare_*`` (unused inputs tied low, unused outputs open), and with the fill
stage's fill in its GDS (section Fill). Releases 3.1 to 3.4 were changes to
release 3.0's layout, which the netlists of releases 3.5 and 3.6 no longer
fit.

===============================  ===========================================================
file                             contents and origin
===============================  ===========================================================
``mauke_dct.gds``                layout with the kit's cells and SRAMs merged in by the
                                 flow and the fill stage's fill, checked to hold every
                                 SRAM with shapes
``mauke_dct.def``                routed layout, the DEF that sign-off read
``mauke_dct.odb``                routed database, read in by OpenROAD from that DEF
``mauke_dct.v``                  netlist with the scan chains, the five antenna diodes and
                                 the spare cells, written from the same database
``mauke_dct.pg.v``               the same netlist with VDD and VSS connections
``mauke_dct_CORNER.spef``        sign-off's extraction at each corner
``mauke_dct_MODE_CORNER.sdc``    constraints of ``func``, ``bist``, ``shift`` and
                                 ``capture`` at each corner, with no file sourced (see
                                 below)
``mauke_dct_MODE_CORNER.lib``    timing model of ``func`` and of ``shift`` at each corner
``mauke_dct.lef``                abstract: outline, pins and supply pads, with Metal1 to
                                 TopMetal1 blocked outside the keep-out and pin margins
``taps.csv``                     supply pads and signal pins: net, direction, layer, edge
                                 and box in um
``timing.txt``                   worst slacks of the written constraints beside sign-off's
``ir_em/``                       IR drop and electromigration report, pad currents and a
                                 voltage picture per rail
``parasitics.txt``               where each SPEF file came from
===============================  ===========================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.
The SRAMs' fast views, which the fast files use, are characterized at -55 C.
Sign-off times each mode at each corner in a session of its own, with
propagated clocks, on-chip variation, and recovery, removal and clock-gating
checks on. The sessions below do the same.

Constraints
-----------

The project's constraints (``constraints/MODE.sdc``) count every port delay
from the clock's arrival at one register of the block, the one nearest the
mean arrival of that clock's registers, which the sign-off command's
``at_mean_arrival`` finds on the layout. ``flow/write_sdc.py`` writes each
mode's constraints as a single file, with the files they source written in
and every exception kept with its reason. The register is written out as
``-reference_pin``, as a session that runs the original constraints on the
routed database at that corner found it. Sign-off's session at each corner
chooses its own register, and so does ours:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` reference register
     - ``ring_clk`` reference register
   * - slow_1p08V_125C
     - ``u_field.u_row.g_lane[5].g_odd.operand[8]$_SDFF_PP0_``
     - ``u_ring.hs_addr[8]$_DFFE_PP_``
   * - typ_1p20V_25C
     - ``u_field.u_row.sum_q[0][16]$_DFF_P_``
     - ``u_ring.ring_out_valid$_DFF_PP0_``
   * - fast_1p32V_m40C
     - ``u_field.u_row.sum_q[3][4]$_DFF_P_``
     - ``u_ring.result_data[5]$_DFFE_PP_``

Each corner therefore has a file of its own. The four modes choose the same
registers. In release 3.6 (run R64) the mean clock arrival of the ``clk``
registers is 2.042, 1.294 and 0.871 ns at slow, typical and fast, and that of
``ring_clk`` 0.420, 0.268 and 0.183 ns.

Each written file was timed on the routed database and then read back with
only the netlist, the Liberty files of the cells and SRAMs, and the SPEF. At
every mode and corner the worst setup and hold slacks equal those of the
original constraints and sign-off's in every printed digit, down to 1 fs
(``timing.txt``). A file used at another corner than its own is close but not
equal. In run R07 the slow corner's file at the typical corner gave 2.091 ns
of setup slack against 2.081 ns.

Timing models
-------------

Each model is written in a session that holds one corner and one mode, since
a session with several corners gives every model the slow clock-to-output.
The models leave out ``set_driving_cell``, which would add the driver's delay
to every arc. ``func`` serves for ``bist`` too, since their constraints differ
only in the BIST enable, a register inside the block, and their worst slacks
are equal at every corner. ``shift`` gives the arcs of ``scan_in`` and
``scan_out``, and setup and hold arcs of ``scan_en`` to both clocks. Each
model was read at the top of a small wrapper with the clocks of its
constraints, and timed.

A model cannot carry every exception:

* ``rst_n`` and ``ring_rst_n`` have a bound of one core period that ignores
  clock latency. In the ``func`` models each appears as a plain setup arc to
  its clock, without a hold arc. The chip should bound the reset nets itself.
* ``test_mode`` is held by case analysis in every mode and ``scan_en`` in
  ``func`` and ``bist``, so the ``func`` models have no arc for either, and no
  model has one for ``test_mode``.
* ``scan_in`` and ``scan_out`` have no arcs in the ``func`` models, where the
  scan inputs are false paths and the outputs are held low by ``test_mode``.
* The bounds between ``clk`` and ``ring_clk`` lie inside the block and need no
  arc.

As the model files note in their header, the early times of each output arc
stand in a second timing group with ``sdf_cond`` set to ``1'b1``. A timer that
reads only the first group would take late clock-to-output times for hold.

Ports
-----

Port budgets are the time taken outside the block, counted from the clock's
arrival at the reference register. Inputs are driven by ``sg13g2_buf_4``
(clocks included), and outputs see 10 fF, or 20 fF on the ``lvl_*`` outputs.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - clock
     - func and bist (ns)
     - shift (ns)
   * - ``pp_valid``, ``pp_data``, ``pp_qscale``, ``pp_*_first``, ``pp_pic_last``
     - in
     - clk
     - 2.8 max, 0 min
     - 20 max, 0 min
   * - ``pp_ready``
     - out
     - clk
     - 2.8, 0
     - 20, 0
   * - ``lvl_ready``
     - in
     - clk
     - 3.5, 0
     - 20, 0
   * - ``lvl_valid``, ``lvl_data``, ``lvl_dct_type``, ``lvl_qscale``, ``lvl_*_first``
     - out
     - clk
     - 3.5, 0
     - 20, 0
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - ring_clk
     - 20, 0
     - 20, 0
   * - ``ring_out_valid``, ``ring_out_data``, ``bist_done``, ``bist_fail``
     - out
     - ring_clk
     - 20, 0
     - 20, 0
   * - ``scan_in[6:0]``, ``scan_in[7]``
     - in
     - clk, ring_clk
     - false path
     - 20, 0
   * - ``scan_out[6:0]``, ``scan_out[7]``
     - out
     - clk, ring_clk
     - held low
     - 20, 0
   * - ``scan_en``
     - in
     - clk; also ring_clk in shift
     - held at 0
     - 20, 0 against each clock
   * - ``test_mode``
     - in
     - clk
     - held at 0
     - held at 1
   * - ``rst_n``, ``ring_rst_n``
     - in
     - none
     - 7.042 max to the synchronizer, no hold
     - held at 1

Clocks and resets
-----------------

* ``clk`` runs at 142 MHz (7.042 ns) in operation and at 20 MHz during scan
  shift. ``ring_clk`` runs at 20 MHz and has no phase relation to ``clk``.
  Both have 0.21 ns of setup and 0.05 ns of hold uncertainty, and cell and
  net delays are derated by 5% either way.
* ``rst_n`` and ``ring_rst_n`` are asserted asynchronously, released through
  a two-flop synchronizer of their own clock, and must each be held low for
  at least 200 ns (four ``ring_clk`` periods). Either may be asserted alone.
* After ``ring_rst_n`` rises, frames at the first two ``ring_clk`` edges are
  dropped. The register ring expects the chip's ring master to repeat a
  request until it is answered without retry.

Host software
-------------

Release 1.2 adds TOTALS_STABLE (STATUS bit 10) and TOTALS_ARM (CONTROL bit 5).
While pictures run, the host reads one picture's totals by writing CONTROL
with bit 5 set, reading the four TOTAL words and TOTAL_MBS, then reading
STATUS, and it starts again while bit 10 reads 0. The interface note gives
the sequence in its section Picture totals, with the picture that an accepted
set belongs to and what to do with a stream of very short pictures, and what
a picture end, a reset or another command does to it in Where requests meet.
Bit 10 reads 0 until the host first writes TOTALS_ARM, so STATUS reads 0x0201
after a core reset, as in release 1.1.

Supply
------

VDD and VSS each enter at five TopMetal1 pads, 4 x 10 um, three on the north
edge and two on the south edge. The chip's TopMetal2 taps must land on them.
The block's grid reaches no higher than TopMetal1, and sign-off's static IR
analysis feeds the grid at these pads alone, at the power of the testbench's
workload run (51.60 mW at the typical corner in run R64, the peak workload of
release 3.6, of which 0.062 mW is the leakage of the fill, decap, tap and
antenna cells). That run has no cell delays. With delays the block draws
16.3% more (run R34, the larger of two windows), and the fill adds up to 2.5%
(run R36), so the grid is judged at 1.25 times peak times 1.163 times 1.025,
1.49 times peak (run R38). The grid is linear, so every drop and current at
that power is 1.49 times the figure at peak. The figures below are those of
run R64, release 3.6's sign-off build.

=====  =================  ===========  ================  ===========
net    pad centre (um)    peak (mA)    1.49x peak (mA)   drop below
                                                         the pad (mV)
=====  =================  ===========  ================  ===========
VDD    328.96, 1510.78    7.30         10.88             2.14
VDD    988.96, 1510.78    6.54         9.74              1.12
VDD    1648.96, 1510.78   7.17         10.68             2.92
VDD    328.96, 5.00       13.95        20.79             0.90
VDD    1288.96, 5.00      7.87         11.72             3.71
VSS    298.96, 1510.78    5.38         8.02              2.28
VSS    958.96, 1510.78    15.76        23.49             0.79
VSS    1618.96, 1510.78   6.69         9.97              3.10
VSS    298.96, 5.00       7.00         10.44             2.92
VSS    1318.96, 5.00      8.02         11.95             5.44
=====  =================  ===========  ================  ===========

The drop below a pad is that of the nearest cell terminal, at peak power.
The VSS bar of release 2.1, which later releases keep, feeds the frame
transpose macro and the VSS straps north of the keep-out from the north VSS
pad at 1/2, which carries 37% of the rail. The chip's tap and ring at that
pad must take 23.49 mA at 1.49 times peak, and its IR and electromigration
check should use the pad currents above rather than an even share.

=====  ===================  ===================  ========================================
net    worst drop, peak     worst drop, 1.49x    place
=====  ===================  ===================  ========================================
VDD    4.74 mV (0.40%)      7.06 mV (0.59%)      ``ROWDECAP_249_1403`` (675.37, 945.60)
VSS    6.30 mV (0.53%)      9.39 mV (0.78%)      ``rebuffer10345`` (745.88, 192.99)
=====  ===================  ===================  ========================================

The specification allows 2% (24 mV) per rail at 1.25 times peak power, and
release 3.6 holds it at 1.49 times. These drops are the block's own, from
ideal pads. The chip's drop from its supply to the pads adds to them. If the
2% is counted at the cells at 1.49 times peak, the chip may take 16.9 mV on
VDD and 14.6 mV on VSS.

The specification allows every grid segment and via 70% of the technology
LEF's DC limit at 1.25 times peak power. The block holds itself to 60% at
1.49 times peak, which covers that.

The block's figure comes from ``make check-em-balanced`` (run R64). It
solves a network of the merged VDD and VSS shapes of the final DEF (Metal1
rails, Via1 to TopVia1, the Metal5 and TopMetal1 straps, the bars, the bus,
the macro bridges and the SRAMs' Metal4 supply pins), loaded with sign-off's
power by instance and fed at the ten pads, and every node balances to 1 nA.
Every one of its 54,554 elements, the ten pad pins included, stays under 60%
at 1.49 times peak.

==========  ==========================  ===================
layer       worst at 1.49 times peak    place (um)
==========  ==========================  ===================
Metal1      38.4%, VDD rail             989.36, 1512.00
Via1 to 3   5.9%, VDD stack, 10 cuts    988.96, 1496.88
Metal4      6.2%, VDD SRAM pin          1652.46, 1474.00
Via4        5.9%, VDD, 10 cuts          988.96, 1496.88
Metal5      34.3%, VSS 4.4 um strap     1319.54, 41.78
TopVia1     20.8%, VDD, 16 cuts         1648.96, 1494.89
TopMetal1   34.2%, VDD 4 um strap       328.96, 9.00
==========  ==========================  ===================

The worst rails lie beside the north pads at half the width, where a rail
carries current along from the via stack under the pad's strap to the next
strap. The balanced network sends more of the rail's current through the
north pads at half the width than sign-off's: the VSS pad at (958.96,
1510.78) carries 17.33 mA at peak and 25.82 mA at 1.49 times (sign-off
15.76 and 23.49 mA), still under the pad's 29.6 mA. The chip's tap at that
pad should be sized for the larger figure.

================================================  =======  ===============  ======
figure, at 1.49 times peak                        worst    over 60%         run
================================================  =======  ===============  ======
balanced currents (``make check-em-balanced``),   38.4%    none             R64
the block's figure
grid model (``make em-model``)                    40.0%    none             R64
sign-off's own currents                           57.2%    none             R64
================================================  =======  ===============  ======

The other two figures come from sign-off's grid solver, and run R49 finds why
they read high. On release 3.6 both stay under 60%, but the cause stands, so
the balanced figure remains the block's. The solver makes each cell's supply
terminal a node of its own and joins it at 1 mOhm to one node in each of the
cell's pin rectangles, so every cell bridges the rail along its whole pin at
about 2 mOhm, where the rail has 0.3 Ohm per um. The rows then conduct far better than their metal,
and the solver's current file, which leaves the bridges out, shows a row's
whole current in the short rail pieces between two cells. On release 3.6
sign-off's worst segment is VSS Metal1 at (961.58, 1500.66) with 0.169 mA. At
release 3.4's worst place, VSS Metal1 at (1095.09, 1455.30), sign-off listed
0.229 mA, the grid model (fill cells alone in the rows) 0.115 mA, and the
balanced network 0.043 mA, less than the 0.050 mA that the cells on that span
draw (run R50). Sign-off's currents are exact for the network that it builds
(run R49), so the error is in the network, not in the solve.

``ir_em/report.txt`` gives the balanced figure with the worst element of
every layer at peak and at 1.49 times peak, and the model's and sign-off's
figures beside it with their cause. ``ir_em/em_by_layer.csv`` has a row per
network, net and layer. The report is written by ``signoff/ir_em_report.py``
from the balanced check's element table, sign-off's grid analysis and the
grid model's currents.

The glitch current lies mostly in the two paths' transform cells, west and
east of the keep-out, so their rails carry more than the scaled figures say.
The chip's supply budget should allow about 61.5 mW at the workload
(sign-off's 51.60 mW plus 16.3% and the fill's 2.5%), and more if short pulses
that the simulation drops do switch (the record of run R31 bounds them).

Fill
----

The block is delivered filled. Its GDS carries floating fill on Activ,
GatPoly, Metal1 to Metal5 and TopMetal1, as shapes of the fill datatype (22)
in the top cell ``mauke_dct``, drawn by the kit's own generators and a gap
pass in the kit's fill rules (the plan, section Fill). The keep-out and 2 um
round it, every macro and 2 um round it below Metal5, 3 um round every signal
pin on its layer and the outer 2 um of the die carry no fill. TopMetal2 holds
no shape of the block at all.

The chip's fill step should:

* add no fill inside the block's outline below TopMetal2, apart from the
  keep-out, which is the chip's once the monitor is placed,
* fill TopMetal2 over the block as over the rest of the chip, since the
  block holds 0% there against the kit's global 25%,
* count the block's Activ and GatPoly into the chip's global figures as they
  stand (37.2% and 23.3% of the area in release 3.2's GDS, run D10).

Since release 3.2 the block's rows hold decap cells wherever their Metal1
keeps its distance from the neighbours, and fill_1 and fill_2 in the one to
three sites left over (plan, section Row filler cells). With them and the
fill, Activ and every metal layer and TopMetal1 of the block meet the kit's
global and 800 um window rules on their own (run D10, and run R64 on the
GDS of releases 3.6 and 4.3, which found TopMetal2 alone open). In
release 3.2's GDS the lowest Activ window was 27.0% at (400, 400), which
takes in a third of the empty keep-out. A monitor without Activ in the
keep-out leaves it there; the chip's fill step may add Activ fill inside the
keep-out around the monitor.

The block's own drawn shapes reach the keep-out's edge (cells and Metal1 to
within 0.1 um, the TopMetal1 straps to 0.37 um), and the cells at the rows'
ends draw NWell 0.16 um and pSD 0.08 um into it (237 and 3 pieces, in
release 3.1 as in 3.2; design review, R6). The pieces were not counted again
on the layout of release 3.6. The monitor's layout must keep the kit's
spacing from those shapes on every layer.

Fill is redrawn after any metal-only change to the block (``make fill`` with
the change's routed DEF and GDS), never left in place around new wires.

Decoupling in the rows
----------------------

The rows of release 3.6 hold 32,631 ``sg13g2_decap_4`` and 62,506
``sg13g2_decap_8`` cells (run R64), spread over every row stretch of four
sites or more, so the block's own decoupling sits next to the logic that
draws the current.

Each ``sg13g2_decap_4`` holds an ``sg13_lv_nmos`` of W = 0.42 um and an
``sg13_lv_pmos`` of W = 1 um, both of L = 1 um, with the gate on one rail and
source, drain and bulk on the other. ``sg13g2_decap_8`` holds two fingers of
each. These are the kit's KLayout LVS extraction of its cell layouts, and
agree with its CDL. The fill cells hold no device. ``make decap-cap
DECAP4=32425 DECAP8=61653`` simulates the extracted cells in ngspice with the
kit's PSP models (sections ``mos_ss``, ``mos_tt`` and ``mos_ff``) at each
corner's supply and temperature, and takes C from the supply current at
1 MHz. Those are the counts of releases 3.2 to 3.4 (run R39), so the rows'
figures below are theirs. The simulation was not run with release 3.6's
counts.

=====================================  ===============  =============  ===============
per cell or for the rows               slow_1p08V_125C  typ_1p20V_25C  fast_1p32V_m40C
=====================================  ===============  =============  ===============
``sg13g2_decap_4``, C                  17.07 fF         17.92 fF       18.62 fF
``sg13g2_decap_4``, leakage            0.09 nA          0.33 nA        1.11 nA
``sg13g2_decap_8``, C                  34.13 fF         35.84 fF       37.24 fF
``sg13g2_decap_8``, leakage            0.18 nA          0.66 nA        2.23 nA
rows, C                                2.66 nF          2.79 nF        2.90 nF
rows, leakage                          14.2 uA          51.3 uA        173 uA
=====================================  ===============  =============  ===============

The series resistance, from the impedance at 100 MHz less the leakage
conductance, is 3.4 ohm per ``sg13g2_decap_4`` and 1.7 ohm per
``sg13g2_decap_8``. For the counts of run R39 Liberty gives the decaps
0.015 mW of leakage at the slow corner, 0.062 mW at the typical one, and
0.229 mW at the fast one, their worst, since their leakage follows the supply
and not the temperature. In release 3.6 sign-off's power counts 0.062 mW at
the typical corner for the decap, fill, tap and antenna cells together
(51.60 mW in all, run R64).

For LVS at the top, take ``mauke_dct.pg.v`` (or ``mauke_dct.v``) from the
views, which are written from the DEF and hold every decap and fill cell,
the first with its supply pins. Each decap holds real transistors, so a
netlist without them, such as the router's own, does not match the GDS.

This is a device-level simulation without layout parasitics. It leaves out
the n-well junction, the other cells and the wiring of the rails and the
grid, which all add capacitance, and the resistance of the rails, vias and
well taps in series. The leakage is gate tunnelling alone.

Placement at the top level
--------------------------

* The outline, fixed at RTL freeze, is given in the README.
* The preprocessor sits to the west, the packer's stream leaves at the east
  edge, and the ring, test and BIST status pins are on the north edge.
* The monitor goes into the keep-out, a 488.81 um square at x 412.40 to
  901.21 and y 361.91 to 850.72. The layout keeps it free from Metal1 to
  TopMetal1, and the abstract has no obstruction there on any layer. Eight
  TopMetal1 VSS straps above it start 0.37 um from its north edge, so the
  monitor must keep its own TopMetal1 1.27 um inside that edge between x
  446.96 and 870.96. Every other supply shape keeps at least half its layer's
  spacing from the keep-out.
* The block's fill covers Metal1 to TopMetal1, so the abstract blocks each of
  these layers over the whole die. Only the keep-out and a margin of 3 um round
  each pin, on the pin's own layer, stay open. Inside a margin the block's own
  wires are obstructed as drawn. They cover part of every signal pin and the
  whole of every supply pad, as in the earlier abstracts, so the chip's wires
  should meet the pins at the die edge.
* Chip routing over the block uses TopMetal2, which belongs to the chip and
  may cross the whole block.

Test
----

Eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``. Chain 7
shifts on ``ring_clk`` and the others on ``clk``. Shift needs ``scan_en`` and
``test_mode`` high with both resets held inactive, and runs at 20 MHz. With
``test_mode`` low the chain outputs are held low.

The ``shift`` constraints leave ``scan_en`` free, so its own paths to the
5,633 scan flops (5,545 on ``clk``, 88 on ``ring_clk``) and to the SCE pin of
every clock gate are timed at 50 ns, beside the shift (SCD) and capture (D)
paths. The tester must change ``scan_en`` between 0 and 20 ns after a rising
edge, counted against ``clk`` and ``ring_clk`` alike, because chain 7 takes it
on ``ring_clk``.

From release 3.3 the clock gates take ``scan_en`` alone as their test enable
(``scan_en`` or ``test_mode`` before). Release 3.6 has 48 of them (run R64),
since the input's skid buffer and its two gates are gone (run R61). They are
open in shift and follow their own enables in capture, so each enable and its
cone are tested through the registers behind the gate, and a functional enable
stuck at 0 or 1 is detected by scan patterns. All 48 gates are in the ``clk``
domain and gate 5,451 of its 5,545 registers. ``test_mode`` still selects the
resets' bypass (``rst_n`` and ``ring_rst_n`` straight to the registers) and
turns the chain outputs on (run R42).

The chip's ATPG takes the chains, the test ports by mode (interface, section
Test ports) and the capture mode. The ``capture`` constraints time an
at-speed capture, launch on capture, with the launch and capture pulses of
``clk`` 7.042 ns apart, ``scan_en`` low, ``test_mode`` high and both resets
held off. The plan (section Test) gives the sequence that the constraints
and the capture testbench take: the inputs and ``scan_en`` settle within
20 ns of the last shift edge, the launch pulse follows 100 ns after that edge,
and no output is strobed sooner than 90 ns after the capture pulse.
``ring_clk`` must stay low through a capture of ``clk``, and chain 7's
registers capture in a procedure of their own with ``clk`` stopped, because
the ring's synchronizer and held registers feed enables of the core. Both
resets stay high through shift and capture and change only with both clocks
stopped, since the bypass releases them with no timing check. A gate-level
capture test on the final netlist draws each gate's enable stuck at 0 and
at 1, 96 faults, and detects 81 in 192 patterns (run R64). The other 15 are
stuck-at-1 faults that change no register, and each is waived with a proof.

Chain 7's procedure is a load of chain 7 on ``ring_clk`` at 20 MHz with
``clk`` stopped, ``scan_en`` low within 20 ns of the last shift edge, one
``ring_clk`` capture pulse one tester cycle (50 ns) after that edge, and
``scan_en`` high again before the unload. The ``shift`` mode times this
pulse, since it is a 20 MHz ``ring_clk`` edge. The core chains must be
loaded first with ``ring_clk`` stopped, because 20 core registers
(``u_ctrl.hs_ack``, ``hs_abort``, ``hs_rdata[15:0]``, ``core_bist_passed`` and
``core_bist_failed``) feed the ring's logic. A gate-level test of this
procedure on the final netlist (``make ring-capture-test``, run R64) detects
every stuck-at fault drawn on the ring's D pins and cell outputs, 400 of 400
in 64 patterns, drawn from 708 faults. A run of all was made on release
3.4's netlist (668 of 668, run R51), not on release 3.6's.

What the chip's patterns do not cover from this block:

* The macros' inside, which BIST covers, and their outputs in capture. An
  SRAM output reaches no gate's enable.
* The gate ``u_ctrl.u_cg``, whose enable cone starts at the handshake
  request synchronizer's output stage. Scan loads that stage, but its first
  stage samples a ``ring_clk`` register, so a pattern that relies on it
  changing in capture must be masked by the chip's ATPG as any crossing is.
* Delay faults on the crossings between ``clk`` and ``ring_clk`` and on the
  ports, which the at-speed capture does not launch.

Memory BIST is started over the ring with BIST_START in the drained state, and
runs March C- on all twelve SRAMs in 2,824 ``clk`` cycles. The result is read
over the ring (STATUS and BIST_FAIL) and is also given on ``bist_done`` and
``bist_fail``, which are synchronized to ``ring_clk``.

Compact derivative
------------------

The derivative has the same ports, pin order, clocks, modes, port budgets,
test procedure and register interface as release 3.6, and its netlist is the
same synthesis laid out again. Release 4.3's layout has no hold ECO. On
sign-off's netlist and extraction of it no scan shift link has less than
+0.09 ns of hold at the fast corner (run R64), so the ECO is not run.
``make -j2 compact-views`` builds its set into ``build/compact/views``, with
the same files and names as the list above. Its sign-off configuration is
``signoff/mauke_dct_compact.toml``. What differs for the chip is the outline,
the pins' places and the pads.

* The outline is 1,812.96 x 1,394.82 um (2,528,753 um2), 1.3:1.
* The keep-out is the same 488.81 um square, at x 359.91 to 848.72 and
  y 313.52 to 802.33, free from Metal1 to TopMetal1. Every supply shape of
  the derivative keeps at least half its layer's spacing from it (0.82 um on
  TopMetal1), as ``make compact-check-floorplan`` checks.
* The 43 ``pp_*`` pins are on the west edge and the 43 ``lvl_*`` pins on
  the east edge, both in y 591.4 to 803.0 (pin centres), each 5.04 um apart
  on Metal3. The 90 ring, test and BIST pins are on the north edge in
  x 878.9 to 1,087.7 on Metal2, about 2.35 um apart. ``taps.csv`` of the
  derivative's set gives each pin's box.
* The pads, 4 x 10 um on TopMetal1, and their currents at the workload from
  the balanced network (run R64):

=====  =================  ===========  ================
net    pad centre (um)    peak (mA)    1.49x peak (mA)
=====  =================  ===========  ================
VDD    328.96, 1389.82    7.88         11.74
VDD    928.96, 1389.82    8.51         12.68
VDD    1528.96, 1389.82   7.02         10.46
VDD    328.96, 5.00       12.36        18.41
VDD    1228.96, 5.00      7.45         11.11
VSS    298.96, 1389.82    5.61         8.35
VSS    898.96, 1389.82    16.66        24.82
VSS    1498.96, 1389.82   6.57         9.79
VSS    298.96, 5.00       7.05         10.50
VSS    1198.96, 5.00      7.34         10.93
=====  =================  ===========  ================

The derivative draws 51.87 mW at the workload (run R64). At 1.49 times peak
its worst static drop is 0.63% on VDD and 0.78% on VSS in sign-off's
analysis, and its worst grid element is at 38.5% of the DC limit (balanced
currents, a VDD rail beside the north VDD pad at half the width). Sign-off's
own currents read 56.0%. The grid model reads 60.0% at VSS Metal1 (898.57,
1364.58), at the block's 60% but not over it, where the balanced network puts
26.2%. Both rest on sign-off's network, which section Supply describes, so
the balanced figure is the derivative's as well.

The derivative's timing at the ports is that of its own constraints and
models, whose reference registers the written SDC files name. Inside the
block setup keeps +0.391 ns and hold +0.1045 ns (run R64). Release 4.3 is
laid out again, clock tree included. The registers' clock arrives 2.093 ns after
the port at the slow corner, as sign-off counts it (2.244 ns in release 4.2),
and the port budgets follow it, so a chip that timed release 4.2's views must
take release 4.3's.

What the views leave out
------------------------

* No model of the ``bist`` mode and no power data in the timing models.
* No timing model of the ``capture`` mode. Its constraints are in the set
  (``mauke_dct_capture_CORNER.sdc``).
* The router's own database (schema 0.139, which OpenROAD 26Q2 cannot read).
* Dynamic IR drop, and the drop of the chip's own grid and package.
* Separate extractions per corner. Sign-off's slow and fast SPEF files are
  the nominal extraction with its capacitance scaled by 1.12 and 0.88.
* Fill in the abstract. The abstract draws none of the GDS's fill shapes. It
  blocks the filled layers instead, as Placement at the top level describes.
* The fill's capacitance. The SPEF files are sign-off's extraction of the
  DEF, which carries no fill, and the timing models come from them. Run R36
  gives the fill's effect beside them, as an upper bound, and run R64 gives
  it for releases 3.6 and 4.3.
