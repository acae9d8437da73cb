R18: where the power goes in release 1.2
========================================

Release 2.0 starts from the power of release 1.2 at the workload, as sign-off
measured it in run R16: the testbench's sustained run (``+test=workload``,
96 macroblocks of full-rate noise at the finest quantiser step, both paths and
the read-out busy) on the final netlist, with extracted parasitics at the
typical corner (1.20 V, 25 C). Sign-off gave ``power_mw=89.076``. We split
that figure with ``flow/power_breakdown.py``, which reads the run's own
per-instance table (``power/instances.tsv``), the activity it was computed
with and the routed netlist. Registers and macros keep their unit's name;
a gate of logic is counted with the unit whose registers it feeds. The whole
table is in ``r16_power_breakdown.txt``, and ``r16_power_groups.csv`` holds
its groups for the side-by-side table of later runs.

The static IR drop check takes the same per-instance figures at the same
corner (its supply is the typical corner's 1.20 V), so the breakdown at the
IR drop's corner is this one. Leakage is 0.010 mW in all, so every figure
below is dynamic power.

==========================  ========  =========================================
group                       mW        share
==========================  ========  =========================================
flops                       37.88     43% (clock pins: 35.2 mW internal)
SRAMs (12)                  25.70     29%
clock tree buffers          13.51     15% (1,223 buffers; 3 clock gates, 0.02)
logic                       11.96     13% (row and column DCTs 8.5)
leakage                     0.010
total                       89.08     sign-off's power_mw
==========================  ========  =========================================

Sign-off's own split agrees: sequential 37.883, macro 25.699, clock 13.532,
combinational 11.962 mW.

SRAMs
-----

The accesses per macroblock come from the same activity (share of cycles in
which a port's enable and its read or write enable are high, times the run's
580.5 cycles a macroblock). A macroblock is 512 samples or coefficients a
path. "Fewest" is what the data flow needs with the macro's word width.

=====================  =========  ====================  ===========  ===========
instance               mW each    accesses a MB         fewest       cause
=====================  =========  ====================  ===========  ===========
u_*.u_rc (1P 64x64)    4.37       512 reads             128          read per
                                                                     coefficient,
                                                                     half the
                                                                     word unused
u_*.u_tr (2P 256x16)   3.67       512 writes, 512       512, 512     none
                                  reads
u_*.u_lv0/1 (2P        2.13-2.16  256 writes each       128 each     one level
256x32)                           (512 a path), 53-75                a write,
                                  reads                              half-word
                                                                     mask
u_*.u_mb0/1 (1P        0.25       64 writes, 64 reads   64, 64       none (one
256x32)                                                              word for
                                                                     four
                                                                     samples)
=====================  =========  ====================  ===========  ===========

The reciprocal memory is read for every coefficient although a word has
room for four reciprocals of one component, and the level buffers take one
masked write per level although a word holds two levels. The transpose
memory and the macroblock buffers already move each value once.

Flops and clock gates
---------------------

Of 5,408 flops, 3,430 (63%) sit behind the two path gates, which are open in
88.5% of the workload's cycles, and 25 behind the BIST gate. The other 1,953
run on the free clock. An idle flop on a running clock costs about 5.5 uW,
almost all of it in its clock pin. The units on the free clock, with the
share of cycles in which their flops change:

==================================  =====  ==============  ========
unit                                flops  value changes   mW
==================================  =====  ==============  ========
u_decision                          699    0.1%            3.67
u_input                             158    5.7%            0.91
u_readout                           130    6.8%            0.79
u_frame, u_field (own registers)    164    6.5%            1.03
u_ctrl                              81     0.1%            0.48
u_*.u_lv0/1 wrappers                292    2-3%            1.72
u_*.u_mb0/1 wrappers                152    5%              0.84
u_*.u_tr wrappers                   82     17%             0.62
u_*.u_rc wrappers                   76     22%             0.67
==================================  =====  ==============  ========

Together these are 10.7 mW of flops and the part of the clock tree that feeds
them. Behind the path gates, the DCT, counter and quantizer flops change in
20 to 41% of cycles while their gate is open in 88.5%, so a gate of their own
would close seldom.

Plan
----

Each reduction is named at its cause, with the gain expected from the
figures above. None changes function or the 512 cycles a macroblock.

1. Reciprocal memory read once for four coefficients. The four elements of
   a block that the quantizer takes in a row use the same component and
   matrix addresses that differ only in bits 4 and 3, so one 64-bit word
   holds all four. Reads fall from 512 to 128 a path, which is expected to
   save three quarters of 4.37 mW in each path, about 6.5 mW.
2. Level buffers written once for two levels. The eight levels that fill the
   lower halves of eight words are held in registers until their partners
   arrive, and each word is written whole. Writes fall from 512 to 256 a
   path, about 4 mW in all less about 0.5 mW for the held levels.
3. Clock gates in front of the units on the free clock, each gate's enable
   being the OR of its registers' load conditions, with synchronizers left
   on the free clock. The expected saving is most of the 10.7 mW of those
   flops, less where a gate is open often (the read-out and input, about
   half and a quarter of cycles), plus the clock tree behind the gates: about
   8 mW of flops and 2 mW of tree.
4. In the layout: the same floorplan, grid and tree settings as release 1.2,
   whose tree is already sized by the fanout limit of 8. The gates' subtrees
   are built by the tree builder like the path gates' are.

Together these are expected to bring 89.1 mW to about 70 mW, against the
target of 80.2 mW. Items 1 to 3 change the architecture and had one plan
review (``doc/design_review.rst``, section Release 2.0 review).
