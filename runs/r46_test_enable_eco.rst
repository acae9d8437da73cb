R46: the test enable ECO on release 3.2's routed database
=========================================================

Release 3.3 gives the 50 clock gates ``scan_en`` alone as their test enable,
in metal on release 3.2's routed database (plan, sections Clock gating and
Test). Run R42 found by query that one OR (``_32009_``, sg13g2_or2_2) makes
the test enable of every gate, with ``test_mode`` on pin A and ``scan_en`` on
pin B. Moving pin A onto the ``scan_en`` net of pin B leaves the OR passing
``scan_en`` alone, with no tie cell and no spare. This record covers the
stage's result and a sign-off run of the working build on it. The release's
own clean run is R47.

The stage
---------

``make layout`` rebuilt release 3.2 in ``build/release-3.2`` from its commit
(d66ad5b) and held its DEF to run R41's SHA-256 (236913aa...8499005); in this
working build the folder was a copy of run R41's build, which the check
accepted. ``make test-enable`` then ran ``flow/test_enable_eco.tcl`` on its
``6_final.odb``. The script finds the gates by master, traces each SCE net
back through buffers and inverters to the one cell that drives them all,
checks that it is an OR whose inputs trace to the ports ``scan_en`` and
``test_mode`` with even inversion, moves the ``test_mode`` pin and routes the
two changed nets again on Metal2 and Metal3, with every other net held as
fixed metal. The stage and the flow's last stages of the variant
``test_enable`` took under a minute::

    test enable: 50 clock gates from _32009_ (sg13g2_or2_2), A on net7334 (test_mode), B on net11685 (scan_en)
    connection: _32009_/A from net7334 to net11685
    route: holding 45954 nets as fixed metal
    route: net net7334, 184.60 um of wire
    route: net net11685, 40.02 um of wire
    test enable ECO: 150474 cells unchanged, no route violation, no antenna violation

The DEF differs from release 3.2's in these two nets alone: ``net11685``
gains pin ``_32009_ A`` and 0.84 um of Metal2 with a Via1, and ``net7334``
loses that pin and runs from its buffer to ``rebuffer7414`` on Metal2 and
Metal3, where it had a Metal4 stretch before. The routed netlist differs from
release 3.2's in the one connection. The DEF's SHA-256 is
ec212e452891d762934ec306b70f73bd3412762abe95e8ab56c74f287012c6ce, which
``make layout`` now checks.

Masks
-----

``make mask-xor`` compares every layer of the two GDS files by XOR (63 s,
four processes). Five metal masks change and no base layer does:

=========  ==============  ======  =========
layer      name            shapes  area um2
=========  ==============  ======  =========
10/0       Metal2.drawing  13      34.825
29/0       Via2.drawing    5       0.180
30/0       Metal3.drawing  11      4.546
49/0       Via3.drawing    2       0.072
50/0       Metal4.drawing  7       34.899
=========  ==============  ======  =========

Metal1 and Via1 read the same, because the Via1 at pin A stands where
``net7334`` had one. The planted run (``make mask-xor-planted``), which adds
one Activ square to a copy, fails as it must.

Working sign-off
----------------

The working build's ``make signoff`` (commit 4f5a6fb, tests of the second
testbench as of release 3.2) ended in ``SIGNOFF FAIL`` with 29 checks
passed. The frozen check held the ECO to release 3.2's DEF::

    PASS  frozen       13 of 13 items passed
          ports, placement, base_layers, clock_tree, pins, pin_order, outline: 0 changes
          Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes
          cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 2

Three checks failed, each for a known cause:

* coverage and mutants: the second testbench's gates run still expected every
  gate open with ``test_mode`` high and ``scan_en`` low, and failed on the
  new RTL (``gate u_cg_mbist passed 0 of 64 clk edges``). Commit 2d5c4c4
  makes that phase expect the gates on their own enables. The run then
  passes, and its planted run, which drives ``scan_en`` high in the phase,
  fails with ``gate u_cg_mbist passed 64 of 64 clk edges``.
* record: the new mode adds timed endpoints (45,758 to 58,682), exceptions
  (19 to 30), excepted endpoints and the new figure ``multicycles``. The
  release run records them again.

DRC, LVS, antenna, routing, the RTL check, equivalence, crossings, gate-level
simulation with BIST and the grid passed. Timing in the four modes:

=======  ===========================  ===========================
mode     setup, slow (ns)             hold, fast (ns)
=======  ===========================  ===========================
func     +0.949                       +0.0929
bist     +0.949                       +0.0929
shift    +26.399                      +0.0928
capture  +0.949 (typ +3.174, fast     +0.0929 (slow +0.332, typ
         +4.435)                      +0.190)
=======  ===========================  ===========================

The function's figures equal run R41's to the picosecond, since neither
changed net is timed in function (``scan_en`` is held low). The capture mode's
worst setup and hold paths are the function's, so it meets the limits'
+0.352 ns and +0.069 ns with the same margins.

Not checked here
----------------

The fill's effect on the capture mode (run R40's method) and the worst paths
by mode are in the release's own run. The ECO's route was judged by the
router's own check and by sign-off's DRC on the filled GDS; no other checker
ran on the new wires.
