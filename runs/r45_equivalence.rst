R45: equivalence of the test enable ECO
=======================================

Release 3.3 drives the clock gates' test enable from ``scan_en`` alone, where
release 3.2 drove it from ``scan_en | test_mode``. The RTL carries the change
in ``rtl/mauke_dct.sv``, and the routed database gets it in metal: the OR cell
``_32009_`` of release 3.2 takes ``scan_en`` (net ``net11685``, two inverters
after the port's buffer) on both inputs, where its input A was on
``test_mode`` (``net7334``). The two routed netlists differ in that one line.

We proved the ECO's routed netlist against the new RTL and against release
3.2's routed netlist, and ran two comparisons that must fail. The equivalence
checker and its verdict lines are in ``tools/excerpts/r45_equivalence.txt``.

Inputs
------

* The ECO's routed netlist, ``6_final.v`` of the working build's
  ``make test-enable`` stage (SHA-256 6571e63e...4b82f).
* Release 3.2's routed netlist, ``6_final.v`` of the row filler variant of
  run R41 (SHA-256 cc155e00...dfbdfd). ``make release-3.2`` was not run here,
  so ``R32_NETLIST`` named a copy of it.
* The new RTL and its synthesis at commit 9ee1629 (``make synth``, 13 s),
  whose netlist has the same SHA-256 as the working build's (c9134a05...b9e3).

Both netlists were copied into the build folder, and every rule ran from
commit a1cb2b7 with no change to tracked files, at most two proofs at a time
and four threads each.

Results
-------

In function and in capture the routed netlist is equal to the new RTL. In
capture (``test_mode`` high, ``scan_en`` low) the clock gates now follow
their own enables, as the RTL says. Against release 3.2's routed netlist,
with ``test_mode`` low and ``scan_en`` free, the two are equal at all 31,875
points, among them the 29,025 register input pins, scan inputs included, and the
eight ``scan_out`` bits, so the chains and the shift path are unchanged.

=========================================  ==================================  ==============  ========
comparison                                 held inputs                         verdict         time (s)
=========================================  ==================================  ==============  ========
ECO netlist against the new RTL, function  ``scan_en`` 0, ``test_mode`` 0      equivalent      24
ECO netlist against the new RTL, capture   ``scan_en`` 0, ``test_mode`` 1      equivalent      25
ECO netlist against the new RTL            ``scan_en`` 0                       equivalent      20
ECO netlist against release 3.2's          ``test_mode`` 0 (``scan_en`` free)  equivalent      1
ECO netlist against release 3.2's          ``test_mode`` 1 (``scan_en`` free)  not equivalent  13
release 3.2 against the new RTL, function  ``scan_en`` 0, ``test_mode`` 0      equivalent      24
release 3.2 against the new RTL, capture   ``scan_en`` 0, ``test_mode`` 1      not equivalent  86
synthesized netlist against the new RTL    none                                equivalent      12
=========================================  ==================================  ==============  ========

Times are the checker's own. The third row is the former ``equiv-final``
setting, with ``test_mode`` free, and it passes as well. Against the RTL the
checker compares 2,992 points (78 outputs, 2,764 macro pins and 150 register
inputs), with the registers free, and the netlist holds 11 registers more than
the RTL's 5,814. The proof of the two routed netlists took about a second, as
they differ in one connection.

Expected differences
--------------------

With ``test_mode`` high and ``scan_en`` free, release 3.2's clock gates stay
open while ``scan_en`` is low and the ECO's follow their enables. The checker
found the difference at ``scan_out[0]`` in frame 2 of its trace, listed the
inputs of all 50 clock gates as the points that differ, and named the changed
cell::

    Found difference for PO: scan_out[0] (index 0)
    diagnosis: points that differ, with registers paired by name or behaviour (50): u_cg_mbist.u_cell:input, u_ctrl.u_cg.u_cell:input, u_decision.u_cg.u_cell:input, u_field.u_cg.u_cell:input and 46 more
    diagnosis: suspect: _32009_ (sg13g2_or2_2) net _01202_, should be the golden's _01202_; a change here can mend all
    Verdict: NOT-EQUIVALENT (exit 1)

This comparison is a documented command in the Makefile beside
``equiv-release-3.2``, not a target, since it must fail.

``make equiv-final-capture`` on release 3.2's routed netlist failed as it
must, after 86 s. It listed the inputs of the 50 clock gates again and named
the same cell, whose output should be 0::

    Found difference for PO: u_frame.u_tr.u_macro.A_DIN[15] (index 0)
    diagnosis: suspect: _32009_ (sg13g2_or2_2) net _01202_, should be 0; a change here can mend all
    Verdict: NOT-EQUIVALENT (exit 1)

The function run on the same netlist passes, so the capture run is the one
that tells the two releases apart.

Commands
--------

``NET`` is the copy of the ECO's netlist and ``R32`` that of release 3.2's::

    make -j2 equiv-final FINAL_NETLIST=$NET
    make equiv-release-3.2 FINAL_NETLIST=$NET R32_NETLIST=$R32
    make equiv EQ_NETLIST=$NET EQ_REF=$R32 EQ_CONSTANTS='{test_mode: 1}' EQ_DIR=build/equiv-r45/release-3.2-capture
    make equiv-final-capture FINAL_NETLIST=$R32 EQ_FINAL_DIR=build/equiv-r45/r32-against-rtl
    make equiv-final-function FINAL_NETLIST=$R32 EQ_FINAL_DIR=build/equiv-r45/r32-against-rtl
    make equiv EQ_NETLIST=$NET EQ_SCAN=1 EQ_DIR=build/equiv-r45/test-mode-free
    make equiv

The whole set took 2 minutes 26 seconds of wall time.

Not checked
-----------

* ``scan_en`` free against the RTL. The RTL has no scan muxes, so with
  ``scan_en`` free every register would differ by construction. The path
  from ``scan_en`` into the gates is covered by the comparison with release
  3.2's netlist above and by ``make scan-shift``, which was not run here.
* ``test_mode`` switching while the netlists run. Each proof holds it at one
  value, apart from the third row, which leaves it free with ``scan_en`` low.
* Glitches on clocks and resets. Both clocks are listed, so the control rule
  is off in every proof.
* The proofs are one way (mode ``replace``): every power-up of the netlist
  acts as one of the golden.
* The inputs were not rebuilt from a clean checkout. The ECO's netlist came
  from the working build and release 3.2's from run R41's build.
