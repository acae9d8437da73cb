R20: first clean sign-off of release 2.0
========================================

A clean checkout of commit 328421d went through ``make signoff
SIGNOFF_FLAGS=--record`` (31 minutes). The layout was the same as step G6 of
run R19, and 29 checks passed, among them slack (+0.802 ns setup, +0.099 ns
hold), electrical, clocks, power (64.794 mW), IR, DRC, LVS, equivalence,
gate-level BIST and mutants. One check could not run::

    ERROR rtl          0 of 1 items passed, 129 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
    SIGNOFF FAIL mauke_dct (not signed off): 29 passed; failed: rtl

The RTL reader of sign-off's RTL check built ``u_input.entry``, the input's
two skid entries, as a memory: an unpacked array written in two processes,
one on each entry's new gated clock, which its memory mapper could not turn
into registers. The held levels of the level store, an unpacked array written
at a run-time index, were a second memory of the same kind. Both became packed
vectors (commit 3b5461d), which the reader keeps as registers, and
``signoff run --only rtl`` then passed. Synthesis and the testbenches had
treated both as registers all along, so nothing else changed.

The make rule stopped at the failing command, so the project's own checks did
not run on this build. Run R21 repeats the whole run on the fixed RTL.
