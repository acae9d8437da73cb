Verification plan
=================

The top-level testbench ``mauke_dct_tb`` (``tb/mauke_dct_tb.sv``) checks
``mauke_dct`` through its ports and registers alone. It was written from the
plan and the interface note, without reference to the RTL's internals. Every
level that leaves the block is compared with the reference model's cases in
``tests/cases``, and every rule of the interface note that a port can show is
checked as it happens. The block stands once, as ``dut``, with no parameter
override and no hierarchical reference. The bist run names macros only as
text, by the instance paths that the plan gives them, for the memory models
below.

Testbench
---------

The bench has four parts that run side by side, and a test sequence that
drives them.

* Clocks and resets. ``clk`` runs at the period given by ``+period_ns``
  (7.042 ns in sign-off). ``ring_clk`` runs at 50 ns and starts 11.3 ns late,
  so that its edges walk across the ``clk`` cycle. Both resets are asserted at
  arbitrary instants, away from either clock edge.
* Preprocessor driver. It takes beats from a queue of case lines and extra
  beats, raises ``pp_valid`` and holds the beat until ``pp_valid`` and
  ``pp_ready`` meet at a rising edge. While it has no beat, ``pp_data`` and the
  flags carry random values. In random mode it inserts single gaps, bursts of
  1 to 200 beats with gaps of up to 100 cycles, and long gaps of 20 to 200
  cycles, changing mode every 200 to 2,000 cycles.
* Packer monitor. Every beat with ``lvl_valid`` high is taken and compared
  with the next expected line of ``expect.hex``: ``lvl_data``,
  ``lvl_dct_type`` and ``lvl_mb_first`` on every beat, and ``lvl_qscale``,
  ``lvl_slice_first`` and ``lvl_pic_first`` on first beats. A beat with no
  macroblock expected is an error. In random mode ``lvl_ready`` is held high,
  high 90%, 50% or 10% of cycles at random, in runs of 10 to 300 cycles high
  and 50 to 600 low, or toggled every cycle, changing mode every 300 to 3,000
  cycles.
* Ring host. It drives ``ring_in_*`` and reads ``ring_out_*`` at the falling
  edge of ``ring_clk``, half a cycle from the block's edge. An access sends a
  request with hop 0 and repeats it after every answer with retry set, until
  the answer comes without retry. Every answer must come in the cycle after
  its request, with the request's hop, write and address fields, and a write
  must be answered with its own data. No answer within eight cycles, or
  retries beyond 64 requests, is an error, except while a ring reset that the
  test applied is in progress.

The macros run on our own SRAM models (``tb/sram_models.sv``) in place of
the kit's, in sign-off as well. At their pins they behave as the kit's
models, and each can hold one fault that the bench sets and clears through
variables of the package ``sram_fault_pkg`` (``tb/sram_fault_pkg.sv``). A
model finds its macro by its own instance path (``%m``), which names the
macro in the RTL and in both netlists. Three kinds of fault are modelled:

* a stuck cell, one bit of one word, whose writes are lost and whose reads
  return the stuck value,
* an address decoder fault, where every access to one word reaches another
  word instead,
* a coupling fault, where a change of one cell sets the same bit of another
  word to a given value.

The unit testbench ``tests/unit/sram_models_tb.sv`` (``make sim-models``)
runs each of the four models beside the kit's model with random stimulus in
functional and BIST mode and compares the outputs at every clock edge, with
no fault planted. It then plants each kind of fault in each model and
requires that pair to differ, and every other pair to stay equal. It was seen
to fail on a copy of the models whose port B write-through returned the old
word, and on one whose BIST mux ignored BIST_BM.

Register routines on top of the host write the settings, load a reciprocal set
(128 MATRIX words and read-back of four of them), write MATRIX_VALID, RELEASE
and STOP, poll STATUS, and read the totals. A schedule records, for each
picture sent, where its beats start in the driver's count and where its
macroblocks start in the expected output, so that a drain, a reset or a lost
picture can be matched to the picture it ends.

A picture is coded the way a host would run the block:

1. In the drained state, write NEXT_SETTINGS, load the picture's reciprocal
   set if another set is loaded, and write MATRIX_VALID if the matrices are
   not valid.
2. RELEASE, then STOP once the picture's eighth beat has been taken, so that
   the stop lands inside the picture. STATUS must then show STOP_PENDING.
3. Poll STATUS for DRAINED. The monitor must be at the end of a picture, and
   TOTAL_ZIGZAG, TOTAL_ALT, TOTAL_MBS and ACTIVE_SETTINGS must equal that
   picture's line of ``pictures.hex``.

The pictures run also codes pictures back to back. It writes each picture's
settings while the picture before it is coded, and reads the finished
picture's totals, and ACTIVE_SETTINGS of the next, while the next one runs.

Expected data
-------------

``model/gen_cases.py`` writes four cases from the reference model, in the
format of the cases' README. The bench reads them with ``$readmemh`` and takes
the lengths from ``case.hex``.

====================  ============  ========  ========  ====================================================
case                  macroblocks   pictures  sets      content
====================  ============  ========  ========  ====================================================
``workload``          96            1         1         noise at quantiser_scale_code 1, four slices
``pictures``          50            6         2         natural and interlaced content, every settings field
                                                        in use, qscale codes 0 to 31, picture 0 without a
                                                        picture-end flag, frame_pred_frame_dct in pictures
                                                        1 and 3, pictures 4 and 5 of one macroblock
``extremes``          60            7         3         flat, checkerboard, stripe and single-basis blocks,
                                                        unit luma and heavy chroma weights, designed blocks
                                                        with every run-level pair of both tables
``stop_last``         12            2         1         two short pictures with picture-end flags
====================  ============  ========  ========  ====================================================

In the pictures case ``frame_pred_frame_dct`` is set in pictures 1 and 3 and
clear in pictures 0 and 2, so it changes between any two neighbours. Field
would have won in 13 macroblocks of pictures 1 and 3, so forcing frame changes
their output and both totals. In every picture of 12 macroblocks, field wins
or would win in at least two macroblocks after the fourth, so a setting that
took effect in mid-picture would show. Picture 4 is one macroblock for which
frame costs less than field under both scans, so it codes the same with the
bit set or clear. Picture 5 is one interlaced macroblock with picture 4's
settings and reciprocal set, so the two can alternate at full rate with no
write between them. Their zigzag totals (645 and 1,024) and alternate totals
(675 and 1,061) differ in the low words, while the high words (0) and
TOTAL_MBS (1) are equal. ``test_model.py`` checks these properties of the
case.

Every picture starts with a slice, so its levels, dct_types and totals do not
depend on what came before. A picture may therefore be sent again, skipped
after a reset, or sent alone, and the expected output is still the model's
output for that picture. Beats that the block must discard (framing errors,
beats after a core reset) produce no output, so the expected output of those
runs is a known run of whole pictures.

Runs
----

Each run is one ``+test=NAME`` entry of the design description, with
``+seed=N`` where it draws random numbers.

.. list-table::
   :header-rows: 1
   :widths: 12 30 40 18

   * - run
     - drives
     - checks
     - covers
   * - workload
     - Case workload, ``pp_valid`` always high, ``lvl_ready`` high, stop
       two macroblocks before the end.
     - Every beat, the totals, macroblocks 512 cycles apart; prints
       ``FIGURE cycles_per_mb``.
     - R9, the power workload, plan section Admission
   * - backpressure
     - Case pictures, random ``pp_valid`` gaps and bursts, random
       ``lvl_ready`` in six modes.
     - Every beat, totals per picture, the four-beat rule after every fall
       of ``lvl_ready``.
     - plan section Read-out
   * - pictures
     - Case pictures. Pictures 1, 0 and 1 back to back with ``lvl_ready``
       high, then 2 and 3 back to back with random ``lvl_ready``, each
       picture's settings written while the picture before it is coded, so
       that ``frame_pred_frame_dct`` rises and falls between pictures. Stop
       and drain between these groups, settings and matrices changed in the
       drained state; matrix write and read, MATRIX_VALID and BIST_START
       while running. After the first group, 0xFFFF written to
       NEXT_SETTINGS, and the complement of the value read to
       ACTIVE_SETTINGS and TOTAL_ZIGZAG_LO. A NEXT_SETTINGS write that
       toggles ``frame_pred_frame_dct`` swept across the start of
       picture 4. Then pictures 4 and 5 alternate at full rate with one
       read of the totals against each picture end, swept across the read.
       Last, pictures 2, 3 and 2 at full rate while the host reads the
       totals back to back and repeats every rejected read.
     - Every beat and ``lvl_dct_type``; totals per picture, read while the
       next picture runs; NEXT_SETTINGS and ACTIVE_SETTINGS read back after
       each write in mid-picture; in the sweep, the picture takes the old or
       the new word and the next one the new; macroblocks 512 cycles apart
       in the first group; the four-beat rule in the second; NEXT_SETTINGS
       reads 0x003F after 0xFFFF, and the writes to the read-only registers
       change neither them nor NEXT_SETTINGS; ID, CONTROL and
       unlisted addresses; hop handling; a different request waits for the
       access in progress; ERR_MATRIX, ERR_BIST, CLEAR_ERRORS and an error
       set in the same write; STOP with RELEASE; a cancelled stop; dropped
       writes leave the reciprocals unchanged; TOTALS_ARM with CLEAR_ERRORS
       sets TOTALS_STABLE, and STOP, RELEASE, BIST_START, MATRIX_VALID and
       CLEAR_ERRORS leave it at 1; a stop that completes with picture 0
       open clears it, and the read after the stop gives picture 0's totals
       on its first pass. In the totals sweep, every set that mixes two
       pictures is rejected, every accepted set is one picture's, and the
       reads run through the five classes in order. In the loop, the read
       after a rejected one is accepted, and every accepted set is the last
       picture closed before its TOTALS_ARM.
     - R2, R6, R7, S5, plan section Decision and totals, interface sections
       Registers, Picture totals and Where requests meet
   * - bist
     - Reciprocal load and BIST on an idle block; RELEASE without a
       reload, refused; reload and release; a read of the totals in the
       drained state; stop while the next picture's first beat is offered,
       a read of the totals, then BIST, reload and release. Then one BIST
       run for each fault: a stuck cell in each of the 12 macros, an
       address decoder fault in each of the 12, and a coupling fault in one
       macro of each of the four types (frame mb0, field tr, field rc,
       frame lv1). Last, a BIST run with the fault cleared.
     - Read-back of all 128 words; BIST_RUNNING, BIST_DONE, BIST_PASS,
       BIST_FAIL; requests during BIST dropped; zeros after BIST;
       ``bist_done`` and ``bist_fail``, also across a ring reset and a core
       reset; RELEASE without valid matrices refused with ERR_MATRIX and
       nothing admitted; the next picture exact. After each faulty run,
       BIST_DONE without BIST_PASS, BIST_FAIL with the faulty macro's bit
       and no other, ``bist_done`` and ``bist_fail`` high; after the last
       run, BIST_PASS, BIST_FAIL zero and ``bist_fail`` low. STATUS 0x0201
       after reset; TOTALS_STABLE kept at 0 through the reciprocal load,
       MATRIX_VALID, the BIST run, the requests dropped during it,
       CLEAR_ERRORS and the refused RELEASE, and kept at 1 through the
       last 30 BIST runs; the drained reads give the finished picture's
       totals on their first pass.
     - R1, R7, S1
   * - reset_core
     - Case pictures, pictures 3, 2, 0, 1 and 4. ``rst_n`` alone for
       200 ns, 50 beats into an input macroblock of picture 3 with
       NEXT_SETTINGS written to 0x003F before it, and 100 beats into a
       read-out of picture 0. Before the first reset, one whole read of the
       totals and one that the reset cuts after TOTAL_ZIGZAG_HI.
     - Beats discarded up to the next picture start without ERR_ALIGN;
       registers cleared, NEXT_SETTINGS (read in the first ring cycle) and
       ACTIVE_SETTINGS included; no beat taken in the first cycle;
       reciprocals kept (MATRIX_VALID alone), then reloaded; picture 2
       coded with the settings written after the reset; pictures after the
       reset exact. The whole read is accepted with zeros; the cut one ends
       with STATUS 0x0201, so it is rejected; STATUS reads 0x0201 again
       once the discard is over, and a read then is accepted with zeros,
       TOTAL_MBS included.
     - R3, S3
   * - reset_ring
     - ``ring_rst_n`` alone for 200 ns inside a NEXT_SETTINGS write, a STOP
       and a read, with pictures running.
     - Write performed at most once (old or new value); STOP performed once
       or repeated; the core keeps coding and its pending stop; access in
       the first ring cycle.
     - R3
   * - reset_both
     - Start without reset from junk input and ring frames, then both
       resets for 200 ns; later both resets at a random cycle of a picture,
       with random traffic and ring reads.
     - Access in the first ring cycle after both resets; no ERR_ALIGN from
       the discard; pictures after the reset exact.
     - R3
   * - reset_cdc
     - One ring access at a time, no traffic; core reset at each ``clk``
       cycle of a write, ring reset in each half of each ``ring_clk`` cycle
       of a write and of a BIST start.
     - Every access completes with the right data; a reciprocal write is
       performed with its data and not repeated after a later write;
       NEXT_SETTINGS old or new; BIST run once or not at all, never twice.
     - R3
   * - extremes
     - Case extremes.
     - Every beat, totals per picture.
     - plan sections Forward DCT and Quantization
   * - stop_last
     - Case stop_last; stop during picture 0 with the preprocessor idle
       after it; stop after picture 1's last macroblock was taken.
     - Drained and parked after the picture-end macroblock, no further
       output, totals, picture 1 after release.
     - S4
   * - align
     - Case pictures, picture 0 with three stray beats and first beats at
       beats 1, 50 and 127 of a macroblock.
     - ERR_ALIGN after each error, cleared by CLEAR_ERRORS; the picture and
       the next one exact; totals count whole macroblocks only.
     - plan section Input framing

The workload run prints ``FIGURE cycles_per_mb``, the mean spacing of the
first beats of macroblocks 2 to 95 of its one picture. The goal needs at most
512.6 cycles (142 MHz over 277,000 macroblocks/s). With neither the input nor
the packer stalling, the plan admits macroblocks without a bubble, so the run
also fails when any two of these first beats are not exactly 512 cycles
apart. The pictures run applies the same check to every pair of neighbouring
macroblocks inside each picture of its first group. It does not judge the
spacing across a picture boundary, which the plan does not fix.

The settings sweep in the pictures run needs a picture start whose admission
cycle the bench controls. With the core running and idle, the first 127
beats of picture 4 are taken, and NEXT_SETTINGS is written from a ring edge
on. The last beat follows a chosen number of ``clk`` edges after that ring
edge, so the macroblock completes and is admitted at that offset. The offset
grows by one cycle a step, from 0 until the picture has taken the new value
three times running. After a step in which the picture kept the old value,
picture 4 is sent once more without a write. In simulation the picture took
the old value up to offset 7, and a probe of the core, kept outside the
repository, showed that at offsets 6 and 7 the write completed in the
admission cycle. The ports cannot tell such a step from a write one cycle
later, so the run checks what they can show: the picture takes exactly the
old or the new word, the picture after one that kept the old word takes the
new one, NEXT_SETTINGS reads the new one, and both outcomes occur. Picture 4
codes the same either way, so its output is checked as usual.

The totals sweep in the pictures run places a picture end at every point of
the host's read of the totals (interface note, section Picture totals):
TOTALS_ARM, the five TOTAL_* words, then STATUS. Pictures 4 and 5 alternate at
full rate, so a picture is closed every 512 cycles, and the host runs one read
against each end. A read starts at a ring edge, and 512 cycles are 72.11 ring
cycles, so each read can start 5.50 ns earlier than the one before, counted
from the first beat out of the picture whose end it straddles. That is less
than one ``clk`` cycle, so the end walks through the read one cycle or less at
a time. The first read starts about 150 ns after that beat, where the end
comes before the arm, and the sweep stops six reads after the end has passed
the STATUS read. It took 361 reads in simulation, about 185,000 cycles. A read
takes 2.1 us and these loads come 3.6 us apart, so the sweep does not repeat
its rejected reads (interface note, same section). The loop after it does.

The high words of both pictures are 0 and TOTAL_MBS is 1, so a read is told
by its two low words and by TOTALS_STABLE. "Old" is the picture before the
end, "new" the picture that ends.

=========  ==============  ===============================  =====================================  =====
class      TOTALS_STABLE   TOTAL_ZIGZAG_LO, TOTAL_ALT_LO    picture end                            reads
=========  ==============  ===============================  =====================================  =====
before     1               new, new                         before the arm's cycle                 28
armed      0               new, new                         from the arm's cycle to the first      54
                                                            read
split      0               old, new                         from the first read's cycle to the     109
                                                            third read
late       0               old, old                         from the third read's cycle to the     164
                                                            STATUS read
after      1               old, old                         in the STATUS read's cycle or later    6
=========  ==============  ===============================  =====================================  =====

The run fails on a set that mixes the two pictures and reads TOTALS_STABLE 1,
on a word of neither picture, on a word of the old picture read after one of
the new, and on STATUS bits other than MATRICES_VALID and TOTALS_STABLE. It
also fails when a read does not start earlier than the one before by less
than a ``clk`` cycle, when the accesses of a read are not spaced as in the
first read, when a class is missing or the classes come out of this order,
and when the armed, split or late reads do not span the time between the
first requests of the accesses that bound them (300, 600 and 900 ns) within
one ``clk`` cycle at either end. Every accepted set is therefore the totals
of the last picture closed before the arm, every set that a load interrupted
is rejected, and the flag covers the whole read from the arm to the STATUS
read.

The ports cannot tell which read had the end in the arm's cycle, or in the
STATUS read's cycle. A probe of the core, kept outside the repository,
recorded the ``clk`` edge of every access and of every load of the totals.
Every offset of the load from the arm, from 22 cycles before it to 259 after
it, occurred. The 29th read had the load in the arm's cycle and read
TOTALS_STABLE 0, and the 356th had it in the STATUS read's cycle and read 1.
TOTALS_STABLE read 0 in exactly the reads whose load came from the arm's
cycle up to the cycle before the STATUS read, and the reads with the load in
the cycle of TOTAL_ZIGZAG_LO or TOTAL_ALT_LO returned the old word there.

The loop that closes the pictures run codes pictures 2, 3 and 2 at full rate,
whose loads come 6,144 cycles (43 us) apart, and reads the totals back to
back, repeating every read that returns TOTALS_STABLE 0, as host software
does. Two reads take 4.3 us, so the read after a rejected one must be
accepted. The bench takes a picture as closed from the first beat out of its
last macroblock, within 100 ns either way, and an accepted set must be the
totals of the last picture so closed before the read's TOTALS_ARM. The loop
ends once picture 2's second totals are accepted. In simulation it ran 64
reads, three of them rejected and each followed by an accepted one.

The reset_core run sends picture 3 first, so that ACTIVE_SETTINGS (0x003A)
is not zero when the first reset clears it. Picture 2 follows with 0x0015,
which differs from both 0x003A and the pending 0x003F in
``frame_pred_frame_dct``, and uses the same reciprocal set, so the run still
shows that the reciprocals survive the reset.

The reset_cdc sweeps are sized from a measured write. The core reset is
asserted 1.3 ns after each ``clk`` edge from the edge that samples the first
request to 30 cycles past the answer, which takes in the return of the
four-phase handshake. The ring reset is asserted 7 ns after each rising and
each falling edge of ``ring_clk`` over the same span and three cycles more.

Second testbench
----------------

``mauke_dct_more_tb`` (``tests/top/mauke_dct_more_tb.sv``) is a second bench
of the same block, written from the plan and the interface note and working
through the ports, except in the gates run, which counts the edges of each
clock gate (section Clock gates). It places at the ports two rules of the
totals read that the first bench cannot, and it puts traffic where the clock
gates of release 2.0 will close and open: at the decision, the input, the
read-out, the control unit, each path's own registers and the SRAM wrappers,
and at the new access patterns of the reciprocal memory and the level
buffers.
That release changes no port, register or timing at the ports, so the bench
runs unchanged on today's RTL and on the new one. It reads the ``pictures``
case and compares every level beat and every totals read with it.

``make bench-more`` runs it in the simulator, in CI right after the bench,
and then runs each line of ``tests/top/planted.txt``, which must fail with
its own error. The sign-off configuration lists the bench under
``[[extra_bench]]``, so that the coverage and mutant checks build it in
Verilator and count its runs.

Its ring host, preprocessor driver, packer monitor and port rules are those
of the first bench (sections Testbench and Assertions), with two
differences. ``lvl_ready`` follows a plan of points instead of random modes:
from a chosen beat of a chosen macroblock on, a point holds it low, or
toggles it in a fixed pattern, for a number of cycles. And the driver can
hold the last beat of a macroblock back until one chosen ``clk`` edge, and
the bench then checks that this edge took it.

.. list-table::
   :header-rows: 1
   :widths: 12 40 30 18

   * - run
     - drives
     - checks
     - covers
   * - arm_load
     - Pictures 4 and 5 of one macroblock each, sent one at a time to the
       idle, running core, with one ring access placed against the last
       beat in each trial (below). 44 trials.
     - A load wins over TOTALS_ARM in its cycle. The pass with the arm in
       the load's cycle reads TOTALS_STABLE 0 and five words of the new
       picture, and the pass one cycle later reads 1 and the same words.
       Every accepted pass is one picture's set, and every trial repeats.
     - interface sections Picture totals and Where requests meet
   * - ring_reset
     - Pictures 2, 3 and 2 at full rate. TOTALS_ARM and two TOTAL reads, a
       ring reset, then the five words and STATUS. After the next load, a
       ring reset with the flag clear. A ring reset 82 ns after the next
       picture's settings write is driven. Then one-macroblock pictures
       with the core idle between them, and a ring reset in each half of
       each ring cycle of a TOTALS_ARM write, from the drive of its first
       request on (14 points).
     - TOTALS_STABLE still 1 after the first reset and still 0 after the
       second, the totals unchanged. The settings write performed once, or
       written again, and the pictures around it exact. An arm answered
       before its reset is performed, the flag is never set without one,
       and the sweep sees both outcomes. An access in the first ring cycle
       after each reset completes.
     - interface section Where requests meet, plan section Resets and
       clock crossings
   * - ready_points
     - Pictures 2, 3 and 2 at full rate. ``lvl_ready`` low for 1 to 12
       cycles after one chosen beat of each of the 36 macroblocks (beats 0
       to 5, 31, 32, 63, 64, 127, 128, 200 and 251 to 255). Stalls of 3,000
       cycles at beat 128, of 2,500 after the picture-end macroblock, of
       3,000 after a first beat and of 1,200 after a last beat, in which the
       paths finish and stand idle with both level buffers full. Over the
       read-out of several macroblocks, ``lvl_ready`` toggled every cycle
       for 600 cycles, 5 low and 3 high for 2,000 and 2 low and 5 high for
       700.
     - Every beat, the totals of each picture (two of them read while the
       next runs), the four-beat rule after each of 480 falls, no gap while
       ``lvl_ready`` is high, every point reached.
     - plan section Read-out
   * - settings_change
     - Picture 1, then 2 and 3, then 0 and 1, then 3 and 2, with a drain
       between the groups, where the reciprocal set changes (sets 0, 1, 0
       and 1). The second picture's settings of each group are written while
       the first runs. After one RELEASE the input stays idle for 3,000
       cycles.
     - Every beat, and the totals and ACTIVE_SETTINGS of every picture,
       read while the next runs or in the drained state, where the first
       pass must be accepted. Between neighbours alternate_scan,
       q_scale_type, intra_dc_precision or the reciprocals change.
     - R2, plan sections Quantization and Decision and totals
   * - bist_between
     - Pictures 2 and 3, drain, BIST. Picture 0 offered while a RELEASE
       without reload is refused. Reload of set 0, pictures 0 and 1, drain,
       BIST. Reload of set 1, picture 3.
     - BIST_DONE, BIST_PASS, BIST_FAIL 0, ``bist_done`` and ``bist_fail``,
       and a reciprocal word of 0 after each run. The refused RELEASE sets
       ERR_MATRIX and admits nothing. Every beat and total after each run.
     - R1, R7
   * - reset_mid_mb
     - Pictures 2 and 3 on set 1, 4 and 5 for the last cases. ``rst_n``
       alone for 200 ns with the input 50 beats into macroblock 6 (the rest
       of picture 2 is then offered and discarded), 100 beats into a
       read-out, 3,000 cycles into a read-out stall with the paths idle,
       506, 511 and 516 cycles after the first beat out of a macroblock
       (around the next decision), and 1, 5 and 9 cycles after the last beat
       in of a macroblock on an idle core (around its admission). The next
       picture's first beat is offered from the first cycle after each
       reset, and the host writes the settings, MATRIX_VALID and RELEASE
       from the first ring cycle.
     - Ports low during the reset and no beat taken in the first cycle
       after it. In the case with the discard, STATUS 0x0201 (PARKED
       aside) and NEXT_SETTINGS 0 before the release. TOTAL_MBS 0 before
       the next load. The next picture
       exact on the kept reciprocals, its first beat taken 163 to 204
       cycles after the reset, and its totals.
     - R3, plan section Resets and clock crossings
   * - gates
     - Pictures 2 and 3 at full rate, picture 3's settings written once
       picture 2 has begun to come out, and no ring access from the first
       beat out of picture 2's macroblock 3 to that of macroblock 11. Then,
       on the drained block with no traffic, ``test_mode`` high, ``scan_en``
       high, and both low, for 64 cycles each.
     - The list of 48 gates, each gate's share of ``clk`` edges against its
       bound, and every gate that traffic passes open at least once. Every
       gate open at every edge with ``scan_en`` high, and none with
       ``scan_en`` low (``test_mode`` high or low). Every beat, and the totals
       of picture 3.
     - plan section Clock gating
   * - input_hold
     - On set 1, in turn: four macroblocks at full rate to the idle running
       core; three macroblocks ending a picture, STOP and the drain, then the
       next picture's first beat held for 1,500 cycles; a picture start
       offered through a 200 ns core reset and for 1,500 cycles after
       MATRIX_VALID; the stop case again with a core reset while the first
       beat waits, then the reload; two macroblocks ending a picture and at
       once a picture of three, with STOP written four cycles after the
       second picture's first beat is offered.
     - No beat moves from the cycle after macroblock 1's last beat until
       about 500 cycles later (the earliest release by the read rate), nor
       in the like window of macroblock 3, nor while a first beat waits at a
       stop or after a core reset before RELEASE. Five macroblocks out after
       the reset in the drained state. At DRAINED, every picture whose first
       beat had moved is out in full; otherwise two are out and nothing
       moves until RELEASE. STATUS in each state, every beat.
     - interface note sections Preprocessor stream and Where requests meet,
       plan section Admission, pictures and the stop
   * - combined_write
     - On the drained block with the matrices loaded and MATRIX_VALID
       written, CONTROL written with RELEASE and BIST_START, then the reload,
       CLEAR_ERRORS, MATRIX_VALID, RELEASE and picture 4.
     - STATUS during the run (DRAINED, BIST_RUNNING, ERR_MATRIX) and 0x0271
       after it, every beat of picture 4.
     - interface note section Where requests meet
   * - bist_pins
     - BIST with a stuck cell planted in one macro until the pins read done
       1 and fail 1, then ``rst_n`` alone for 200 ns. Then 94 failing runs,
       each with ``rst_n`` alone for 200 ns at an offset from the
       BIST_START write that steps by 3.3 ns, from 250 ns before the pins
       would rise (before the core raises its flags) to 60 ns after, so at
       many phases against ``ring_clk``; then a run with no fault.
     - After every ``ring_clk`` edge the pins read 0,0 or 1,1, rise at most
       once and stay low once fallen, and read 0,0 six ``ring_clk`` cycles
       after each reset; the sweep has resets both before and after the
       pins rose. Done 1, fail 0 after the run with no fault.
     - interface note section Ports, plan section Resets and clock crossings
   * - stop_gap
     - Picture 2's first two macroblocks without the picture-end flag, then
       4,500 cycles with no beat offered and ``pp_mb_first`` and
       ``pp_pic_first`` high, in which STOP is written, then its third
       macroblock with the flag.
     - STATUS reads STOP_PENDING without PARKED or DRAINED in the gap, with
       two macroblocks out. DRAINED after the third, with three out.
     - plan section Admission, pictures and the stop

The runs take 19,000 to 87,000 cycles each. In the mutant check's Verilator
build the seven take 4.0 s of processor time, 0.2 s of it the gates run, and
``make bench-more`` takes about 40 s with the 14 planted runs. With the
bench listed, the coverage check passed with 99.5% of lines and 98.6% of
branches (99.5% and 97.5% for the first bench alone). When the bench was
first listed, before the gates run, the mutant check gave the draw's
verdicts of before: 29 of 30 and 18 of 20, with 9, 93 and 96 left.

The ports do not show the cycle in which the core performs an access or
loads the totals, but the interface note fixes the outcome wherever either
meets another event in one cycle, so arm_load finds those cycles by their
outcome. Each trial sends one macroblock to the idle core. Its first 127
beats are taken early and its last beat at exactly one chosen ``clk`` edge,
so that its admission and its load of the totals follow that edge at fixed
distances. One ring access is started at a ring edge that lies 0.3 to 0.6 ns
after a ``clk`` edge. The window is narrow, so every later ring edge of the
access falls into the same ``clk`` cycle from trial to trial, and the access
is performed a fixed number of cycles after that edge. The offset of the
last beat from it then decides the outcome, which holds from one offset on,
and bisection finds that offset:

=====================  =============  ==========================================
access                 against        outcome from the offset on
=====================  =============  ==========================================
ACTIVE_SETTINGS read   picture start  the settings from before the admission
NEXT_SETTINGS write    picture start  the write applies to this picture
TOTAL_ZIGZAG_LO read   load           the word from before the load
TOTALS_ARM             load           TOTALS_STABLE 0
=====================  =============  ==========================================

If the first two outcomes start at offsets r and w, a write is performed
w - 1 - r cycles after a read started at the same ring edge, since the
interface note gives the read in the admission's cycle the old settings and
the write in that cycle the next picture. With t the offset of the third row,
an arm at t + w - 1 - r is performed in the load's cycle. If the load wins,
TOTALS_STABLE reads 0 from that offset on, and if the arm wins, from the next
one. Any other result fails the run. In simulation a read and a write were
performed in the same cycle (r = 0, w = 1), and both the TOTAL read and the
arm flipped at offset -643, so the load wins.

Assertions
----------

These hold in every run, from the end of the first reset.

==============================================  =========================================================
rule                                            check
==============================================  =========================================================
read-out stop (four beats)                      immediate assertion: from the first cycle with ``lvl_ready``
                                                low, that cycle included, at most four beats while it stays
                                                low
ports during a core reset                       ``pp_ready`` and ``lvl_valid`` low at every ``clk`` edge
                                                with ``rst_n`` low
first cycle after a core reset                  a beat offered then is not taken
contiguous read-out                             no gap inside a macroblock once ``lvl_ready`` has been
                                                high for more than eight cycles
ports during a ring reset                       ``ring_out_valid``, ``bist_done`` and ``bist_fail`` low at
                                                every ``ring_clk`` edge with ``ring_rst_n`` low
known outputs                                   ``pp_ready``, ``lvl_valid``, ``ring_out_valid`` and
                                                ``bist_done`` never unknown out of reset
scan outputs                                    ``scan_out`` low with ``test_mode`` low
ring answers                                    in the next cycle, same hop, write and address, first
                                                request of every access answered with retry
ring output                                     every frame on ``ring_out`` is one that the host asked for
==============================================  =========================================================

Each run ends with ``BENCH PASS`` or ``BENCH FAIL``, after one ``CHECK`` line
per step. A watchdog ends a run after 3 ms of simulated time, and every wait
on the block has its own limit.

Clock gates
-----------

The unit testbench ``tests/unit/clock_gates_tb.sv`` (part of ``make
sim-unit``) runs two copies of ``mauke_dct`` on the same stimulus. The second
has ``scan_en`` high, which in the RTL reaches only the gates' test enable,
so every clock in it runs. Every output of the two copies is compared in
every cycle, ``lvl_data`` included while ``lvl_valid`` is low, through:

* a picture of eight macroblocks of noise at quantiser_scale_code 1, with the
  input offered at full rate and ``lvl_ready`` high,
* a picture of three macroblocks with random gaps on the input and random
  stalls at the packer, in another settings bank, then a stop and the totals,
* BIST on the drained block, a matrix load, and a core reset in the middle
  of a macroblock.

A monitor bound into every ``clock_gate`` counts the cycles in which its
enable is high. Over the four macroblocks from the third admission to the
seventh, all at full rate, the bench prints each gate's open share. It fails
if a gate other than the paths' datapath gates never closes there, if a gate
never opens in the whole run, if any output differs, or if the gates it finds
are not exactly the 48 that it lists. With seed 1 the shares are these (both
paths alike):

==================================  ==========
gate                                open
==================================  ==========
``u_frame.u_cg``, ``u_field.u_cg``  100.0%
``u_*.u_cg_port``                   62.7%
``u_*.u_cg_din``                    25.0%
``u_*.u_cg_mx``                     0.0%
``u_*.u_store.u_cg_held``           50.0%
``u_*.u_mb0.u_cg``, ``u_mb1.u_cg``  12.5%
``u_*.u_tr.u_cg``                   0.0%
``u_*.u_rc.u_cg``                   25.0%
``u_*.u_lv0.u_cg``, ``u_lv1.u_cg``  12.5%
``u_input.u_cg_write``              25.0%
``u_decision.u_cg``                 2.5%
``u_readout.u_cg_queue``            0.2%
``u_readout.u_cg``                  51.2%
``u_ctrl.u_cg``                     0.4%
``u_cg_mbist``                      0.0%
==================================  ==========

The gates run of the second testbench judges the same gates in the whole
block, on case data, through the gates' own clocks. A watch module is bound
into the kit's gate cell ``sg13g2_slgcp_1`` and counts the rising edges of
its ``GCLK``. It is bound to the cell rather than reached by a path through
the block, because the mutant check builds a flattened copy of the block in
which each cell keeps its instance path as one escaped name. The watch takes
the gate's name from ``%m`` in either form, and the run fails unless the
gates found are exactly the 48 that the bench lists.

The run codes pictures 2 and 3 at full rate and counts each gate's edges
against the ``clk`` edges from the first beat out of picture 2's macroblock 3
to that of its macroblock 11 (4,096 cycles), with no ring access in between.
It fails if a gate's share is above its bound, or if a gate that traffic
passes never opens. The bound is the unit bench's share plus 15 points, and
5% for the gates that stay closed at full rate (matrix port, transpose
wrapper and BIST engine). The full-rate gates of the paths have a bound of
100%, so only their opening is judged. A level buffer's gate opens only when
the read-out reads that buffer, so its share follows the decisions. The
buffers are filled in turn from the first admission after the reset and
``lvl_dct_type`` names the path read, so the bench knows which buffers the
window reads. Each of the four is read at least once (the frame buffers once
and the field buffers three times), which the run also checks, and each of
their gates must open.

======================================  ==========  =========  =======
gate                                    unit bench  gates run  bound
======================================  ==========  =========  =======
``u_frame.u_cg``, ``u_field.u_cg``      100.0%      100.0%     100.0%
``u_*.u_cg_port``                       62.7%       62.7%      77.7%
``u_*.u_cg_din``                        25.0%       25.0%      40.0%
``u_*.u_cg_mx``                         0.0%        0.0%       5.0%
``u_*.u_store.u_cg_held``               50.0%       50.0%      65.0%
``u_*.u_mb0.u_cg``, ``u_mb1.u_cg``      12.5%       12.5%      27.5%
``u_*.u_tr.u_cg``                       0.0%        0.0%       5.0%
``u_*.u_rc.u_cg``                       25.0%       25.0%      40.0%
``u_frame.u_lv0.u_cg``, ``u_lv1.u_cg``  12.5%       6.2%       27.5%
``u_field.u_lv0.u_cg``, ``u_lv1.u_cg``  12.5%       18.8%      27.5%
``u_input.u_cg_write``                  25.0%       25.0%      40.0%
``u_decision.u_cg``                     2.5%        2.5%       17.5%
``u_readout.u_cg_queue``                0.2%        0.2%       15.2%
``u_readout.u_cg``                      51.2%       51.2%      66.2%
``u_ctrl.u_cg``                         0.4%        0.4%       15.4%
``u_cg_mbist``                          0.0%        0.0%       5.0%
======================================  ==========  =========  =======

After the drain both resets stay inactive and no traffic is sent. The test
inputs are changed at a falling edge of ``clk``, and four edges later 64
edges are counted in each of three phases:

* ``test_mode`` high and ``scan_en`` low, where the gates follow their own
  enables as in function (from release 3.3, whose test enable is ``scan_en``
  alone),
* ``scan_en`` high and ``test_mode`` low, where every gate must pass every
  edge,
* both low, where no gate may pass an edge. The first phase has the same
  rule.

A STATUS read after the phases must show DRAINED and no error.

Interpretations
---------------

Where the documents leave room, we took the reading below.

* The handshake at the port decides whether a beat is taken. A first beat in
  the middle of a macroblock is sent once and handled as the plan's section
  on input framing says.
* A reset lasts exactly 200 ns, the stated minimum, which spans 28 or 29
  rising edges of ``clk``.
* STATUS is compared whole after a reset (0x0201, with DRAINED and PARKED
  set), since the register table gives every bit's reset value.
* STATUS polling relies on the rule for identical requests after a response
  in the interface note (section Register ring).
* A frame in the first ``ring_clk`` cycle after a ring reset is one whose
  request is sampled by the first rising edge after ``ring_rst_n`` rises. The
  node is still held by its release synchronizer then and drops it, as the
  interface note says, so the ring host sends it again and the access must
  then complete.
* In the bist run the stop is requested while the first beat of picture 3
  waits, and a buffer may free before the stop arrives. The settings of
  picture 3 are written in advance and pictures 2 and 3 share a reciprocal
  set, so the bench follows whichever picture the stop ended and still
  checks every beat.
* The faults sit where the BIST compares: any word and bit of the macro
  buffers, transposes and level buffers, and any of the first 64 words of a
  reciprocal memory. The bench picks the bit of a reciprocal word from the
  low 32, although the BIST compares all 64. The unit bench of the BIST
  engine (``tests/unit/mbist_tb.sv``) plants a stuck bit 40 as well.
* ``matrix.hex`` can hold 0xFFFF (weight 1), which equals its end mark, so the
  reciprocal sets are read by the count in ``case.hex``.
* The core performs every read at one point of the ring handshake,
  whatever the register, and every write at one point, since the plan
  carries them all the same way. arm_load measures the distance between a
  read and a write at a picture start and applies it at the load.
* An idle, running core admits a complete macroblock, decides it and loads
  the totals at fixed distances from the edge that takes its last beat,
  since nothing stalls inside a macroblock (plan, section Data flow).

Mutants
-------

Sign-off run R07 left four mutants that no run caught. Two are now caught:
one by a new check in the workload run, one by the bist run's planted memory
faults. The other two are proved to change nothing at the block's ports.
Mutant numbers are those of the sign-off draw, which run R08 drew again:

========================  =========  ==========  ===
draw                      R07        R08         bar
========================  =========  ==========  ===
all modules               29 of 30   30 of 30    26
control logic             17 of 20   18 of 20    14
========================  =========  ==========  ===

The sign-off command still lists 93 and 96 as survivors, since its own proof
did not settle them.

On the RTL with ``frame_pred_frame_dct`` the draw is the same as in R08, and
the check caught 29 of 30 and 18 of 20, in two runs. Mutant 9, which R08
replaced as proved, now stays a survivor because the command's proof no
longer settles it, and every other mutant of the draw has its R08 verdict.
Mutant 9 changes no port either, as shown below.

On the release 1.2 RTL, with ``TOTALS_STABLE``, the draw and every verdict
are again those of release 1.1: 29 of 30 and 18 of 20, with 9, 93 and 96
left. No mutant of the draw lies in the new flag or its load strobe, so the
checks of the flag were shown to fail on the RTL copies under Checks seen to
fail.

On the RTL of the new input stage (run R61) the draw holds one mutant of
``mb_input``, 104, and mutant 9 of the earlier draws is numbered 11. The
first check left 104, which drops ``pp_valid`` from the parked flag's
waiting-beat term. The stop_gap run catches it, and the check then caught 29
of 30 and 18 of 20 (27 of 30 and 16 of 20 by the main bench alone, against
bars of 26 and 14), with 11, 93 and 96 left.

On the RTL with the BIST result flags (run R64) the draw holds two new
mutants, ``u_ring.u_failed_sync.stage1`` inverted and
``u_ctrl.core_bist_failed`` inverted in the flags' set condition, both caught
by the main bench's bist run, in place of ``u_ctrl.u_req_sync.q`` stuck at 1
and a bit of the field row transform's output count. Mutants 93 and 96 are
numbered 94 and 97, and 104 is 105, which stop_gap catches. The check caught
29 of 30 and 18 of 20 (27 of 30 and 16 of 20 by the main bench alone), with
11, 94 and 97 left, the changes of mutants 9, 93 and 96 below.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - mutant
     - change
     - result
   * - 9
     - ``dct_path``, ``mb_write[1]`` stuck at 0 in ``~mb_write`` of the frame
       path's read enable ``mb_ren``
     - Changes no port, proof below.
   * - 90
     - ``mb_reader``, ``phase_next == 2'd3`` inverted in the field reader's
       ``idle``
     - Caught by the workload run (macroblocks 513 cycles apart).
   * - 93
     - ``transpose``, condition of the frame path's context load inverted
     - Changes no port, proof below.
   * - 96
     - ``sram_1p_64x64``, ``a_ren`` stuck at 1 in the capture enable of the
       field reciprocal memory
     - Changes no port, proof below and ``make formal``.
   * - 12
     - ``sram_1p_64x64``, BIST read enable of the field reciprocal memory
       stuck at 0 (no capture or compare in BIST)
     - Caught by the bist run's fault runs. With it, the three faults planted
       in that memory leave STATUS at BIST_PASS, BIST_FAIL at zero and
       ``bist_fail`` low.

**Mutant 9.** The frame path registers ``mb_ren[1] <= rd_en[1] &
~mb_write[1]`` next to macroblock buffer 1, and the mutant drops the second
term. It differs only in a cycle in which the input writes buffer 1 and the
frame reader reads it, and there is no such cycle:

* The input writes buffer 1 (``mb_write[1]``) in the cycle after it takes a
  beat for it. It takes the first beat of a macroblock into buffer 1 only
  while ``mb_full[1]`` is low, and the beats after it only until that
  macroblock completes, which sets ``mb_full[1]``. An abandoned macroblock
  never sets it.
* The reader reads buffer 1 (``rd_en[1]``) only for a macroblock admitted
  from it, and admission needs ``mb_full[1]``. If the macroblock completes in
  cycle C, beat 127 is written in cycle C + 1 and the first read comes in
  cycle C + 2 at the earliest.
* If the last read (word 127, phase 0) comes in cycle L, ``release_buf``
  follows it through the three stages of ``delay_last`` and its own register
  and clears ``mb_full[1]`` at the end of cycle L + 4. No first beat is taken
  into buffer 1 before cycle L + 5, so its next write comes in cycle L + 6 at
  the earliest. The path's clock gate stays open from admission until the
  macroblock's costs are out, which is long after its last read.
* A core reset clears ``mbw_en``, ``mb_full``, the beat count and the
  reader's ``active`` together.

So ``mb_ren`` is the same in every cycle, and the mutant is equivalent at the
ports.

**Mutant 90.** The mutated flag is high in phases 0 to 2 of the last word and
low in phase 3, which is the one cycle where the unchanged frame reader's flag
is high. Admission needs both flags, so a waiting macroblock is admitted one
cycle late and back-to-back macroblocks come 513 cycles apart. In R07 the
workload run printed the spacing without judging it. The check above fails on
this mutant, both as the sign-off command runs it and with a patched copy of
the RTL.

**Mutant 93.** The transpose holds the context for the column DCT in
``ctx_q``, loaded from ``rowc_ctx`` with the first row result. The mutant loads
it in every cycle except that one. We count clock edges from the one that
samples ``start``:

* The row DCT loads ``rowc_ctx`` with the first sample, at edge 5, and holds
  it until the first sample of the next macroblock. The first row result is
  sampled at edge 16 and the first column element (``colin_first``) at edge
  69. A probe in the simulator showed these numbers.
* The original loads at edge 16. The mutant follows ``rowc_ctx`` one edge
  late and has the new context from edge 6. Both hold it from edge 16 to the
  next admission's edge 6, so they differ only in the ten cycles after edges
  6 to 15.
* The column DCT reads ``colin_ctx`` only with ``colin_valid`` and
  ``colin_first``, and nothing else reads it. In those ten cycles
  ``colin_first`` is low, because the previous macroblock's first column came
  at its own edge 69, and the readers admit a macroblock at least 512 cycles
  after the one before.
* A core reset clears the valid and first flags of the reader, the row DCT and
  the transpose, so after it a column stream starts only from a new first
  sample. The path's clock gate stops all of these units together.

So ``coef_ctx`` and everything after it are the same under any input, and the
mutant is equivalent at the ports.

**Mutant 96.** With ``a_ren`` stuck at 1, every enabled cycle of the memory
port is captured, writes included. The kit's behavioural model changes
``A_DOUT`` only on a read (``MEN`` and ``REN``, also as write-through), so an
extra capture after a write reloads ``a_q`` with the data of the last read.
``a_q`` then differs from the original only before the first read after power
up, or after a core reset cut off a capture, and only until the next read is
captured. Every reader of the field ``a_q`` reads it only after a read of its
own has been captured: the quantizer's stage 3 takes it from two to five
cycles after each read (elements 4k to 4k + 3), and its result reaches the
level store and the bit counter only with ``lvl_valid``. The BIST compare
takes it two cycles after each BIST read. The field ``mx_q`` drives nothing.

``make formal`` proves the wrapper part. It writes two copies of
``rtl/sram_1p_64x64.sv`` into ``build/formal/rc_capture``, the original and the
mutant, cuts the macro out of both and drives both from one instance of the
kit's model. SymbiYosys (smtbmc with Z3) then proves by induction, from a reset
and for any inputs, ``test_en`` included, that:

* the macro pins and ``bist_fail`` of the two copies are equal in every cycle,
* from the first read captured after a reset, ``a_q`` of the two copies is
  equal in every cycle,
* from then on, the original's ``a_q`` equals ``A_DOUT`` in every cycle that
  does not directly follow a read, so it holds the word of the last read.

The wrapper's capture and compare registers clock through its clock gate.
The proof reads the gate with the cell model of the unit benches (a latch
that is open while the clock is low) and takes two steps a clock cycle, so a
gate that drops an edge fails it. The rule also runs the proof on a copy
with ``a_ren`` stuck at 0 and on a copy whose gate enable lacks
``a_capture``, and fails unless both proofs fail. Both do: the base case
finds a difference of ``a_q`` at step 5, in the third cycle. The proof holds
only for a macro that keeps ``A_DOUT`` on a write without ``REN``, as the
kit's model does.

**Release 2.0 draw.** With the clock gates of release 2.0 the draw changes.
With the gates of the reciprocal wrappers, the level stores' held levels and
the paths' matrix ports as well, the check caught 26 of 30 (bar 26) and 16 of
20 (bar 14). It left these mutants:

* 7, 14, 94 and 105 open a gate in more cycles: a level buffer wrapper's
  ``bist_fail`` term inverted, the test enable inverted at a transpose
  wrapper's gate and at the top, and the BIST engine's ``in_reset`` stuck at 1.
  Every register behind a gate keeps its own load condition, so an extra
  clock edge loads nothing new and no port changes.
* 18 holds ``test_mode`` out of ``test_en``, which changes the gates only
  while ``test_mode`` is high, and no run drove ``test_mode``.
* 11, 93 and 97 are mutants 9, 93 and 96 above.

These are the changes that the draw before the last three gates left, some
under new numbers (18 and 105 were 19 and 104). Its mutant 109, which loaded
``u_ctrl.mx_write`` at every edge of the controller's gated clock, is no longer
drawn. Mutant 21 (``idx[3]`` stuck at 1 in the level store's ``hold``, so no
level is held) and mutant 102 (the matrix port gate open only while the core
reset holds) fall in the new gates and are caught.

**Gates run.** The second testbench's gates run catches the five gate
mutants, so that on the same draw the check catches 29 of 30 and 18 of 20,
with 11, 93 and 97 left. Each fails the run at its first check:

=======  ==========================================================================
mutant   first error
=======  ==========================================================================
7        ``u_field.u_lv1.u_cg`` open 100.0% of 4,096 cycles at full rate, bound 27.5%
14       ``u_field.u_tr.u_cg`` open 100.0% at full rate, bound 5.0%
18       with ``test_mode`` high, 29 gates pass no edge (all but the free skid entry's)
94       every gate open at full rate, 28 of them above their bounds
105      ``u_cg_mbist`` open 100.0% at full rate, bound 5.0%, and open on the idle block
=======  ==========================================================================

**Release 3.0 draw.** On the RTL with the transforms' pairs, operand
registers and gates, the release bars caught 30 of 30 and 18 of 20 with the
main bench alone (run R35), and only 93 and 96 are left, the mutants 93 and 96
above, whose proofs still hold since neither unit changed. The ten new gates
follow the path's gate and open in half the cycles or fewer (one in eight for
the hold registers), so the second testbench's gates run bounds them too.

**Release 3.3 draw.** With the test enable from ``scan_en`` alone the release
bars caught 29 of 30 and 18 of 20 with both benches, and 27 of 30 and 17 of
20 with the main bench alone (run R47). The survivors are 11, 93 and 96.
Mutant 11 is the change of mutant 9 above (``mb_write[1]`` stuck at 0 in the
frame path's ``mb_ren``), whose proof holds, since ``dct_path`` did not change.
Run R41 set it aside as a change of a RAM's pins while idle; this draw left it
a survivor. 93 and 96 are the mutants of the same numbers above.

Capture test
------------

``make capture-test`` (``signoff/capture_test.py`` and
``signoff/capture_tb.sv``) tests the clock gates' functional enables in scan
capture on the final netlist, with the kit's cell and SRAM models. The script
finds every ``sg13g2_slgcp_1`` by its master, traces the chains as the scan
shift simulation does, and runs the bench once without a fault and once for
each gate's GATE pin stuck at 0 and at 1 (96 faults for the 48 gates). Each pattern is:

1. a load of the eight chains at 20 MHz, with ``scan_en`` and ``test_mode``
   high, both resets held off at their ports and new values on the other
   inputs,
2. ``scan_en`` low 10 ns after the last shift edge, and a launch and a
   capture pulse of ``clk`` 100 ns and 107.042 ns after that edge (the
   sequence of the plan, section Test),
3. ``scan_en`` high and an unload, which overlaps the next load.

No clock gate is on ``ring_clk``, so ``ring_clk`` stays low in capture and
chain 7 gives back its load. The script stops if it finds a gate on another
clock. The 192 patterns come from seed 1. Their bits are 1 with probability
1/2, 1/8 and 1/32 in turn, because most enables are an OR of valid and busy
flags and would hardly ever be 0 with even bits. A pattern detects a fault
when a bit of the unload is 0 or 1 in both runs and differs. Unknown bits of
the fault-free unload (SRAM outputs not yet written) are masked. The fault is
forced on the cell's own copy of the pin (``delayed_GATE`` in the kit's
model), since a force on the port reaches every load of the net.

The test passes when every fault is detected or is listed in
``signoff/capture_waivers.txt`` with its reason, and no listed fault is
detected. The 15 listed faults are stuck-at-1 faults of gates whose flops
load only under their own enable, which implies the gate's. A gate stuck open
then changes no flop and costs only power, so no test can see it.
``make capture-waiver-proof`` proves this for each listed fault: a copy of the
final netlist with that GATE pin tied to the stuck value equals the netlist as
written, register by register, with ``scan_en`` low and ``test_mode`` high
(run R64, all 15 equivalent on both layouts; run R48 proved the two skid
entry gates' faults as well while the gates stood).

The patterns are random, so a stuck-at-1 fault is seen only where a pattern
closes the gate and loads a flop behind it with a value that one more clock
edge would change. On release 3.6 and release 4.3 the first 96 patterns left
one such fault each (``u_ctrl.u_cg``, whose enable was 0 at 3 of 192 pulses,
and ``u_frame.u_cg_mx``), both detected on the layouts before, so the full
form runs 192 patterns, of which the first 96 are the same (run R64). Faults
of this kind are detected by one to four patterns, and a new layout's chain
order can leave one again.

The table counts a gate's enable at every pulse, also where a path gate in
front of it was closed, so 22 inner gates look exercised more often than
they were (design review, Q4). The full 192 patterns detect every stuck-at-0
fault, but the short form in CI, with 24 patterns, is a smoke test and not a
measure of coverage.

The bench also holds the window that the capture mode's timing exceptions
rest on. No input other than the clocks may change from 56.3 ns (8 core
periods) before the launch pulse to the end of the capture pulse, and
``scan_out`` is read only in shift, 56.3 ns or more after the capture pulse.
``ring_clk`` may not rise while ``scan_en`` is low. A breach is an error that
fails the run, and ``make capture-window-check`` plants each of the three. CI runs a short form on the placed
netlist (``make capture-placed``: the two path gates, ``u_readout.u_cg`` and
``u_frame.u_col.u_cg_sum``, 24 patterns). Run R44 has the tables.

Chain 7 capture test
--------------------

Chain 7 holds the 88 registers of the ``ring_clk`` domain: the ring node, the
three synchronizers that bring ``hs_ack`` and the BIST passed and failed flags
across, the BIST status outputs and the ring reset synchronizer. It captures in a
procedure of its own with ``clk`` stopped (integration notes, section Test).
``make ring-capture-test`` (``signoff/ring_capture_test.py`` and
``signoff/ring_capture_tb.sv``) runs that procedure on the final netlist with
the kit's cell and SRAM models. The script traces the chains as the scan
shift simulation does, and stops unless chain 7 is clocked by ``ring_clk``
alone and no other chain holds a ``ring_clk`` flop. Each pattern is:

1. a load of chain 7 on ``ring_clk`` at 20 MHz with ``scan_en`` and
   ``test_mode`` high, both resets held off at their ports and ``clk``
   stopped,
2. ``scan_en`` low 10 ns after the last shift edge, and one ``ring_clk``
   capture pulse 50 ns after that edge, with ``clk`` stopped,
3. ``scan_en`` high 10 ns after the capture pulse, and an unload of chain 7
   that overlaps the next load.

The notes give no time for the capture pulse, so the test takes the 50 ns
tester cycle, at which the ``shift`` mode times ``scan_en``, the ring ports
and chain 7's capture paths. Twenty registers of the core chains feed the
ring's logic (``hs_ack``, ``hs_abort``, ``hs_rdata`` and the two BIST flags),
so the core chains are loaded on ``clk``, with ``ring_clk`` stopped, before
every fourth pattern. They hold through the next four captures.

A random frame almost never addresses the node or matches its held request,
so the patterns come in groups of eight:

* a request that matches the loaded held request, with an answer waiting
  (the answers of the reads without abort are loaded random and then
  inverted, so that every answer bit goes out as 0 and as 1),
* four that differ from it in one bit (bits 0 to 25 in turn),
* the loaded request sent on to a later node, with an answer waiting, and a
  random request for a later node (hop 1 to 15 in turn),
* one that is, group by group, a request that differs from the loaded one in
  every bit with the handshake idle, the loaded request as a response frame
  with an answer waiting, the first request with ``ring_in_valid`` low, and
  the loaded request as a response frame with a random hop.

A frame for another node must leave a waiting answer alone even where its
other fields match the held request, which is why the loaded request is also
sent with a hop and as a response.

The script finds the held request's flops and those of ``hs_req``, the
acknowledge synchronizer's output stage, ``result_valid``, ``result_abort``,
``result_data`` and ``hs_write`` in the chain by name, and the bench sets them in the load
where a request needs them.

The fault list is stuck-at 0 and 1 on every D pin of chain 7 and on the
output of every cell between those D pins and the flops and ports that feed
them. A D pin fault is forced on the flop's own copy of the pin
(``delayed_D`` in the kit's model), an output fault on the output pin, which
reaches every load of its net. A fault at the value that a tie cell drives
anyway changes nothing and is left out. A pattern detects a fault when a bit
of chain 7's unload differs from the fault-free run's, and the fault-free
unload may have no unknown bit. The test passes when every drawn fault is
detected. The full form draws 400 faults with seed 1 and runs 64 patterns.
CI runs a short form on the placed netlist (``make ring-capture-placed``: 32
faults drawn among the D pins, 64 patterns), since the names of the cone's
cells change with every placement. ``RING_CAPTURE_PLANT=N`` expects drawn
fault N to go undetected, so the test must fail once it is detected.

The bench also checks the procedure. ``clk`` may not change from the first
shift edge of a chain 7 load to its capture pulse, both resets stay high,
``ring_clk`` rises with ``scan_en`` low at the capture pulse alone,
``scan_out`` is read only in shift, and every input changes within 20 ns of a
rising edge of either clock. A breach fails the run, and
``make ring-procedure-check`` plants four: a ``clk`` pulse with the capture
pulse, ``scan_en`` left high, ``ring_rst_n`` low and a late input. Run R51 has
the table.

``make ring-fault-proof`` decides a chain 7 fault by proof. It cuts chain
7's flops and every cell in front of them out of the final netlist, with the
outputs of other flops, macros and clock gates as free inputs, since ``clk``
is stopped in the procedure. The equivalence checker proves a copy with the
fault tied against the cut-out, register by register, with ``scan_en`` 0,
``test_mode`` 1 and both resets 1. Equivalent means that no pattern can
detect the fault, and otherwise the report gives a counterexample of input
and state values. Without a list it proves the faults that the test leaves
out at their tie value (two in either netlist), and it must fail on
``signoff/ring_fault_detected.txt``.

The compact derivative runs the same own checks on its netlist (``make
compact-signoff``), with the capture waiver proof but without the
comparisons against release 3.2. With the first groups its chain 7 test
missed fault 379, the output of ``_40106_`` stuck at 0 in the node's request
decode, at 64 and 128 patterns (run R56). The proof found it detectable: a
frame for a later node or a response whose write bit and address match the
held request, with an answer waiting, clears ``result_valid`` and for a read
replaces the data. No group sent such a frame, since every matching frame had
the hop and the response bit at zero. With the loaded request sent on and as
a response, the test detects 400 of 400 on the derivative and on release
3.4, and all 668 of the derivative's faults (run R58).

Checks seen to fail
-------------------

Each check that the project writes has been run once on a bad input. The
planted faults of the sign-off configuration repeat theirs in every whole run.

==============================  ==============================================  ==============================
check                           bad input                                       where
==============================  ==============================================  ==============================
floorplan check                 a misplaced pin, a flipped macro, a broken      run R02
                                chain
floorplan check, frozen         a floorplan copy with 6,000 more flops (68.09%  commit 3e884ca, copies outside
outline and spare flops         utilization); a placed copy with one            the repository
                                decision flop's SCD cut (chain 3 broken, 790
                                flops on no chain)
power breakdown                 a sign-off folder without its activity or       ``make power-breakdown``
                                power table stops the script                    (exit 1)
scan shift simulation           scan enable of ``u_ctrl.admit_buf`` tied low    fault ``scan_enable_tied``
four-state reset simulation     reset of ``u_input.beat_count`` tied inactive   fault ``reset_dropped``
electromigration script         south VSS Metal5 strap at a quarter width       fault ``strap_narrowed``
                                                                                (release runs)
reciprocal capture proof        ``a_ren`` stuck at 0 instead of 1; the gate     every ``make formal``
                                enable without ``a_capture``
reciprocal capture proof,       ``a_q`` cleared by ``bist_clear``; the          copies outside the repository,
every cycle                     original's gate enable without ``a_capture``    below
SRAM model comparison           port B write-through and BIST mask broken       ``make sim-models`` record
                                                                                below
timing record scripts           a missing SPEF, a cut SPEF, a report without    ``runs/r07_paths_and_clock.rst``
                                its hold figure
bist run                        BIST read enable of a reciprocal memory         mutant 12 in the mutant check
                                stuck at 0
model test of                   the bit ignored in the choice, in the totals,   model copies, below
``frame_pred_frame_dct``        or in the register word
pictures run, forced frame      the bit ignored in the decision; totals that    RTL copies, below
                                still take the cheaper path
pictures run, settings in       bit 5 of a write copied into the bank in use    RTL copy, below
mid-picture
pictures run, settings sweep    a write lost in the cycle of a picture start    RTL copy, below
pictures run, spacing           the change of mutant 90                         RTL copy, below
pictures run, read-out stop     ``lvl_ready`` two cycles late at the read-out   RTL copy, below
pictures run, reserved bits     reserved bits that read 1; a settings write     RTL copies and a bench copy,
and read-only writes            decoded at 0x004 and 0x008; a write to          below
                                ACTIVE_SETTINGS that reaches the bank in use;
                                a wrong expected total
reset_core run, settings        NEXT_SETTINGS or the banks kept through a       RTL copies and a bench copy,
                                core reset; the settings after the reset        below
                                written with bit 5 inverted
ECO patch, references           two referenced registers renamed, a reused      netlist copies, below
                                gate renamed or of another function, a
                                floating input in a copied cone
ECO patch, equivalence          the DC predictors left out of the patch; one    patch copies, below
                                new inverter on the wrong net
model test of                   the flag left set by a core reset, set after a  model copies, below
``TOTALS_STABLE``               load in its cycle, or kept by a drain; a read
                                in a load's cycle that returns the new word;
                                CLEAR_ERRORS that sets the flag; picture 5 on
                                another reciprocal set
bist and reset_core runs,       ``TOTALS_STABLE`` reset to 1                    RTL copy, below
STATUS 0x0201 after reset, a
read cut by a core reset
bist and pictures runs, other   CLEAR_ERRORS that sets the flag; BIST_START or  RTL copies, below
CONTROL bits and BIST           RELEASE that clears it
drained reads, reads with no    TOTALS_ARM decoded to nothing                   RTL copy, below
picture closed
pictures run, stop with         the drain's load left out of the flag; no load  RTL copies, below
picture 0 open                  that clears the flag
pictures run, totals sweep      no load that clears the flag; TOTALS_ARM        RTL and bench copies, below
                                decoded to nothing; STATUS bit 10 eight cycles
                                late; reads 55.5 ns apart; the arm written to
                                an unlisted address
pictures run, totals loop       no load that clears the flag; TOTALS_ARM        RTL copies, below
                                decoded to nothing
clock gate bench, closing       the decision's gate held open                   ``+plant=open``
clock gate bench, closing       the frame level store's gate held open          ``+plant=held``
clock gate bench, gate list     the reciprocal wrapper's gate renamed           RTL copy (two gates not found,
                                                                                two not listed)
clock gate bench, comparison    the BIST terms left out of the read-out's       ``+plant=bist`` (6,272 cycles
                                enable                                          differ)
bist run                        the BIST terms left out of the macroblock       RTL copy (BIST_FAIL 0x0001
                                buffer wrapper's enable                         where 0x0002 was expected)
smoke test, level buffer WEN    one ``A_WEN`` for both level buffers            the RTL before the change (512
                                                                                cycles with WEN alone)
clock gate bench, transforms    pair and operand registers that load real       RTL copy (8,759 cycles
                                values in every cycle with the gates open       differ)
clock gate bench, test enable   ``test_en`` raised after a row's last add       probe bench outside the
                                                                                repository (2 to 8 values
                                                                                wrong, review finding P1)
SDF annotation check            an output port wire of 20 ps in the SDF         run R32
glitch sources                  one net removed from the delay run's table      run R30
grid checks at the glitch       a share of 0.4 (EM 61.2%), a narrowed strap,    run R28's grid analysis; fault
basis                           an empty share; the pad limit on release 2.1    ``strap_narrowed`` in every
                                (29.61 mA at 1.56 times peak)                   release run
fill stage, areas               a Metal2 fill square in the keep-out; a         run D07
                                TopMetal2 fill shape
fill stage, the GDS held to     a drawn Metal2 box written with the fill        run D07 (script copy outside
the routed one                                                                  the repository)
fill stage, gap pass rules      the pass without its width rule (142 pieces     run D07 (script copy outside
                                on Metal5)                                      the repository)
fill record                     a GDS without fill (no capacitance added)       run R36
abstract check                  an obstruction deleted, one in the keep-out,    ``make views`` rule, on copies
                                an unreadable line, a pin's box changed         of the LEF outside the
                                                                                repository
row filler ECO                  a cell table without ``sg13g2_decap_4``; no     run R39
                                ``sg13g2_fill_1`` for one-site runs; a 0.5 um
                                rule (43,546 places refused)
filler record                   a missing cell, a LEF origin or pin moved, a    run D09
                                DEF without components, fillers without Activ
decap trial                     a decap moved 0.10 um into ``sg13g2_and2_1``    run D09 (trial copy outside
                                (M1.b at 0.135 um)                              the repository)
release 3.1 rebuild             release 3.2's filled GDS in place of 3.1's      run R41
grid model                      the strap fault in the model (``EM FAIL``)      fault ``strap_narrowed``
decap capacitance               a cell name that the netlist lacks              ``flow/decap_cap.py`` (exit 1)
capture test                    release 3.2's netlist, whose gates stay open    run R44 (0 of 100 detected)
                                in capture (test enable ``scan_en`` or
                                ``test_mode``); a missing netlist
capture window assertion        an input change between the launch and          ``make capture-window-check``,
                                capture pulses; ``scan_out`` read 40 ns after   run R44
                                the capture pulse
capture waiver proof            ``u_frame.u_cg_port`` stuck at 1, which the     run R48
                                capture test detects; a time-out; a gate that
                                the netlist lacks
chain 7 capture test            a detected fault expected undetected            run R51
                                (``RING_CAPTURE_PLANT=1``)
chain 7 capture procedure       a ``clk`` pulse with the capture pulse,         ``make ring-procedure-check``,
                                ``scan_en`` left high, ``ring_rst_n`` low       run R51
                                before the pulse, ``ring_in_data[0]`` changed
                                25 ns after the last shift edge
chain 7 fault proof             ``_40106_`` stuck at 0, which the test          run R58
                                detects; a missing netlist; a cell that the
                                netlist lacks; a time-out
grid solver network record      an empty voltage file; a current printed as     run R49
                                ``1.2x3e-05``
balanced electromigration       one cell at 10 mW (21 elements over 60%); one   the planted target of the
check                           cell 2 nA off its solution (a VSS node          check, runs R50 and R52
                                unbalanced); a Metal5 wire that meets nothing
                                (no figure); an empty power table
electromigration evidence       one via resistor removed from a copy of the     run R53
                                current file; a missing model folder
drop trace                      sign-off's deck paired with the grid model's    run R54
                                voltage file; a missing pin table; a missing
                                DEF
floorplan check, compact        a die 1,840 x 1,415.4 um; the keep-out moved    copies outside the repository,
outline                         20 um east; the VSS bar one unit inside the     R55; the layout of run R55
                                keep-out; the frozen outline's DEFs; the bar    with the bar at the edge
                                at the keep-out's edge (keep-out clearance)
region density                  a DEF without components; a DEF without the     copies outside the repository,
                                keep-out; a missing DEF                         R55
scan shift and reset, on the    the faults ``scan_enable_tied`` and             the derivative's sign-off
derivative                      ``reset_dropped`` planted in the derivative's   configuration, run R56
                                netlist
==============================  ==============================================  ==============================

The SRAM model comparison failed on two temporary copies of the models, kept
outside the repository, one whose port B write-through returned the old word
and one whose BIST port ignored its bit mask.

The reciprocal capture proof, now with ``a_q`` compared in every cycle, was
also run on two copies of the wrapper kept outside the repository. A copy
whose ``a_q`` is cleared by ``bist_clear`` between reads passed the earlier
proof, which compared ``a_q`` only two cycles after a read, and fails the new
one at step 7. With the capture flag left out of the original's gate enable
as well as the copy's, the assertion that ``a_q`` equals ``A_DOUT`` fails at
step 5.

The checks of ``frame_pred_frame_dct`` failed in the same way, on copies kept
outside the repository:

* ``test_model.py`` failed its test of the rule on three copies of the model:
  one that picks field in a picture with the bit set, one whose totals still
  add the cheaper path, and one whose settings word drops bit 5.
* The pictures run failed on six copies of the RTL. With the bit ignored in
  the decision, the first forced macroblock came out as field. With totals
  that still take the cheaper path, picture 1's zigzag total read 4444
  instead of 6020. With bit 5 of a NEXT_SETTINGS write copied into the bank
  in use, ACTIVE_SETTINGS read 000f in mid-picture instead of 002f. With a
  write dropped when it completes in the cycle of a picture-start admission,
  NEXT_SETTINGS read 000c instead of 002c at sweep offset 6, and the next
  picture kept 000c. With the field reader's idle flag of mutant 90, the
  macroblocks of each picture came 513 cycles apart. With ``lvl_ready``
  registered twice before the read-out's enables, five beats followed a fall.

The checks of the settings register rules failed in the same way, on copies
kept outside the repository:

* The pictures run failed on three copies of the control unit and one of the
  bench. With the reserved bits of NEXT_SETTINGS read as 1, it read ffff
  after 0xFFFF. With the settings write decoded at 0x004 and 0x008 as well,
  NEXT_SETTINGS read 003b after the writes to the read-only registers. With
  a write to ACTIVE_SETTINGS copied into the bank in use, ACTIVE_SETTINGS
  read 0010 instead of 002f. With the bench expecting TOTAL_ZIGZAG_LO to
  take the complement, it read 1784 instead of e87b.
* The reset_core run failed on two copies of the control unit and one of the
  bench. With NEXT_SETTINGS left out of the core reset, it read 003f after
  the reset. With the bank index and both banks reset at power-up only,
  ACTIVE_SETTINGS read 003a after the reset. With the settings written
  after the reset carrying bit 5 inverted and the bench still expecting
  picture 2, its first macroblock came out as frame instead of field.

The logic patch script and its proof failed on copies kept outside the
repository. With ``u_ctrl.bank0[4]`` and ``u_decision.dec_field`` renamed in
a copy of the routed netlist, the script stopped with the five references
that it could not find. With one input of the ``dec_field`` cone left
floating in a copy of the new netlist, it stopped on a net with no driver.
Against edited copies of the routed netlist, its check of reused gates
rejected a renamed gate, a NAND2 placed as a NOR2, and a gate whose loads
outside the old cones had been cut. The equivalence check of the patched
netlist gave no proof (exit 2) for a patch without the DC predictors and for
one with an inverter on the wrong net, so ``make equiv-patch`` failed both
times, after about seven minutes each.

The checks of ``TOTALS_STABLE`` failed in the same way, on copies kept
outside the repository:

* ``test_model.py`` failed on six copies of the model. With the flag left
  set by a core reset, ``test_status_after_reset`` and
  ``test_host_read_repeats`` failed. With TOTALS_ARM applied after a load in
  its cycle, and with a read in the cycle of a load that returned the new
  word, ``test_totals_stable_flag`` and ``test_totals_read_placements``
  failed. A drain that closed a picture but kept the flag, and CLEAR_ERRORS
  that also set it, each failed ``test_totals_stable_flag``, and picture 5
  on reciprocal set 0 failed ``test_pictures_case_totals_partners``.
* The bench failed on eight copies of the RTL. With the flag reset to 1,
  STATUS read 0601 after power-up in the bist run, and the reset_core run's
  read cut by the core reset ended with 0601. With TOTALS_ARM decoded to
  nothing, STATUS read 0006 after the arm in picture 0, the drained reads
  and the reads with no picture closed ended with TOTALS_STABLE 0, the sweep
  ran its 420 reads with none of class before or after, and the loop found
  two rejected reads in a row. With the flag blind to every load, the drain
  of picture 0 left it at 1 (STATUS 0605), the sweep found a set that mixed
  pictures 5 and 4 with TOTALS_STABLE 1, and the loop rejected no read.
  With only the drain's load left out, the picture 0 check alone failed.
  With CLEAR_ERRORS setting the flag, STATUS read 0631 after CLEAR_ERRORS in
  the bist run. With BIST_START clearing it, the BIST result read 0231, and
  with RELEASE clearing it, the pictures run read 0004 after the other
  CONTROL bits. With STATUS bit 10 taken eight cycles late, the late class
  held 154 reads against 163.5 expected.
* The pictures run failed on two copies of the bench. With each read
  started at least 6 ns earlier than the one before, the second read came
  55.5 ns earlier than the first. With the arm written to an unlisted
  address, the sweep ran 420 reads with none of class before or after, and
  the loop rejected all of its 134 reads.

The checks of release 1.2's metal-only flow failed on planted inputs too:

==============================  ==============================================  ==============================
check                           bad input                                       where
==============================  ==============================================  ==============================
mask compare                    one Activ square added to the final GDS         every ``make signoff``
                                                                                (``mask-xor-planted``)
route guard                     one net's wire destroyed; a Metal3 strap        every ``make signoff``
                                across a neighbouring net                       (``guard-test``)
stage timing beside sign-off    release 1.1's layout timed with the stage's     run R13 notes
                                old parasitics; a cut path report; a missing
                                mode
metal-only compare              a cell moved one site; a moved component or a   copies outside the repository
                                changed supply stripe in the DEF
metal-only stage                a start cell named as a spare; slow-corner      copies outside the repository
                                capacitance times 2.5 (opens a violation)
equivalence of the spare patch  a patch with no TOTALS_STABLE term in           copy outside the repository
                                ``hs_rdata[10]``
==============================  ==============================================  ==============================

A ninth RTL copy, in which TOTALS_ARM wins over a load in its cycle, passed
every run. The read with the load in the arm's cycle moved from class armed
to class before (29 and 53 reads against 28 and 54), which the span check
allows. That set is whole, so the host reads one picture either way, and
the first bench does not show the rule. The second bench's arm_load run
fails on the same copy (below).

The second bench's checks failed on planted inputs as well. The runs with
plus arguments stand in ``tests/top/planted.txt`` and repeat in every ``make
bench-more``. The RTL copies were kept outside the repository, and the first
bench's twelve runs passed on the first two of them.

==============================  ==============================================  ==================================
check                           bad input                                       error
==============================  ==============================================  ==================================
arm_load, winner                RTL copy in which TOTALS_ARM wins over a load   the arm won (thresholds -642 and
                                in its cycle                                    -643)
arm_load, winner                ``+plant=winner``: the arm expected to win      the load won
arm_load, set in the load's     ``+plant=set``: the other picture's words       arm in the load's cycle: STATUS
cycle                           expected                                        0004, words ...
ring_reset, flag kept           RTL copy whose TOTALS_STABLE is cleared while   STATUS 0004 after a ring reset
                                ``ring_rst_n`` is low                           that followed TOTALS_ARM
ring_reset, flag kept           ``+plant=stable``: the flag expected inverted   STATUS 0404 after a ring reset
                                                                                that followed TOTALS_ARM
ready_points, four-beat rule    ``+plant=skid``: three beats allowed            4 beats presented since lvl_ready
                                                                                fell
ready_points, beats             RTL copy whose read-out tags advance only       macroblock 41 beat 0: expected
                                while ``lvl_ready`` is high                     ...
ready_points, beats             ``+plant=beat``: one expected bit inverted      macroblock 35 beat 184: expected
                                                                                ...
settings_change, totals         ``+plant=total``: TOTAL_ZIGZAG_LO expected one  register 008 reads 1784, picture
                                higher                                          1 has 1785
bist_between, BIST              ``+plant=bist``: a stuck cell in the field      BIST_FAIL: register 010 reads
                                reciprocal memory                               0200
reset_mid_mb, beats after a     ``+plant=beat +plant_beat=4000``                macroblock 47 beat 160: expected
reset                                                                           ...
``make sim-more``               the arm-wins RTL copy; a configuration without  1 of 6 runs failed; the list
                                the bench                                       could not be read
``make sim-more-planted``       a planted line without a plant                  1 of 1 planted runs missed
gates, gate list                ``+plant=list``: ``u_cg_mbist`` listed as       gate u_cg_bist not found in the
                                ``u_cg_bist``                                   block
gates, bounds                   ``+plant=bound``: the read-out's gate given     workload: gate u_readout.u_cg
                                the closed bound                                open 51.2% of 4096 cycles, bound
                                                                                5.0%
gates, opening                  ``+plant=opens``: the BIST engine's gate        workload: gate u_cg_mbist never
                                expected to open                                opened
gates, ``test_mode``            ``+plant=test_mode``: ``test_mode`` left low    test_mode high, scan_en low: gate
                                in its phase                                    u_cg_mbist passed 0 of 64 clk
                                                                                edges
gates, ``scan_en``              ``+plant=scan_en``: ``scan_en`` left low in     scan_en high: gate u_cg_mbist
                                its phase                                       passed 0 of 64 clk edges
gates, idle block               ``+plant=idle``: ``scan_en`` left high in the   test_mode and scan_en low: gate
                                last phase                                      u_cg_mbist passed 64 of 64 clk
                                                                                edges
gates, all checks               mutants 7, 14, 18, 94 and 105                   section Mutants
input_hold, window              ``+plant=window``: case a's window opened one   case a, macroblock 2 behind two
                                macroblock early                                full buffers: beat 128 of the
                                                                                picture moved
input_hold, discard             ``+plant=discard``: the held picture start's    case c, a picture start after a
                                flag cleared, so it is taken and discarded      core reset: beat 0 of the picture
                                                                                moved
bist_pins, pins                 ``+plant=fault_free``: BIST with no fault       core reset after a failing BIST:
                                                                                pins read done 1, fail 0
stop_gap, open picture          ``+plant=closed``: the picture ended before     stop gap: picture open, input
                                the gap, so the input parks at once             idle: register 002 reads 0205
input_hold, combined_write,     the RTL before the design change (b9c1666)      each case's own error, listed in
bist_pins                                                                       run R61
stop_gap                        mutant 104 (``pp_valid`` dropped from the       stop gap: picture open, input
                                parked flag's waiting-beat term)                idle: register 002 reads 0205
bist_pins, reset sweep          the RTL before the BIST result flags (commit    31 of 94 core resets left the
                                015851f)                                        pins reading a pass (run R63)
bist_pins, sweep range          a copy of the bench whose sweep ends 200 ns     sweep of 16 resets: 0 after the
                                before the pins would rise                      pins rose, 16 before (run R63)
==============================  ==============================================  ==================================

Not covered
-----------

* Faults in two macros at once, and faults of other kinds (such as
  transition or read-disturb faults). The bench plants no fault in the upper
  half of a reciprocal word (above).
* Scan shift. ``scan_in`` stays low, and the scan shift simulation flushes
  every chain. ``test_mode`` and ``scan_en`` rise only in the gates run, on
  the drained block, where the gates alone are judged.
* ``ROW_BITS`` other than the built value. The cases are written for the
  package's value.
* A ring of more than one node. Hop handling is checked on single frames.
* ``clk`` periods other than the one given; the figure is in cycles.
* Resets longer than the minimum, and a ring reset inside a running matrix
  load (ring resets fall inside single accesses).
* The closing guard of release 1.1's ECO stage was never planted. The
  metal-only stage of release 1.2 uses the route guard below, which was.
* The gates run bounds each gate's share in one full-rate window and on the
  idle block. A gate that opens more than it needs but stays within its
  15-point margin, or only under back-pressure, BIST, a matrix load or a
  reset, goes unseen.
* ``lvl_ready`` low in exactly the cycle of a decision is not placed from
  the ports. The long stalls of ready_points cover decisions made while
  ``lvl_ready`` is low.
* A CONTROL write performed one cycle ahead of a NEXT_SETTINGS write would
  hide an arm that wins over a load in arm_load, since the run takes the
  distance between a read and a write from NEXT_SETTINGS.
* In the totals sweep the high words and TOTAL_MBS of pictures 4 and 5 are
  equal, so the words cannot tell an end just before TOTAL_ZIGZAG_HI from
  one just after it, nor place an end among the last three reads. The spans
  of the split and late classes cover those reads together.
* The spare patch's choice of cut nets rests on random patterns (262,144).
  A wrong choice fails the equivalence proof of the patched netlist, so it
  cannot reach a layout, but a rarely sensitised difference could also make
  the script miss a changed register, which the proof would then report.
* The logic patch of release 1.1 is limited to named registers. A change
  whose effect reached a register left off the list would show only as a
  failed equivalence proof (as the proof without the DC predictors did), not
  as a smaller patch.
