R61: input holds, the combined CONTROL write and the BIST fail pin
==================================================================

Three faults at the block's ports were found in the RTL of release 3.4 and
4.1 (commit b9c1666). This run mends them in the RTL, adds directed tests to
the second testbench and shows each test failing on the old RTL and passing
on the new one. The new layouts that the change needs are run R62.

Causes and fixes
----------------

* **Input.** ``mb_input`` framed beats behind a two-entry skid buffer whose
  ``pp_ready`` followed only the skid's room. The framing's own conditions (a
  free macroblock buffer, a first beat held at a stop or after a core reset)
  acted on the skid's head after the beat had moved, so two beats moved in
  every such case. Each beat is now framed in the cycle in which it moves.
  ``pp_ready`` is still a register. At a macroblock boundary with the input
  held or the next buffer full it rises only for a beat waiting on the port
  that may be taken or discarded. The core gives the input a hold-ahead flag
  (the hold, or a STOP being performed), so that the register is low in every
  cycle in which the hold applies. The skid's 82 flops and its two clock
  gates are gone (36,144 cells in synthesis, 409 fewer).
* **Combined write.** ``core_ctrl`` let RELEASE leave the drained state on
  the matrices-valid bit from before the write, while BIST_START in the same
  write cleared that bit. RELEASE beside an accepted BIST_START is now refused
  and sets ERR_MATRIX. The other pairs of CONTROL bits were checked against
  the rule that every bit is judged on the state before the write: STOP and
  RELEASE, MATRIX_VALID and RELEASE, BIST_START and MATRIX_VALID, and
  CLEAR_ERRORS or TOTALS_ARM with any event already follow it.
* **BIST pins.** ``ring_node`` copied the core's fail flag at every
  ``ring_clk`` edge while the synchronized done flag was high. A core reset
  clears the core's flags at once, and done reaches the node two edges later,
  so the pins read done 1 and fail 0 for two edges. The flag is now copied
  once, as the synchronized done rises, and held until it falls.

Tests
-----

The second testbench gained four runs, listed for both configurations
(``make sim-more``). On the RTL at b9c1666 the first three fail:

==============  =================================================================
case            first errors on the old RTL
==============  =================================================================
input_hold a    case a, macroblock 2 behind two full buffers: beat 256 of the
                picture moved at edge 6061 (pp_ready 1), and beat 257 at 6062
input_hold b    case b, the next picture's first beat at the stop: beat 0 of the
                picture moved at edge 10583, and beat 1 at 10584
input_hold c    case c, a picture start after a core reset: beat 0 of the
                picture moved at edge 13708, and beat 1 at 13709
input_hold d    256 beats moved in the hold, then case d: 3 of 5 macroblocks out
input_hold e    the second picture's first beat moved at edge 86279, before the
                stop was answered at 86319, but DRAINED came with 2 of 5
                macroblocks out
combined_write  register 002 reads 0030 after the BIST run, expected 0271, then
                0 of 1 macroblocks out and STATUS still 0232 at the drain
bist_pins       pins read done 1, fail 0 at ring cycles 2 and 3 after the reset
==============  =================================================================

On the new RTL every case passes::

    CHECK case a: macroblocks 2 and 3 held behind two full buffers (372 and 370 cycles), 4 out: ok
    CHECK case b: first beat held 1540 cycles at the stop, coded after RELEASE: ok
    CHECK case c: picture start held 1688 cycles after a core reset, coded after RELEASE: ok
    CHECK case d: first beat held through a core reset in the drained state, 5 macroblocks out: ok
    CHECK case e: second picture held at the stop, 2 out at DRAINED, 5 after RELEASE: ok
    CHECK stop gap: stop waited through the gap, drained after the picture's last macroblock, 3 out: ok

In case a macroblock 2's first beat moved 515 cycles after macroblock 0's
last, when the frame reader released its buffer. The bench reads no internal
signal, since the mutant check's flattened copy renames them, so case a's
windows close where the plan's read rate allows the earliest release (500
and 1,012 cycles after macroblock 0's last beat), and the last few cycles
before the release are not judged.

``make sim-more`` passed 11 of 11 runs and ``make sim-more-planted`` caught
18 of 18, the four new planted runs among them (test plan, Checks seen to
fail). The main bench (``make bench``: lock, design, 16 runs, coverage)
and ``make sim-unit`` passed.

Mutants
-------

The first mutant check on the new RTL passed its bars but left mutant 104,
``pp_valid`` dropped from the parked flag's waiting-beat term. With a stop
pending in an open picture and the input idle with ``pp_mb_first`` and
``pp_pic_first`` high (lines that mean nothing without ``pp_valid``), the
block then parked and drained in the middle of the picture. The stop_gap run
holds those lines high in such a gap and fails on a copy of the RTL with the
mutant (``register 002 reads 0205, expected 0006``). The second check
caught 29 of 30 and 18 of 20, with 11, 93 and 96 left as before (test plan,
Mutants).

Not checked
-----------

* How soon a waiting beat moves once a buffer frees or RELEASE is
  performed. It moves in the next cycle or the one after, by the logic, and
  no run measures it.
* After a core reset beats are discarded every other cycle while the input
  holds, since each one is looked at before ``pp_ready`` rises. No document
  gives that rate.
* A first beat in the middle of a macroblock moves before the input can see
  it, so it is beat 0 of a new macroblock even with a stop pending (plan,
  Input framing). The stop then waits for that picture's end.
* A core reset in the two ``ring_clk`` cycles before the synchronized done
  flag rises clears the core's fail flag while the node copies it. The pins
  can then read done 1 with fail 0 for two edges for a run whose result the
  reset erased.
