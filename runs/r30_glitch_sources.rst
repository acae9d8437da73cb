R30: where release 2.0's glitch power comes from
================================================

Run R26 found that R22's routed netlist draws +18.02 mW (+24.8%) more with
delays than without, over 1024 cycles of the workload from 60,004,882 ps,
almost all of it in the transforms and quantizers of both paths. We took R26's
two runs apart by net and by the register each gate feeds, and timed the
worst structures from the same typical extraction. No run was repeated. Both
steps read R26's folder::

    make glitch-timing GLITCH_RUNS=/var/cache/mauke/glitch/short/checks/glitch \
        SIGNOFF_OUT=/var/cache/mauke/r22-build/signoff/mauke_dct \
        FINAL_NETLIST=/var/cache/mauke/r22-build/flow/results/ihp-sg13g2/mauke_dct/base/6_final.v

``make glitch-timing`` runs ``make glitch-sources`` first. Every power and
toggle figure below is from ``glitch-sources`` (``report.rst`` in
``$(BUILD)/checks/glitch-sources``), and every arrival time is from
``glitch-timing`` (``timing.log`` and the pin tables beside it).

Method
------

* The extra power of a cell is its ``total_w`` with delays less its
  ``total_w`` without, from R26's two per-instance tables. Toggles are the
  SAIF rates times the 7,211 ns window, counted on a gate's output net and on
  a flop's D net, since a flop's internal power follows its D toggles.
* A gate belongs to the register vector that it feeds, by majority over its
  loads, as the power breakdown assigns gates to units. A structure is that
  register group with its bit and lane indices dropped (for example
  ``u_frame.u_row.sum_q``). Shared gates go to one group only, so the
  product bank's intermediate multiples 473 and 1567 land in the logic of 569
  and 1703.
* The accumulator and weight product cones are split by the registers that
  reach each gate through logic. In a lane, a gate reached by both ``sum_q``
  and a product register is the adder, one reached by the products alone is
  the term select and negation, one reached by ``sum_q`` alone is the start
  select, and the rest is the ``product_index`` decode. In the quantizer, a
  gate reached by both ``magnitude_3`` and the reciprocal capture register
  ``u_rc.a_q`` is the multiplier, one reached by ``a_q`` alone is the
  ``rc_q`` select by ``lane_3``, and one reached by ``dc_precision_3``
  without ``a_q`` is the DC level.
* The operand pins are the inputs of adder or multiplier gates driven from
  outside that part. OpenSTA read the design as ``flow/glitch_design.tcl``
  does (typical Liberty, sign-off's SRAM views and the typical SPEF, the
  session that wrote R26's SDF) with sign-off's functional mode constraints
  and no OCV derating, on two threads. Times are given from the clock's
  arrival at the register vector, about 1.2 ns after the clock port.

The structures add up to +17.975 mW. R26's +18.019 mW also holds +0.044 mW of
SRAM power, which is outside this split.

Results by structure
--------------------

=====================================  ==========  ==========  ========
kind (both paths)                      logic (mW)  flops (mW)  total
=====================================  ==========  ==========  ========
transform accumulators (sum_q)         +6.871      +5.321      +12.192
transform product banks (product*_q)   +1.950      +1.559      +3.509
quantizer weight product (product_4)   +0.637      +0.232      +0.869
transform input and output registers   +0.164      +0.273      +0.437
bit counters                           +0.222      +0.143      +0.365
quantizer, other stages                +0.026      +0.066      +0.092
others                                 +0.183      +0.328      +0.511
=====================================  ==========  ==========  ========

===========================  =====  =====  ============  ==========  =======  ==========  ==========  ========
structure                    gates  flops  gate toggles  extra       D ratio  logic (mW)  flops (mW)  total
===========================  =====  =====  ============  ==========  =======  ==========  ==========  ========
u_frame.u_col.sum_q          2660   220    1,130,043     +1,486,857  4.70     +2.011      +1.509      +3.520
u_field.u_col.sum_q          2707   220    1,143,215     +1,376,540  4.44     +1.857      +1.407      +3.264
u_frame.u_row.sum_q          2051   188    894,586       +1,121,304  4.26     +1.506      +1.209      +2.715
u_field.u_row.sum_q          2040   188    892,317       +1,112,198  4.22     +1.497      +1.197      +2.694
u_frame.u_quant.product_4    1109   21     279,209       +249,122    5.56     +0.337      +0.119      +0.456
u_field.u_quant.product_4    1090   21     279,741       +222,700    5.37     +0.300      +0.113      +0.413
u_field.u_col.product569_q   309    23     131,230       +123,830    2.87     +0.205      +0.092      +0.298
u_frame.u_col.product1703_q  272    24     115,422       +110,770    2.75     +0.177      +0.091      +0.268
u_frame.u_col.product569_q   258    23     110,646       +110,850    2.77     +0.166      +0.088      +0.254
u_field.u_col.product1703_q  275    24     117,380       +101,112    2.61     +0.164      +0.083      +0.247
u_frame.u_col.product181_q   205    21     91,838        +90,966     2.93     +0.136      +0.088      +0.224
u_field.u_col.product181_q   198    21     84,711        +85,726     2.61     +0.141      +0.073      +0.214
u_frame.u_row.product1703_q  149    19     64,063        +79,289     3.09     +0.118      +0.085      +0.203
u_field.u_row.product1703_q  169    19     74,678        +76,804     2.72     +0.127      +0.070      +0.197
u_frame.u_row.product569_q   149    18     64,744        +72,288     2.87     +0.108      +0.070      +0.178
===========================  =====  =====  ============  ==========  =======  ==========  ==========  ========

Gate toggles are over the window without delays, and the extra is what the
delays add. The D ratio is the flops' D toggles with delays over those
without. These fifteen structures hold 84.3% of the extra power, the four
accumulators alone 67.8%. By unit, the column transforms add +4.67 and
+4.45 mW, the row transforms +3.54 and +3.48 mW, the quantizers +0.50 and
+0.46 mW and the bit counters +0.18 and +0.19 mW.

Inside the accumulators
-----------------------

========================  =====  ============  =============  ==========
part (four accumulators)  cells  mean depth    extra toggles  extra (mW)
========================  =====  ============  =============  ==========
adder                     4402   14.2 to 15.2  +3,807,285     +4.962
term select and negation  2933   7.2 to 7.6    +1,192,132     +1.763
start select              811    6.7 to 7.3    +84,682        +0.102
product_index decode      1312   4.7 to 5.2    +12,800        +0.044
sum_q flops               816                                  +5.321
========================  =====  ============  =============  ==========

A gate's depth is the longest chain of cells from a register to its output.
The table gives the mean over a part's gates, as a range over the four
accumulators.

The adder's own gates toggle 2.8 to 2.9 times as often with delays, and the
sum_q D nets 4.2 to 4.7 times. Every bit of the sum glitches, bit 0 too (0.52
to 1.35 toggles a cycle in ``u_frame.u_row``), and bits 5 to 19 go from 0.5 to
about 2.2 toggles a cycle. Bit 0 has no carry in, so its extra toggles come
from the addend changing after the sum has.

=====  ===============  ===============  ===============  ===============
lane   u_frame.u_row    u_frame.u_col    u_field.u_row    u_field.u_col
=====  ===============  ===============  ===============  ===============
0      +0.071 mW        +0.103 mW        +0.073 mW        +0.107 mW
1      +0.388           +0.509           +0.405           +0.436
2      +0.315           +0.396           +0.305           +0.372
3      +0.400           +0.642           +0.423           +0.515
4      +0.245           +0.352           +0.229           +0.397
5      +0.449           +0.531           +0.429           +0.468
6      +0.401           +0.463           +0.340           +0.435
7      +0.445           +0.524           +0.490           +0.533
=====  ===============  ===============  ===============  ===============

The lanes differ by how much term select they have. Lane 0 adds the same
product (2896) with the same sign at every index, so its term has no select.
Lane 4 keeps 2896 and only switches the negation, lanes 2 and 6 pick between
two products, and the odd lanes between four.

Timing causes
-------------

Arrival times at the adders' operand pins, in ns from the clock at the lane's
registers (``O`` lines of ``timing.log``). The last column is the same pin
with ``product_index`` cut off, which leaves the data path alone.

=================  ========  ====  ========  ==============  ======  ======================
lane               operand   pins  earliest  median latest   latest  median without index
=================  ========  ====  ========  ==============  ======  ======================
u_frame.u_row 0    sum       41    0.233     0.917           1.451   0.326
u_frame.u_row 0    product   34    0.256     0.287           0.359   0.287
u_frame.u_row 3    sum       52    0.253     1.143           1.411   0.311
u_frame.u_row 3    product   42    0.458     1.497           1.629   0.966
u_frame.u_row 4    product   38    0.330     1.168           1.524   0.447
u_frame.u_col 0    product   50    0.241     0.273           0.356   0.273
u_frame.u_col 3    sum       57    0.227     0.983           1.366   0.297
u_frame.u_col 3    product   57    0.496     1.550           1.919   0.988
u_frame.u_col 4    product   42    0.321     1.203           1.346   0.435
=================  ========  ====  ========  ==============  ======  ======================

The sum side is late only through the start select, which changes the sum
operand when a row or column starts (index 7 to 0 and 0 to 1). In the other
six cycles of eight the sum_q bits reach the adder about 0.3 ns after the
clock. In lanes 1 to 7 the product side settles 1.2 to 1.6 ns after the clock in
every cycle,
because ``product_index`` runs through a buffer tree to the decode of all
eight lanes before the term select and the negation XOR. Without the index,
the products themselves would still arrive 0.44 to 0.99 ns after the clock,
after their fanout to the lanes and the select gates. So each cycle the adder
first sums the new sum_q with the old addend and then, about a nanosecond
later, with the new one. Lane 0, whose operands arrive together, draws a
seventh to a quarter of the glitch power of a lane with a four-way select.

The latest path to lane 3's top bit shows the index path and then the carry
through the adder (``make glitch-timing``, typical, no derating)::

    Startpoint: u_frame.u_row.product_index[2]$_DFF_PP0_
         1    0.227    1.446 ^ u_frame.u_row.product_index[2]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
         4    0.048    1.494 v rebuffer12815/Y (sg13g2_inv_4)
         5    0.061    1.555 ^ rebuffer12814/Y (sg13g2_inv_2)
         7    0.071    1.626 v rebuffer12812/Y (sg13g2_inv_2)
         6    0.082    1.709 ^ _46259_/Y (sg13g2_inv_2)
         6    0.141    1.850 ^ rebuffer13351/X (sg13g2_buf_2)
         7    0.189    2.039 ^ _39341_/X (sg13g2_or2_1)
         7    0.108    2.147 v _47375_/Y (sg13g2_inv_2)
         7    0.149    2.296 v rebuffer15167/X (sg13g2_buf_1)
         1    0.108    2.404 ^ _47811_/Y (sg13g2_a22oi_1)
         1    0.086    2.490 v _47813_/Y (sg13g2_nand2_1)
         1    0.131    2.621 ^ _47814_/Y (sg13g2_a221oi_1)
         3    0.209    2.830 ^ _47815_/X (sg13g2_xor2_1)
    ...
         3    0.153    3.580 ^ _50163_/X (sg13g2_a21o_2)
         2    0.133    3.714 ^ _50189_/X (sg13g2_a21o_1)
         3    0.138    3.852 ^ _50205_/X (sg13g2_a21o_2)
    ...
         1    0.106    4.332 v _50249_/X (sg13g2_xor2_1)
              0.000    4.332 v u_frame.u_row.sum_q[3][23]$_DFF_P_/D (sg13g2_sdfrbpq_1)

The earliest path to the same D pin is sum_q[3][23] itself through two gates,
0.44 ns after the clock. Arrival spread at the D pins (``D`` lines of
``timing.log``):

===========================  ====  ========  ======  ===========  =============
registers                    bits  earliest  latest  mean window  deepest path
===========================  ====  ========  ======  ===========  =============
u_frame.u_row.sum_q          188   0.340     3.153   1.794        31 cells
u_frame.u_col.sum_q          220   0.308     3.287   1.866        32 cells
u_frame.u_quant.product_4    21    0.376     3.204   2.261        28 cells
u_frame.u_row.product1703_q  19    0.516     3.214   1.372        29 cells
u_frame.u_col.product1703_q  24    0.528     3.210   1.126        30 cells
u_frame.u_row.product569_q   18    0.599     3.079   1.152        24 cells
u_frame.u_col.product569_q   23    0.441     3.212   1.101        27 cells
u_frame.u_row.product181_q   16    0.286     2.958   1.272        25 cells
u_frame.u_col.product181_q   21    0.456     3.158   1.190        26 cells
u_frame.u_row.product4017_q  20    0.571     3.126   1.292        28 cells
u_frame.u_col.product4017_q  25    0.415     3.174   1.295        23 cells
u_frame.u_col.product799_q   23    0.425     3.054   0.976        27 cells
u_frame.u_col.product473_q   22    0.448     2.783   0.794        25 cells
u_frame.u_col.product1567_q  24    0.428     2.716   0.825        25 cells
===========================  ====  ========  ======  ===========  =============

The mean window is the mean over bits of latest less earliest arrival. The
field path gives the same picture within 0.15 ns.

The product bank has no select. Every product register is fed from
``input_data`` alone, so its glitches come from the shift-add chains
themselves. The chains three adders deep (181 from 45 from 3, 569 from 473,
1703 from 1567) add +2.80 mW in both paths with 473 and 1567 counted in, and
those two adders deep (4017, 799) +0.71 mW. The latest path to
``u_frame.u_col.product1703_q[22]`` starts at ``input_data[6]`` and passes 30
cells, about half of them ``a21o``, ``a21oi`` and ``o21ai`` carry cells, and
arrives 3.21 ns after the clock.

In the quantizer, the multiplier's two operands arrive together. The
magnitude pins settle at a median of 1.032 ns (latest 1.323), and the weight
pins, after the ``rc_q`` select by ``lane_3``, at 0.986 ns (latest 1.199).
The DC level reaches the output select at 2.31 ns, but it toggles very little
(370 toggles in the window without delays, 398 with). The weight product's
glitching is therefore inside the 12 by 16 multiplier, whose outputs settle
between 0.38 and 3.20 ns after the clock, with the widest mean window of all
the registers timed. Its gates toggle 2.2 times as often with delays and its
D nets 5.6 times.

What this points to
-------------------

* The product operand reaching the accumulator's adder about 1 ns after the
  sum operand, through the ``product_index`` buffer tree, the term select and
  the negation XOR: the largest part of the accumulators' +12.19 mW. If
  every lane glitched like lane 0 (+0.354 mW for the four lane 0s), the
  accumulators would add about +2.8 mW, so about +9.4 mW goes with the late
  operand.
* The carry rippling through the 24-bit and 28-bit accumulator adders, which
  remains in lane 0 with aligned operands: on that estimate about +2.8 mW.
* Shift-add chains in the product bank, where one adder's rippling sum feeds
  the next: +3.51 mW, +2.80 mW of it in the three chains three adders deep.
* Unequal path depths inside the quantizer's weight multiplier, with aligned
  operands: +0.87 mW.
* Not traced: the bit counters (+0.37 mW, the largest part +0.10 mW in the
  ``read_zigzag`` tap select), the transforms' input registers and output serializers
  (+0.44 mW), and the rest (+0.51 mW, of which the reciprocal capture
  registers ``u_rc.a_q`` +0.12 mW).

Not checked
-----------

* The split of the lanes into late operand and carry ripple rests on lane 0
  as the reference. Lane 0's row products are never negative, so its sum
  rises through a row, and it may ripple less than a lane whose sum changes
  sign.
* The operand split is by reach, not by timing. A gate that both operands
  reach counts as adder even where it only combines them.
* The delays come from an OpenSTA session with the same netlist, Liberty and
  SPEF as the one that wrote R26's SDF. We did not read the SDF back. The
  simulator took the maximum of each SDF triple, so the earliest arrivals
  above, which use the minimum, can be a little earlier than in the run.
* Arrival windows are static bounds. They do not show which transitions a
  given cycle makes, and the toggle counts carry R26's own limits (one
  window, one seed, the typical corner, and pulses shorter than a gate's
  delay filtered by the simulator).
* Shared gates go to one structure by majority, so product473_q and
  product1567_q show almost no logic of their own.
* ``make glitch-sources`` was seen to fail on a copy of R26's folder with one
  net removed from ``delay.nets.tsv`` ("1 nets have no toggles in one of the
  runs"), and the timing script on an operand table naming a pin that is not
  in the netlist.
