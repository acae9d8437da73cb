R58: chain 7 fault 379 of the derivative, decided by proof
==========================================================

The derivative's chain 7 capture test (run R56) detected 399 of its 400
drawn faults at 64 and at 128 patterns. Fault 379, the output ``Y`` of the
inverter ``_40106_`` stuck at 0, stayed undetected. The inverter sits in the
ring node's request decode, and release 3.4's netlist has no such cell in
that place. This run proves on the derivative's final netlist that the
fault can change chain 7's capture, names the case that the bench's pattern
groups lacked, adds that case to the bench and runs the test again on both
netlists.

Method
------

``make ring-fault-proof`` (``signoff/ring_fault_proof.py``) traces the
chains as the capture test does and cuts out of the final netlist chain 7's
86 flops and every cell in front of their pins, back to ports, constants and
the outputs of other flops, macros and clock gates. In chain 7's procedure
``clk`` is stopped from the first shift edge of the load to the capture
pulse, so those outputs hold a loaded value and become free inputs of the
cut-out design. On the derivative this gives 331 cells (the capture test's
cone of 249 and the clock, scan enable, scan data and reset cells of the
chain) and 20 held nets, the outputs of ``u_ctrl.hs_ack``, ``hs_abort``,
``hs_rdata[15:0]``, ``core_bist_done`` and ``core_bist_fail``. The script
stops unless every cell of the capture test's cone is in the cut-out.

For each fault a copy is written with the fault tied as the simulation
plants it: a stuck output drives every load of its net and the cell's own
pin is left open, and a stuck D pin changes that flop alone. The equivalence
checker then proves the copy against the cut-out as written, register by
register (``EQ_PAIRED=1``, as in run R48), with ``scan_en`` 0, ``test_mode``
1, ``rst_n`` 1 and ``ring_rst_n`` 1 held and every other input free. The
chain 7 flops are the only registers, so the compare points are their pins
(430) and outputs (86), and a difference at a ``clk`` register cannot count.
Equivalent means that no load of the chains and no input lets the capture
pulse see the fault. On a difference the checker's witness gives the input
and state values, and the report prints them as the counterexample. The
target ends in ``RING FAULTS PROVED`` only if every fault is equivalent.

Faults are named by instance and pin in the final netlist and checked
present, so a new clock tree, which renames buffers but keeps synthesized
names such as ``_40106_``, needs no change.

Inputs
------

* The derivative's final netlist, ``compact/rows/.../6_final.v`` of the
  working build (SHA-256 0714a1ce...1fb7d1dc), the file that run R56's chain
  7 tests read at 64 and 128 patterns.
* Release 3.4's final netlist, the file that ``CAPTURE_NETLIST`` names
  (``test-enable/.../6_final.v``, SHA-256 6571e63e...4ea4b82f, the same file
  as runs R51 and R52).
* The bench of commit 3bf302e. The two 400-fault runs used the same file
  just before it was committed, when the simulator's build still took
  several cores, and the all-faults run used the commit.
* The proof script of commit 5e13556. The cross-check below ran at abf34dc,
  which differs from it in one word of the report.

Verdict
-------

The fault is detectable. The proof differs at 17 of chain 7's D pins,
``u_ring.result_valid`` and ``ring_out_data[15:0]``, in 1 s::

    detectable: fault 1, _40106_ Y stuck-at-0 changes 17 D pins of chain 7, first 16: ...
    counterexample:
      point u_ring.result_valid$_DFFE_PP0P_:data, fault-free 1, faulty 0
      inputs: ring_in_data[31:0] 10010000000000000000000000001100, ring_in_valid 1
      chain 7: u_ring.hs_addr[8:0] 000000000, u_ring.hs_req 0, u_ring.hs_wdata[15:0] 0100000000000000,
        u_ring.hs_write 0, u_ring.result_abort 0, u_ring.result_data[15:0] 0000100000100000,
        u_ring.result_valid 1, u_ring.u_ack_sync.q 0
    0 of 1 faults proved undetectable
    RING FAULTS FAIL

The frame is a response (bit 31) with hop 4, a read of address 0, which is
the held request's address, while an answer waits (``result_valid`` 1,
``result_abort`` 0). It is not for this node, so the fault-free node keeps
its answer. ``_40106_`` inverts the decode of the response bit and the hop
(bits 31 and 29 to 26 all zero), and a21oi ``_40107_`` and nand4 ``_40124_``
combine it with the address and write match into the collect term. With the
inverter's output stuck at 0, a matching frame for any node collects the
answer: ``result_valid`` clears, and for a read ``ring_out_data[15:0]`` takes
``result_data`` in place of the frame's data.

R56 read this condition off the gates but left open whether any path from
the nand4 to chain 7 stays open under such a frame. The and4 of the start
term (``_40126_``) is closed by the same decode, but the nand4's output also
goes, through ``rebuffer10193``, to the next state of ``result_valid`` and to
the select of the read data, and there nothing closes it.

The same fault proved in the whole netlist as written, with ``_40107_``'s B1
tied to 0 and all 31,875 points compared, differs at the same 17 points and
nowhere else, so the cut-out loses nothing that the capture could see. The
checker's lines are in ``tools/excerpts/r58_chain7_proof.txt``.

The missing case
----------------

Every frame of the groups of eight whose write bit and address match the
held request (pattern 0 and the one-bit patterns) has the response bit and
the hop at zero. The frames for later nodes (patterns 2 and 6) and the
response frames of pattern 4 carry random or complemented fields, whose
write bit and address match the held request's one time in 1,024 (a write
also needs its 16 data bits), and an answer waits in a quarter of those. A
frame for another node that matches the held request with an answer waiting
was therefore never sent in 64 or 128 patterns.

The bench now sends it in two forms, derived from the condition and not
from the fault:

* pattern 2 of each group is the loaded request sent on to a later node
  (hop 1 to 15 in turn, counted with pattern 6 as before), with
  ``result_valid`` loaded 1 and ``result_abort`` 0,
* the two response frames of pattern 4 (hop 0 and random hop, in alternate
  groups) carry the loaded request with the same answer waiting.

Pattern 6 stays a random request for a later node. A read in these frames
takes random data, as pattern 0 does.

Results
-------

The full form, 400 faults drawn with seed 1 and 64 patterns, four jobs::

    derivative:   400 of 400 faults detected, 0 not detected, 0 not run
                  run time: fault-free 4 s, 400 faulty runs 423 s on 4 jobs, total 428 s
    release 3.4:  400 of 400 faults detected, 0 not detected, 0 not run
                  run time: fault-free 5 s, 400 faulty runs 435 s on 4 jobs, total 441 s

Fault 379 is now first detected at pattern 2, by 12 of the 64 patterns:
pattern 2 of all eight groups and the response frame of pattern 4 in groups
1, 3, 5 and 7.

=====  =====  ===========  ========  ======  ========  ============  ============  ===========
run    bench  netlist      patterns  faults  detected  not detected  latest first  one pattern
=====  =====  ===========  ========  ======  ========  ============  ============  ===========
R51    old    release 3.4  64        668     668       0             --            --
R56    old    derivative   64        400     399       1 (379)       45            10
R56    old    derivative   128       400     399       1 (379)       --            --
R58    new    derivative   64        400     400       0             45            10
R58    new    release 3.4  64        400     400       0             51            12
R58    new    derivative   64        668     668       0             51            21
=====  =====  ===========  ========  ======  ========  ============  ============  ===========

R51 ran on release 3.3's netlist, which is the same file as release 3.4's.

The new frames shift the random stream, so each fault's detecting patterns
move against the old bench's tables on the same netlists (R56's for the
derivative, the release build's for release 3.4). On the derivative 160
faults gained patterns, fault 379 among them, 155 lost some and 85 kept the
same count. No fault was lost on either netlist, and the number detected by
one pattern alone stayed at 10 and 12. ``_40079_`` Y stuck at 1 on the
derivative fell from two patterns to one (pattern 16).

All of the derivative's chain 7 faults with the final stimulus
(``RING_CAPTURE_FAULTS=0``)::

    ring capture: chain 7 of 86 flops, cone of 249 cell outputs, 668 faults, 668 drawn, 64 patterns, seed 1, 4 jobs
    668 of 668 faults detected, 0 not detected, 0 not run
    run time: fault-free 5 s, 668 faulty runs 696 s on 4 jobs, total 702 s
    RING CAPTURE TEST PASS

Fault 379 was the only fault of the derivative that the old groups could
miss among the 400 drawn. The other 268 were not run with the old stimulus,
so whether it missed any of them is not known.

``make ring-procedure-check`` on the derivative's netlist still catches its
four planted breaches (10 s), and the short form on a placed netlist of this
flow (CI's build, 32 D pin faults) detects 32 of 32.

Cross-check of the proof
------------------------

As R48 did, the proof ran on a scratch list of all 668 faults of the
derivative's cone, written in the build folder from the all-faults table.
It calls every one of them detectable (668 not equivalent, 149 s, two proofs
at a time), which matches the simulation fault by fault. The faults change 1
to 50 of chain 7's D pins, 456 of them only one. The two faults that the test
leaves out at their tie cell's value, ``u_rst_ring.stage1`` D and the tie
cell's output stuck at 1, are proved undetectable on both netlists, which is
what ``make ring-fault-proof`` checks without a fault list::

    1      u_rst_ring.stage1$_DFF_PN0_  D     1         equivalent  0          0
    2      sg13g2_tiehi_shared_1451     L_HI  1         equivalent  0          0
    2 of 2 faults proved undetectable
    RING FAULTS PROVED

Seen to fail
------------

===================================  ==============================================================
bad input                            result
===================================  ==============================================================
``signoff/ring_fault_detected.txt``  ``_40106_`` Y stuck at 0, detectable, with the counterexample
                                     above, ``RING FAULTS FAIL``, exit 2 (2 s)
no netlist                           ``RING FAULTS FAIL: [Errno 2] No such file or directory``,
                                     exit 2
a fault on ``_99999_``               ``not run, no instance _99999_ in the netlist``,
                                     ``RING FAULTS FAIL``, exit 2
``RING_PROOF_TIMEOUT=0.2``           both tie faults ``time-out, stopped after 0.2 s``,
                                     ``RING FAULTS FAIL``, exit 2
===================================  ==============================================================

Commands
--------

``DERIVATIVE`` is ``compact/rows/flow/results/ihp-sg13g2/mauke_dct/rows/6_final.v``
and ``RELEASE`` is ``test-enable/flow/results/ihp-sg13g2/mauke_dct/test_enable/6_final.v``,
both in the working build and read from there::

    make ring-fault-proof RING_PROOF_NETLIST=$DERIVATIVE RING_PROOF_FAULTS=signoff/ring_fault_detected.txt
    make ring-fault-proof RING_PROOF_NETLIST=$DERIVATIVE
    make ring-fault-proof RING_PROOF_NETLIST=$RELEASE
    make ring-capture-test RING_CAPTURE_NETLIST=$DERIVATIVE
    make ring-capture-test RING_CAPTURE_NETLIST=$RELEASE
    make ring-capture-test RING_CAPTURE_NETLIST=$DERIVATIVE RING_CAPTURE_FAULTS=0
    make ring-procedure-check RING_CAPTURE_NETLIST=$DERIVATIVE

In a build of this checkout, ``make ring-capture-test`` takes release
3.4's netlist and ``make compact-ring-capture-test`` the derivative's without
an argument. The whole-netlist cross-check was a plain ``make equiv`` with
``EQ_PAIRED=1``, ``EQ_REF`` the netlist and ``EQ_NETLIST`` its copy with
``_40107_``'s B1 tied.

The simulations now build on one core each. A run still averaged about 1.4
cores, so four jobs kept about six busy.

Not run
-------

* ``make compact-signoff`` and the sign-off command. The derivative's own
  checks were run one by one as above, and the chain 7 test's row in them
  is expected to pass now, but no whole run shows it.
* The 128-pattern form and other seeds.
* CI's short form on this checkout's own placed netlist. It ran on the placed
  netlist of a CI build of the same flow.
* The faults that the test leaves out by design (SCD, SCE, CLK and RESET_B
  pins, cell inputs, the cone's inputs from the core), as in run R51. The
  proof covers only the faults it is given.
* A rebuilt layout. The proof and the test take the names of the final
  netlist, and a new clock tree keeps ``_40106_``.
