R26: glitch power of release 2.0 at the workload
================================================

Sign-off's 63.22 mW for release 2.0 (run R22) comes from a zero-delay run of
the workload, so it holds no glitch power. We ran R22's routed netlist over a
window of the workload twice, once with delays from sign-off's typical
extraction and once without, and measured both as sign-off measures power::

    make glitch-power BUILD=/var/cache/mauke/glitch/short \
        SIGNOFF_OUT=/var/cache/mauke/r22-build/signoff/mauke_dct \
        FINAL_NETLIST=/var/cache/mauke/r22-build/flow/results/ihp-sg13g2/mauke_dct/base/6_final.v

Method
------

* The SDF was written by OpenSTA from ``6_final.v`` with the typical
  Liberty (cells at typ_1p20V_25C and sign-off's own SRAM views) and the
  typical SPEF. It holds 41,911 cells, 162,998 IOPATH, 110,253 INTERCONNECT
  and 107,528 timing check entries. The only drivers without parasitics are
  the 364 open outputs of the spare cells.
* Both runs use the kit's combinational cell models, our SRAM models, which
  the simulator times at their pins, and register and clock gate cells of our
  own (``signoff/glitch_cells.v``). Every register starts at 0.
* The window is 1024 cycles (two macroblocks) from 60,004.882 ns to
  67,215.890 ns. The preprocessor stream is valid throughout, pp_ready is high
  in one cycle of four and lvl_valid in one of two, exactly as in mid-run
  (4096 cycles from 176.05 us gave the same duties), so both paths and the
  read-out are busy.
* The simulator dumps SAIF of the window's nets. Each net's toggle rate and
  duty go onto every pin of the net, with the setters that sign-off uses, and
  ``sta::instance_power`` gives the power of each instance. All 154,543
  connected pins got activity in both runs.
* The grouping is that of ``flow/power_breakdown.py``.

The same measurement on a zero-delay run of the whole workload gave
63.221 mW, which is sign-off's figure, and every group agreed with sign-off's
to 0.02 mW.

Annotation
----------

The simulator matched all 41,911 cells and applied all 162,998 IOPATH
entries, 110,201 INTERCONNECT entries and 96,904 timing checks. Every
instance but the twelve SRAMs was fully annotated, and the SRAMs took their
576 output delays and all 2,764 input wires. The entries left out are of
three known kinds, each counted from the SDF by the rule's check:

=============================================  ======  =====================================
entries not applied                            count   why
=============================================  ======  =====================================
SRAM per-bit setup, hold and width checks      10,624  the SRAM models take 15 checks each
empty rising value of the flops' reset arc      5,672  the reset can only lower Q
INTERCONNECT onto output ports                     52  1.3 ps at most
=============================================  ======  =====================================

The timing checks only report. Four violations came up, none inside the
window: the core reset synchronizer's release at 251 ns (recovery, 8 ps
short) and the ring request synchronizer at 6.2 us and 26.2 us (setup), both
asynchronous by design.

Both runs reached the window's end with no testbench error, so every output
beat compared up to 67.2 us matched. The testbench's end-of-run checks
(totals, beat count, spacing) do not run in a slice.

Results
-------

============  ==========  ===========  ==========  ======
group         zero-delay  with delays  difference  share
============  ==========  ===========  ==========  ======
SRAMs         13.555 mW   13.599 mW    +0.044 mW   +0.3%
clock tree    10.754 mW   10.754 mW    +0.000 mW   +0.0%
clock gates   0.118 mW    0.118 mW     +0.000 mW   +0.1%
flops         33.941 mW   41.862 mW    +7.921 mW   +23.3%
logic         14.387 mW   24.441 mW    +10.054 mW  +69.9%
total         72.755 mW   90.774 mW    +18.019 mW  +24.8%
============  ==========  ===========  ==========  ======

==========  ==========  ===========  ==========  ======
unit        zero-delay  with delays  difference  share
==========  ==========  ===========  ==========  ======
u_frame     30.270 mW   39.391 mW    +9.121 mW   +30.1%
u_field     29.432 mW   38.206 mW    +8.775 mW   +29.8%
clock tree  10.754 mW   10.754 mW    +0.000 mW   +0.0%
u_readout   0.744 mW    0.747 mW     +0.003 mW   +0.4%
top         0.740 mW    0.784 mW     +0.044 mW   +5.9%
u_input     0.463 mW    0.534 mW     +0.071 mW   +15.4%
others      0.352 mW    0.357 mW     +0.006 mW   +1.6%
==========  ==========  ===========  ==========  ======

Almost all of it is in the two DCTs. The row and column transforms' logic
doubles (+85% to +94%), and their registers draw 36% to 40% more, since the
flops' internal power counts every toggle on D. The quantizers add about
half again to their logic and 12% to their flops, and the bit counters about
a quarter to their logic. The SRAMs, the clock tree and the clock gates do
not move, because their inputs come from registers or from the tree itself.

The glitch share at the workload is +24.8% of the zero-delay power. Taken
against sign-off's 63.22 mW, the same share is +15.66 mW, about 78.9 mW in
all. The grid was checked at 63.22 mW. Static drop and current are linear in
power, so at 78.9 mW both grow by a quarter, and the worst electromigration
element, just under its 56% target at 63.22 mW, would pass it. The full
report is ``$(BUILD)/checks/glitch/report.rst``.

Attempts
--------

* The first delay-annotated run took the typical value of each triple, which
  OpenSTA leaves empty, so 647,742 values were empty and the run had no
  delays at all. It passed the whole workload in 20 minutes. The rule now
  takes the maximum and its check fails on that log.
* With real delays and the kit's register models, the whole netlist went
  unknown at time zero, because the kit's flop turns unknown when its clock
  pin leaves X while its data is still X. lvl_valid was unknown from
  46,044 ns, as in a zero-delay run without start values. The simulator's
  start-value options did not help, so our own register and gate cells stand
  in for the kit's in both runs.
* A window of 4096 cycles from 176.05 us would have needed about 70 minutes
  at that rate, and its run was stopped after 55 to keep to the time box. Its
  zero-delay half passed and gave the same port duties, so the rule's window
  is the shorter one above.

Not checked
-----------

* The simulator drops pulses shorter than a gate's delay, and counts every
  pulse that passes as a full swing. Partial swings on the filtered pulses
  are not counted, and the SRAMs' internal glitching is outside their models.
* One window, one seed, the typical corner only. The slow corner's longer
  delays would widen the glitch windows.
* The power grid, IR drop and electromigration at 78.9 mW.
* The make rule's planted fault: one CELLTYPE changed in the SDF, on a short
  window, failed the annotation check (``tools/excerpts/r26_sdf_annotation.txt``).
