R01: first synthesis and the choice of ROW_BITS
===============================================

The first synthesis of the full top ran at ``ROW_BITS`` 15, at the slow corner
(1.08 V, 125 C) with the technology LEF for wire estimates, registers kept as
written, and the functional constraints. The same RTL was then synthesized at
13, 14 and 16 with a changed copy of the package.

========  ===========  ======  =========  ==============
ROW_BITS  logic cells  total   registers  estimated slack
========  ===========  ======  =========  ==============
13        34,142       35,229  5,465      +0.02 ns
14        34,704       35,726  5,512      +0.13 ns
15        35,161       36,198  5,560      +0.17 ns
16        35,839       36,892  5,609      +0.15 ns
========  ===========  ======  =========  ==============

Logic cells leave out buffers, ties and macros. Each step of ``ROW_BITS`` moves
the count by about 560 cells, so no value reaches 32,000. Keeping every
register as written (which the sign-off RTL comparison needs) costs about 9%:
with registers free to merge, ``ROW_BITS`` 15 gave 32,241 cells.

The plan sets ``ROW_BITS`` to the value whose count comes nearest 32,000, which
is 13. Every value from 13 to 16 meets the DCT accuracy requirement of the
plan (peak error 1, overall mean squared error at most 0.061), so the choice
costs no requirement.

The estimated slack is the synthesis tool's estimate of the layout (wires,
clock tree, port buffers), not a placed result. Its worst paths were the
column DCT's product and accumulate and the quantizer's second multiply, at
25 to 31 cells of depth. The estimate at 13 (+0.02 ns) is noise-level against
the others, and placement decides.
