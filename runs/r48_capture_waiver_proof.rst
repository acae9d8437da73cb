R48: proof of the capture test's waivers
========================================

The capture test of run R44 forces each clock gate's GATE pin to 0 and to 1
and compares scan unloads. On the test enable ECO's routed netlist it detected
83 of the 100 faults. The 17 others are stuck-at-1 faults, waived in
``signoff/capture_waivers.txt`` as redundant because the flops behind each
gate load only under an enable of their own that implies the gate's. That
argument came from reading the RTL. This run proves it on the routed netlist.

Method
------

``make capture-waiver-proof`` reads the waivers and, for each, writes a copy
of the final netlist with that gate's GATE pin tied to the stuck value
(``signoff/tie_gate.py``, one connection changed, the net's other loads left
as they are). The equivalence checker then proves the tied copy against the
netlist as written, with ``scan_en`` held at 0 and ``test_mode`` at 1, two
proofs at a time and four threads each. The target prints a table of gate,
verdict and seconds and ends in ``CAPTURE WAIVERS PROVED`` only if every proof
is equivalent.

The proofs compare register by register (``EQ_PAIRED=1``, a new setting of
the equivalence rule), with the library clock gates read as enables. A scan
load sets the flops on the chains to any values, so an undetectable fault
needs the same next state in every flop for every state and input, and that
is what this mode proves. Each proof compared all 31,875 points (86 outputs, 29,025
register inputs and the 2,764 pins of the twelve SRAM macros), with the 5,775
flops paired one to one by name. An equivalent verdict therefore means that
no load, input or number of capture pulses can make an unload or an output
differ.

The rule's default mode is not enough here. It proves one way, lets the
reference start in whatever state serves and leaves the registers free, so a
difference that only an unreachable state shows gives no answer. We saw this
on a detected fault, below. The decision unit's waiver, with the default mode,
was equivalent after 33 s, which says less than the proof kept here.

Inputs
------

* The test enable ECO's routed netlist, ``6_final.v`` of the working build's
  ``make test-enable`` stage, copied into the build folder
  (SHA-256 6571e63e...4ea4b82f). It is the same file as R44's ECO copy, so
  the proof and the simulation ran on one netlist.
* The RTL at commit 48a3ffd, whose reference the equivalence rule writes for
  its list of macros.

Results
-------

All 17 waivers are proved. Times are the checker's own and the whole proof's,
including the tied copy and the RTL's reference::

    17 of 17 waivers proved
    run time: 17 s, 2 proofs at a time
    CAPTURE WAIVERS PROVED

================================  ==========  =========  =======
gate (stuck at 1)                 verdict     checker s  total s
================================  ==========  =========  =======
u_frame.u_cg_din.u_cell           equivalent  1          2
u_field.u_cg_din.u_cell           equivalent  1          2
u_frame.u_row.u_cg_buffer.u_cell  equivalent  1          2
u_field.u_row.u_cg_buffer.u_cell  equivalent  1          2
u_frame.u_col.u_cg_buffer.u_cell  equivalent  1          2
u_field.u_col.u_cg_buffer.u_cell  equivalent  1          2
u_frame.u_row.u_cg_hold.u_cell    equivalent  2          2
u_field.u_row.u_cg_hold.u_cell    equivalent  1          2
u_frame.u_col.u_cg_hold.u_cell    equivalent  2          2
u_field.u_col.u_cg_hold.u_cell    equivalent  2          2
u_frame.u_store.u_cg_held.u_cell  equivalent  2          2
u_field.u_store.u_cg_held.u_cell  equivalent  2          2
u_input.u_cg_entry0.u_cell        equivalent  1          2
u_input.u_cg_entry1.u_cell        equivalent  2          2
u_input.u_cg_write.u_cell         equivalent  1          2
u_readout.u_cg_queue.u_cell       equivalent  2          2
u_decision.u_cg.u_cell            equivalent  1          2
================================  ==========  =========  =======

The verdict lines are in ``tools/excerpts/r48_capture_waiver_proof.txt``.

Seen to fail
------------

``signoff/capture_waiver_detected.txt`` lists ``u_frame.u_cg_port``
stuck at 1, the latest of R44's detections (pattern 88, one pattern of 96).
The proof fails on it in 2 s and names the four flops that differ, the
``mb_ren`` and ``mb_wen`` bits of the frame path's buffer port. R44 saw the
fault in ``mb_wen[0]``::

    differs: u_frame.u_cg_port.u_cell stuck-at-1 at 4 points, all: u_frame.mb_ren[0]$_DFF_PP0_:data,
      u_frame.mb_ren[1]$_DFF_PP0_:data, u_frame.mb_wen[0]$_DFF_PP0_:data, u_frame.mb_wen[1]$_DFF_PP0_:data
    0 of 1 waivers proved
    CAPTURE WAIVERS FAIL

In the default mode the same fault gave no answer after 29 s: the checker
found the point that differs under a guessed pairing but no run from a power
up that reaches it. That is why the proof runs register by register.

The target also failed, as it must, with a missing netlist, with a waiver of a
gate that the netlist lacks (``not run``) and with a one-second time-out
(``time-out``). Each ended in ``CAPTURE WAIVERS FAIL`` and exit 2 from make.

Cross-check with the simulation
-------------------------------

As a check of the method, the same target ran on a scratch list of all 100
faults (each gate stuck at 0 and at 1), written in the build folder from R44's
table. Its verdicts match R44's simulation fault by fault:

================================  ==========  ==============  ==========
faults                            R44         this proof      count
================================  ==========  ==============  ==========
stuck at 0                        detected    not equivalent  50
stuck at 1, not waived            detected    not equivalent  33
stuck at 1, waived                undetected  equivalent      17
================================  ==========  ==============  ==========

The 100 proofs took 123 s, two at a time. The detected stuck-at-1 faults
differ at 1 to 1,857 flops. Eight of them (``u_cg_mx``, ``u_mb0``, ``u_mb1``
and ``u_rc`` of both paths) differ at one flop only, and ``u_ctrl.u_cg`` at
three (``hs_count[1:0]`` and ``mx_en``). R44's patterns detected each of these
nine faults in only two to five of 96 patterns.

Commands
--------

``build/final/6_final.v`` is the copy of the netlist::

    make capture-waiver-proof CAPTURE_PROOF_NETLIST=build/final/6_final.v
    make capture-waiver-proof CAPTURE_PROOF_NETLIST=build/final/6_final.v \
        CAPTURE_WAIVERS=signoff/capture_waiver_detected.txt CAPTURE_PROOF_DIR=build/capture-waiver-proof-detected
    make capture-waiver-proof CAPTURE_PROOF_NETLIST=build/final/6_final.v \
        CAPTURE_WAIVERS=build/crosscheck/all_faults.txt CAPTURE_PROOF_DIR=build/crosscheck/proof

They took 17 s, 3 s and 125 s from ``make`` to its end. With the final
netlist in place, ``make capture-waiver-proof`` needs no argument.

Not proved
----------

* Every waiver is proved, so none is left unproved.
* The proof holds ``scan_en`` low and ``test_mode`` high throughout. In shift
  the test enable opens every gate, so the GATE pin plays no part there.
* Faults other than the GATE pin (the SCE and CLK pins and the stems of the
  enable nets with more than one load) are not covered, as in R44.
* The macros are compared at their pins. A stuck-open gate that changed an
  SRAM pin would differ, and none does.
* Glitches on the gated clocks are not judged (the control rule is off, as in
  every proof with both clocks). Delay faults and the power that a gate stuck
  open costs are not measured.
* The netlist came from the working build, not from a clean checkout.
