R08: closure run from a clean checkout
======================================

R07 passed every check, but its build folder had grown over several runs, no
planted fault had shown the project's own checks failing, and the bench had
never seen BIST fail. Before this run the locked limits gained the outline
goal, the bench gained the planted memory faults and the macroblock spacing
check, and the configuration gained three planted faults (closure findings C1
to C4 of the review table).

We cloned commit aa49833 into a fresh folder with an empty build folder and
ran ``make signoff JOBS=8``. It synthesized, laid out the block with
``make finish``, ran the whole sign-off command and then the scan shift,
four-state reset and electromigration checks. The rebuilt DEF is byte for
byte the DEF of R07 (the same SHA-256), so every layout figure repeats.
The run took 14.5 minutes, of which the sign-off command took 12::

  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       2 of 2 items passed, 10 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mauke_dct: 31 passed; not applicable: frozen, rebuilt, levels
  SCAN SHIFT PASS
  RESET X PASS
  EM PASS: worst 50.0% of the DC limit (VSS Metal1 at 359.54, 170.10), at most 56%

==============================  ==============  ==============
figure                          R07             R08
==============================  ==============  ==============
checks passed                   30 (lock N/A)   31
die area (goal 2,986,000 to     2,986,693 um2   2,986,693 um2
2,987,400)
setup, hold (ns)                +0.581, +0.069  +0.581, +0.069
mutants, all and control        97%, 85%        100%, 90%
planted faults caught           none listed     2 of 2 (the
                                                grid fault runs
                                                at release)
bench time, twelve runs         not printed     4.7 s
==============================  ==============  ==============

The two control mutants that the command still counts as survivors are the
frame transpose's context load and the reciprocal capture enable, which the
test plan proves change no port. The kit's extra DRC rules and the density
rules were not run in this run; the extra rules ran on their own (see the
run table). The full output is in ``excerpts/r08_signoff.txt``.
