R51: chain 7 capture test
=========================

Chain 7 holds the 86 registers of the ``ring_clk`` domain and captures in a
procedure of its own with ``clk`` stopped, which the integration notes
(section Test) give the chip's tester and which no test of the project ran.
This run adds a gate-level test of that procedure on release 3.3's final
netlist, with stuck-at faults on the ring's D pins and logic, and its short
form for CI on the placed netlist.

The test
--------

``make ring-capture-test`` runs ``signoff/ring_capture_test.py`` and
``signoff/ring_capture_tb.sv`` in the simulator with the kit's cell and SRAM
models and no delays. The script traces the chains, checks that chain 7 is
on ``ring_clk`` alone and that no other chain holds a ``ring_clk`` flop, and
walks back from chain 7's D pins to the flops and ports that feed them. A
pattern loads chain 7 on ``ring_clk`` at 20 MHz with ``clk`` stopped, drops
``scan_en`` 10 ns after the last shift edge, gives one ``ring_clk`` capture
pulse 50 ns after that edge, raises ``scan_en`` 10 ns after the pulse and
unloads chain 7 while the next pattern loads. The core chains are loaded
before every fourth pattern, with ``ring_clk`` stopped, because 20 of their
registers feed the ring's logic (``u_ctrl.hs_ack``, ``hs_abort``,
``hs_rdata[15:0]``, ``core_bist_done`` and ``core_bist_fail``). The test
compares chain 7's unload with the fault-free run's, bit by bit.

The patterns come in groups of eight, built around the handshake's held
request: one request that matches it, four that differ from it in one bit
(bits 0 to 25 in turn), two requests for later nodes (hop 1 to 15 in turn),
and one that is, by group, a request that differs in every bit with the
handshake idle, a response frame, the same request with ``ring_in_valid`` low
or a response frame with a random hop. The bench sets ``hs_req``, the
acknowledge synchronizer's output stage, ``hs_write``, ``result_valid`` and
``result_abort`` in the load where a request needs them (test plan, section
Chain 7 capture test).

The faults are stuck-at 0 and 1 on the 86 D pins (forced on the flop's own
``delayed_D``) and on the outputs of the 249 cells of the cone, 670 in all.
The ring reset synchronizer's first stage takes its D from a tie cell, so
that D pin and the tie cell's output stuck at 1 change nothing. The script
leaves such faults out and names them, which leaves 668. The full form draws
400 of them with seed 1 and runs 64 patterns.

Inputs
------

* Release 3.3's final netlist, the file that ``CAPTURE_NETLIST`` names
  (``test-enable/.../6_final.v`` of the running release build,
  SHA-256 6571e63e...4ea4b82f, the same file as runs R44 and R48). The
  sign-off command's copy (``layout/final.v``, SHA-256 a7503972...15d74c) is
  the same netlist written again from the DEF. Its chain 7, cone and fault
  list are the same, and the test was not run on it.
* For the short form, the placed netlist of this checkout
  (``make placed-netlist``, SHA-256 8a1aa6fc...0ebd419e).

Results
-------

The full form on the final netlist, four jobs, on a machine shared with the
running release build (load 13 to 20)::

    ring capture: chain 7 of 86 flops, cone of 249 cell outputs, 668 faults, 400 drawn, 64 patterns, seed 1, 4 jobs
    400 of 400 faults detected, 0 not detected, 0 not run
    run time: fault-free 4 s, 400 faulty runs 408 s on 4 jobs, total 413 s
    RING CAPTURE TEST PASS

The fault-free unload has no unknown bit (0 of 5,504). By kind:

===========  =====  =======  =====  ========  ============
kind         stuck  in list  drawn  detected  not detected
===========  =====  =======  =====  ========  ============
D pin        0      86       55     55        0
D pin        1      85       50     50        0
cell output  0      249      154    154       0
cell output  1      248      141    141       0
===========  =====  =======  =====  ========  ============

``r51_ring_capture_test.txt`` is the table as ``signoff/ring_capture_test.py``
wrote it, with each drawn fault's first detecting pattern and the number of
patterns that detect it. The latest first detection is pattern 51. Twelve
faults are detected by one pattern alone, each a comparator bit of the held
request that only its one-bit pattern can show. Those patterns are built to
show it, so the detection does not rest on chance.

We also ran all 668 faults with the same stimulus (``RING_CAPTURE_FAULTS=0``)::

    668 of 668 faults detected, 0 not detected, 0 not run
    run time: fault-free 4 s, 668 faulty runs 670 s on 4 jobs, total 676 s
    RING CAPTURE TEST PASS

How the stimulus came about
---------------------------

The first bench gave, one pattern in four each, a random frame, a request
that matches the held one, the same with one random bit flipped, and a
request with random fields, with the handshake's state as the random load
left it. On the placed netlist it left 35 of 650 faults undetected in 64
patterns, 33 of them in the comparator that matches an incoming request
against the held one, because a request that differs from the held one in
exactly one bit, with an answer waiting, came too seldom.
Setting ``result_valid`` and ``result_abort`` in the load and flipping the
bits in turn left two faults besides the tied ones: the write bit's
comparator, whose one pattern had random data behind a read, and the hop
decrement at hop 8, which random hops reached one time in 32. Stepping the
write bit with ``hs_write`` loaded 1 and the hop through 1 to 15 detected
them, but a held register enable stuck at 1 (``rebuffer10894``, the load
enable of six held bits) was then seen by a random request in one pattern
only, and by none once the matching requests were fixed. The request that
differs from the held one in every bit, with the handshake idle, now shows it
in two patterns.

============================  =========  ======  ========  ============
stimulus                      netlist    faults  detected  not detected
============================  =========  ======  ========  ============
first bench                   placed     650     615       35
held state, bits in turn      final      670     666       4
groups of eight, first        final      670     668       2 (tied)
matching requests fixed       final      668     667       1
every bit differing (kept)    final      668     668       0
============================  =========  ======  ========  ============

The procedure
-------------

The test follows the integration notes (section Test): chain 7 shifts and
captures with ``clk`` stopped, ``scan_en`` and ``test_mode`` are high in
shift, both resets stay high throughout, and ``scan_en`` changes 10 ns after a
rising edge. The bench fails a run on a breach of any of these, on a
``ring_clk`` rise with ``scan_en`` low outside the capture pulse, and on any
input change later than 20 ns after a rising edge of either clock.
``make ring-procedure-check`` plants each breach and requires the run to fail
with its error (8 s)::

    ring procedure: clk changed to 1 at 44601.000 ns
    ring procedure: ring_clk rose at 44601.000 ns with scan_en 1 in capture
    ring procedure: rst_n 1, ring_rst_n 0 at 44576.000 ns
    ring procedure: an input changed at 44576.000 ns, 25.000 ns after the last rising clock edge

Where the notes and the netlist differ or leave a gap:

* The notes give no time for chain 7's capture pulse, nor how many pulses.
  The plan and the interface note say "``ring_clk`` pulses". We give one
  pulse one tester cycle (50 ns) after the last shift edge, at which the
  ``shift`` mode times ``scan_en``, the ring ports (20 ns) and chain 7's
  capture paths.
* The notes say that the ``shift`` mode times ``scan_en`` to 5,353 scan
  flops. The final netlist has 5,717, all with SCE from ``scan_en`` (5,631 on
  ``clk`` and 86 on ``ring_clk``), which matches the notes' own 5,631
  ``clk`` registers.
* Everything else that the notes state about chain 7 holds in the netlist:
  86 flops on ``ring_clk`` alone, ``scan_out[7]`` an AND of the last flop and
  ``test_mode``, and the ring registers' resets through a mux that
  ``test_mode`` switches to ``ring_rst_n``.

Seen to fail
------------

=============================  ===========================================================
bad input                      result
=============================  ===========================================================
``RING_CAPTURE_PLANT=1``       fault 1 of the short form's draw, expected undetected, is
                               detected at pattern 0, and the test fails, exit 2 (29 s)
``make ring-procedure-check``  each of the four breaches above fails its run with its
                               error, exit 1 (8 s in all)
no netlist                     ``RING CAPTURE TEST FAIL``, no table
=============================  ===========================================================

The planted run's lines::

    planted: fault 1, u_ring.hs_wdata[14]$_DFFE_PP_ D stuck-at-0, expected undetected
    32 of 32 faults detected, 0 not detected, 0 not run
    expected undetected but detected: fault 1, u_ring.hs_wdata[14]$_DFFE_PP_ D stuck-at-0, first at pattern 0
    RING CAPTURE TEST FAIL

Short form
----------

CI runs ``make ring-capture-placed``: 32 faults drawn among the D pins of the
placed netlist (20 stuck at 0, 12 at 1), 64 patterns. The cone's cell names
change with every placement, and the D pins' do not. It took 33 s from
``make``, with the placed netlist already built::

    ring capture: chain 7 of 86 flops, cone of 239 cell outputs, 648 faults, 32 drawn, 64 patterns, seed 1, 4 jobs
    32 of 32 faults detected, 0 not detected, 0 not run
    run time: fault-free 2 s, 32 faulty runs 28 s on 4 jobs, total 32 s
    RING CAPTURE TEST PASS

Not covered
-----------

* Delay faults. The simulation has no delays, and the capture paths are timed
  by the ``shift`` mode alone.
* Faults on the flops' SCD, SCE, CLK and RESET_B pins, on cell inputs (the
  branches of a net with several loads) and on the cone's inputs from the
  core. The scan shift simulation covers the shift path.
* 268 of the 668 faults in the full form. They were all detected in the run
  of all 668 above.
* The core's side of the crossings. The core chains are loaded but not
  compared, and ``clk`` never captures here.
* Outputs other than ``scan_out[7]``, and other seeds.
* The sign-off command's copy of the netlist, which has the same fault list.
