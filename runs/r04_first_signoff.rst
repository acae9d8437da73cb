R04: first whole sign-off run
=============================

The first whole run (layout at ``ROW_BITS`` 13, commit e0b0952) failed in
five checks. Each had one cause.

=============  ==============================================================  ============================
check          sign-off said                                                   fix
=============  ==============================================================  ============================
bench          reset_ring, reset_both, reset_cdc: "no answer to request"       testbench resends a frame
                                                                               sent in the first cycle after
                                                                               a ring reset
coverage,      failed through the same three runs                              same
gatesim
mutants        "with no mutant on, run test=workload does not pass on the      byte selects by case
               RTL as Yosys reads it ... zigzag 247 ... expected 784887"
crossings      "450 crossings with no [[crossing]] entry"                      six entries
electrical     "13 ports meet logic with no buffer or pad between: scan_in"    buffers after stitching
=============  ==============================================================  ============================

* The ring node is held in reset for two ``ring_clk`` cycles after
  ``ring_rst_n`` rises, through its release synchronizer, so a frame in those
  cycles is dropped. The interface note now says so and the ring host sends
  such a frame again.
* The decision unit summed the picture totals a byte a cycle through
  ``running[8 * step +: 8]``. The mutant analysis's reading of the RTL wrote
  only byte 0, so its totals were the low byte of the real ones. The byte is
  now chosen by a case statement.
* A release while MATRICES_VALID is 0 let the input take macroblocks that
  could never be admitted or drained. It is now refused with ERR_MATRIX.

The kit's extra DRC rules ran on one core for over an hour without ending,
and the run was stopped there. Slack, LVS, IR and the main DRC rules passed.
