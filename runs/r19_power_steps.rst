R19: power and timing at each step of release 2.0
=================================================

Each step below is a new layout from the RTL by ``make layout`` in the working
tree, judged by ``signoff run signoff/mauke_dct.toml --only power,slack`` (with
``electrical`` and ``clocks`` from G3 on) on that layout, about five minutes a
step. Power is sign-off's ``power_mw`` at the workload, measured as for release
1.2. Slack is sign-off's worst over func and bist at the slow corner (setup)
and over every mode at the fast corner (hold). The targets are at most
80.2 mW, setup at least +0.352 ns and hold at least +0.069 ns.

====  ==========================================  =====  =====  ======  ======  ========  ========
step  change                                      total  clock  flops   logic   SRAMs     setup /
                                                  (mW)   tree                             hold (ns)
====  ==========================================  =====  =====  ======  ======  ========  ========
R16   release 1.2, metal ECO on release 1.1       89.08  13.53  37.88   11.96   25.70     +0.195 /
                                                                                          +0.069
G0    release 1.2's RTL, new layout with spares   89.28  13.82  37.92   11.85   25.69     not run
G1    reciprocal and level memory accesses        76.57  13.94  38.95   12.18   11.49     not run
G2    21 clock gates                              66.51  11.46  31.47   12.08   11.49     -0.232 /
                                                                                          +0.078
G3    9 more gates, the BIST compare restated     63.26  9.87   30.37   12.50   10.52     -0.220 /
                                                                                          +0.055
G4    slew bound, setup and hold margins          63.94  9.82   30.12   13.47   10.52     +0.011 /
                                                                                          +0.041
G5    macro clock lead 1.0 ns                     64.10  9.77   30.18   13.64   10.53     +0.783 /
                                                                                          +0.076
G6    capacitance margin                          64.79  10.48  30.21   13.58   10.52     +0.802 /
                                                                                          +0.099
====  ==========================================  =====  =====  ======  ======  ========  ========

The "clock tree" column is sign-off's clock power (buffers and gates), "flops"
its sequential power and "SRAMs" its macro power.

What each step gained
---------------------

* G0 shows that a new layout alone changes nothing: 89.28 mW against 89.08.
* G1 took the reciprocal memories from 4.37 to 0.31 mW each (128 reads a
  macroblock against 512) and the level buffers from 2.13-2.16 to 0.61-0.65 mW
  each (256 writes a path against 512), 14.2 mW in all. The 96 held levels
  and the wider capture of each path added about 1.4 mW of flops and logic
  before they had a gate.
* G2 put 21 gates in front of the decision unit, the input, the read-out,
  the controller, each path's buffer port registers and the SRAM wrappers:
  7.5 mW less flop power and 2.5 mW less clock tree. The decision unit's 698
  flops went from 3.65 to 0.11 mW, behind a gate open in 2.3% of cycles.
* G3 gated the reciprocal wrapper, the held levels and the matrix port
  registers (1.1 mW of flops, 1.6 mW of tree) and gave each idle level buffer
  WEN only with its MEN (1.0 mW of SRAM power).
* G4 to G6 are closure steps. They cost 1.5 mW, mostly buffers on long nets
  and larger clock buffers, which is margin bought with power and not the
  other way round.

Closure
-------

G2 missed setup by 0.232 ns from ``u_frame.u_rc.expected_stage[1]`` to
``bist_fail``: the 64-bit BIST compare, twice as wide as before, hung on the
expected bit's net, and the reduction crossed 370 um behind a nand4_1 (1.76 ns
of slew). BIST words are all ones or all zeros, so the compare now reduces the
word alone and the expected bit picks the reduction.

G3 missed by 0.220 ns from ``u_frame.mx_addr_q[4]`` to ``u_ctrl.hs_rdata[14]``,
the new lane select of a MATRIX read, through an inv_1 driving 154 fF and a
nor2_2 at 1.3 ns of slew. The flow's own timing read the same layouts up to
0.45 ns better on such paths, because the Liberty's 2.5 ns slew limit let
small drivers on long nets pass. G4 bounds slew at 0.8 ns in the flow's
constraints and asks repair for 0.3 ns of setup and 0.15 ns of hold margin.

G4 then read +0.011 ns on ``u_field.u_lv1.u_macro`` to ``a_q[17]``, DOUT
capture behind 5.55 ns of access time, and +0.041 ns of hold into the level
buffers' DIN from the held levels. Both are set by the macro clock branch's
lead, which is DOUT capture's setup margin and the macro inputs' hold margin
at once, and DOUT capture still had 0.19 ns of hold at the fast corner. G5
raised the lead from 0.8 to 1.0 ns.

An attempt between G4 and G5 held each wrapper's capture registers to a 30 um
band along its macro's pin edge. The placer then spread them along the band,
one SRAM output reached 184 fF against its 64 fF limit, and a capture enable
missed by 0.223 ns, so the bands were dropped.

G5 left one SRAM output at 69.1 fF against 64 fF at the slow corner, where
sign-off extracts 12% more capacitance than the flow. G6 has repair keep 20%
of every capacitance limit in hand, and passes slack, electrical and clocks.

Not run at these steps: the rest of sign-off, which run R20 runs on G6's
sources from a clean checkout.
