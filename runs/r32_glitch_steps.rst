R32: glitch power at each step of the transforms' change
========================================================

The plan (section Glitch power) takes three steps against the causes that run
R30 found, each measured in R26's window before the next is judged. Each step
is the RTL of one commit, laid out by the flow from its own synthesis, with
sign-off's typical extraction and power run on that layout, and then measured
by ``make glitch-power`` exactly as in R26 (window 1, 1,024 cycles from
60,004,882 ps)::

    make finish
    signoff run signoff/mauke_dct.toml --only parasitics,power -j 4 --out build/signoff/mauke_dct
    make -j2 glitch-power THREADS=2

Sign-off's zero-delay power at the whole workload comes from the same runs'
power check, split by ``flow/power_breakdown.py``.

Steps
-----

=========================  =========  ==============  ===========  ===========  ======  ========
step (commit)              flops      sign-off power  window 1,    window 1,    share   cells in
                           (synth.)   (workload)      no delays    with delays          synthesis
=========================  =========  ==============  ===========  ===========  ======  ========
release 2.1 (R22, R26)     5,616      63.22 mW        72.76 mW     90.77 mW     24.8%   35,412
operands (89ab569)         5,704      64.39 mW        74.03 mW     87.73 mW     18.5%   34,109
pairs (0927ac0)            5,958      55.22 mW        63.78 mW     73.53 mW     15.3%   37,082
hold (7829bfd, f8e8b65)    5,717      51.63 mW        59.78 mW     69.69 mW     16.6%   36,594
=========================  =========  ==============  ===========  ===========  ======  ========

* Operand registers took the glitch from 18.0 to 13.7 mW, as the late
  operand at the accumulators went away, and cost 1.2 mW without delays, for
  35 flops more a path that still load in every cycle.
* Pairs halved the adds, and the gates hold the operand and accumulator
  registers in the other four cycles. Power fell by 10.6 mW without delays and
  14.2 mW with them, and the glitch by 3.9 mW to 9.8 mW.
* Hold registers loaded once a row took 4.0 mW off the power without delays
  and left the glitch as it was (9.9 mW), so the share rose again.

The last step is the design of the release (the plan review renamed one
signal and changed comments after it, commit 3fb3ebe). Its sign-off power of
51.63 mW is from the layout of commit f8e8b65. The release's own layout of
commit b7c1160 drew 52.93 mW (run R33), which gives the spread between two
layouts of the same logic, about 1.3 mW.

Where the rest comes from
-------------------------

``make glitch-sources`` on the last step's runs (window 1, both paths) puts
the 9.9 mW that remain here:

====================================================  ========
structure                                             extra
====================================================  ========
operand registers and the product trees before them   3.9 mW
accumulators (adders and sum registers)               2.7 mW
quantizers' weight multipliers                        0.9 mW
pair registers, waiting inputs, shared operand        1.3 mW
everything else                                       1.1 mW
====================================================  ========

Half of it (4.9 mW) is the internal power of flops whose D pin sees the
glitches, mostly the operand and accumulator registers. In the accumulators,
frequency 0, whose operands reach the adder together and need no select,
still draws 0.05 to 0.07 mW of glitch, the carry ripple of a 24- or 28-bit
add, and the other lanes 0.07 to 0.09 mW. Frequency 4, whose sign is applied
after its register, draws 0.10 to 0.16 mW (review finding P2).

Two more attempts at 12%
------------------------

The share target is 12% in each window. Two more changes at the named causes
were laid out and measured in the same way:

=====================================================  ==============  ===========  ===========  ======
attempt                                                sign-off power  no delays    with delays  share
=====================================================  ==============  ===========  ===========  ======
every product as one sum of signed powers of two of    52.45 mW        60.65 mW     70.37 mW     16.0%
the pair register, with no shared terms
the same, with frequency 4's own operand register and  52.59 mW        60.85 mW     70.74 mW     16.3%
a start flag for every accumulator
=====================================================  ==============  ===========  ===========  ======

* The products as single sums (for example 4017 as 4096 - 64 - 16 + 1) gave
  synthesis one tree a product, with 38 cells more. The glitch fell by
  0.2 mW, inside the spread between layouts.
* Frequency 4's own register (with its sign in the low bits) and a start flag
  for each lane, against review finding P2, added 108 flops and left the
  glitch at 9.9 mW.

Neither was kept. With these the share stayed at 16 to 16.6% in window 1,
three attempts in all, so the target stands open in ``signoff/pending`` with
the best figure. The rest of the glitch is the carry ripple of the
accumulators and product trees themselves, and the flops that see it. The
only further step at that cause is to register partial sums (carry-save
accumulators, or product trees cut in two). It was not built or measured. A
carry-save accumulator alone doubles 416 sum flops a path. An estimate, not
measured: carry-save accumulators double the 416 sum flops of each path, 832
flops in all, about 3.3 mW at release 3.0's 3.9 uW a flop (22.54 mW over
5,717 flops, run R33), against at most the accumulators' part of the 9.97 mW
of glitch in window 1, about 6.8 mW at release 2.1's two thirds (12.19 of
17.98 mW, run R30), less the glitch of the adder each accumulator still
needs. The step could save a few mW or nothing; only a layout would tell.

Not checked
-----------

* Each step ran once, with one layout and one seed; layouts of the same
  logic differ by about 1.3 mW (above).
* The two attempts' delay runs left output port wires of 3.3 and 7.9 ps, over
  the annotation check's limit of 2 ps then, so their power was measured from
  the finished runs with the simulation steps skipped (``make glitch-power -o
  glitch-sim-zero -o glitch-sim-delay``). The check now allows 10 ps and
  fails on a 20 ps port wire planted in the SDF.
* Window 1 only; the release's figures in both windows are in run R34.
