Mauke-DCT plan
==============

Mauke-DCT is the field/frame DCT decision unit of an MPEG-2 4:2:2 intra
encoder for 1080i contribution, in IHP SG13G2 at 142 MHz. Every macroblock is
transformed twice, once in frame line order and once in field line order, by
two identical paths. Each path quantizes its coefficients and counts the bits
that its levels would cost under zigzag and under alternate scan. The decision
unit keeps the cheaper dct_type under the picture's scan, with ties going to
frame, and streams the levels of that path to the VLC packer. It also keeps
per-picture totals under both scans, so that the host can choose the next
picture's scan.

This document is the block's specification. The ports and registers, as seen
from outside, are in the interface note; the unit ports are in the unit note.
The block is implemented flat, as one level ``mauke_dct``.

Data flow
---------

A macroblock arrives from the preprocessor as 128 beats of the ``pp_`` stream,
in block-planar order: 64 luma words (16 lines of 4 words), then 32 Cb and 32
Cr words (16 lines of 2 words). Each word holds four horizontally adjacent
samples of one component on one line, the leftmost in bits [7:0].

The input stage writes every beat into the free macroblock buffer of both
paths in the same cycle, at the word address equal to the beat number (0 to
127). Once a macroblock is complete in both paths it can be admitted. Both
paths start it in the same cycle and then run in lock step at one sample a
cycle, so a macroblock takes 512 cycles. Inside a macroblock nothing stalls.

Each path reads the eight blocks in coded order (Y0, Y1, Y2, Y3, Cb0, Cr0,
Cb1, Cr1), row by row, one 32-bit word every four cycles.

================  =====================================  =====================================
block             frame path (dct_type 0)                field path (dct_type 1)
================  =====================================  =====================================
Y0, Y1            luma lines 0..7, x 0..7 and x 8..15    luma lines 0, 2, .. 14, x 0..7 / 8..15
Y2, Y3            luma lines 8..15, x 0..7 and x 8..15   luma lines 1, 3, .. 15, x 0..7 / 8..15
Cb0, Cr0          chroma lines 0..7                      chroma lines 0, 2, .. 14
Cb1, Cr1          chroma lines 8..15                     chroma lines 1, 3, .. 15
================  =====================================  =====================================

Luma line L, word w (0..3) is at address ``4 L + w``; Cb line L, word w (0..1)
at ``64 + 2 L + w``; Cr at ``96 + 2 L + w``. Words 128 to 255 of the
macroblock buffers are never written or read in normal operation.

Forward DCT
-----------

The transform is separable, with the constants

``C[u][x] = round(8192 * c(u) / 2 * cos((2x + 1) u pi / 16))``, with
``c(0) = 1/sqrt(2)`` and ``c(u) = 1`` otherwise,

listed in ``mauke_pkg``. ``ROW_FRAC = ROW_BITS - 11`` is the number of
fraction bits of a row result. Rounding is half up, written ``rnd(a, s) =
(a + 2^(s-1)) >> s`` with an arithmetic shift.

* Row DCT, for block row y and sample ``s[y][x]`` (0..255):
  ``G[y][u] = rnd(sum_x C[u][x] s[y][x], 13 - ROW_FRAC)``, a ROW_BITS signed
  value (at most 721 in magnitude before scaling, so no clipping is needed).
* Column DCT: ``F[v][u] = clip(rnd(sum_y C[v][y] G[y][u], 13 + ROW_FRAC),
  -2048, 2047)``.

Since ``C[u][7-x] = C[u][x]`` for even u and ``-C[u][x]`` for odd u, each
transform first forms ``s[x] + s[7-x]`` and ``s[x] - s[7-x]`` for x from 0 to
3, and each of its eight accumulators adds four products of these a row or
column. Every sum is exact in integers, so the results do not depend on the
order of the terms.

F is the standard DCT ``1/4 c(u) c(v) sum sum f cos cos`` with no level
shift, so the DC term is eight times the block mean. The row results are
written to the transpose memory by rows and read by columns, with two block
slots used in turn. Words 128 to 255 of the transpose are never used.

The accuracy requirement is a peak error of one unit of F against a
double-precision DCT rounded to the nearest integer, and an overall mean
squared error below 0.07, over random and extreme blocks. Every ``ROW_BITS``
from 13 to 16 meets it. The block is built with ``ROW_BITS`` 13. The IEEE 1180 figures below are given for comparison
only, since they bind a decoder's inverse DCT and not an encoder's forward
one; the DC constant's rounding puts the DC term over their per-position
limits at every ``ROW_BITS``. The tables come from the reference model's
``accuracy`` command.

.. include:: accuracy.rst

Quantization
------------

Levels are computed per coefficient, with the settings of the macroblock's
bank and its ``quantiser_scale_code`` (0 is taken as 1).

* DC (p = 0): with ``d = 3 - intra_dc_precision``,
  ``level = clip(rnd(F, d), 0, 2^(8 + intra_dc_precision) - 1)``
  (for d = 0 the level is F itself).
* AC: ``qs`` is ``2 * quantiser_scale_code`` when q_scale_type is 0, and the
  non-linear table value (1, 2, 3, 4, 5, 6, 7, 8, 10, 12, 14, 16, 18, 20, 22,
  24, 28, 32, 36, 40, 44, 48, 52, 56, 64, 72, 80, 88, 96, 104, 112) when it is
  1. ``rq = floor(65536 / qs + 1/2)`` (17 bits). ``r`` is the 16-bit
  reciprocal of the matrix weight at position p for the block's component,
  read from the reciprocal memory. Then
  ``m = |F|``, ``p1 = (m * r) >> 6``, ``mag = min((p1 * rq + 2^21) >> 22,
  2047)``, and the level is ``mag`` with the sign of F.

The host loads ``r = min(floor(65536 / W + 1/2), 65535)`` for each weight W
(1 to 255) of the intra and chroma intra matrices, so that ``mag`` is
``16 |F| / (W qs)`` rounded to the nearest integer within one unit.

Levels are written to the path's level buffer for the macroblock, two levels a
word in raster order: level at raster position p of block b goes to word
``32 b + p / 2``, bits [15:0] for even p and [31:16] for odd p, sign-extended
to 16 bits.

Reciprocal and level memory accesses
------------------------------------

Both memories are used a whole word at a time, because the energy of a macro
access depends on its enables and not on the bit mask. A path reads 128
reciprocal words and writes 256 level words a macroblock.

The reciprocal memory holds the reciprocals of one component at four raster
positions in each word. Word ``{c, p[5], p[2:0]}`` (words 0 to 31) holds
component c at the positions p that differ only in ``p[4:3]``, which selects
the lane. Words 32 to 63 are not used. Word 9, for example, holds the luma
reciprocals of positions 33, 41, 49 and 57.

=========  ==========================================
bits       reciprocal of component c at position p
=========  ==========================================
[15:0]     ``p[4:3] = 0``
[31:16]    ``p[4:3] = 1``
[47:32]    ``p[4:3] = 2``
[63:48]    ``p[4:3] = 3``
=========  ==========================================

Element i of a block is at ``p = 8 i[2:0] + i[5:3]``, so ``p[4:3] = i[1:0]``
and elements 4k to 4k + 3 share one word. The quantizer reads it when element
4k arrives and takes lane ``i[1:0]`` in its stage 3. The capture register
holds the word for elements 4k + 1 to 4k + 3, and the next word reaches it
one cycle after element 4k + 3 has used the old one. A ring access to MATRIX
address ``0x100 + 64 c + p`` writes lane ``p[4:3]`` of the same word through
the bit mask, or reads that lane, so the host sees the reciprocals as before.
BIST writes and compares all 64 bits of words 0 to 63.

The level buffers keep their layout. Word ``32 b + p / 2`` holds the level at
even p in [15:0] and at p + 1 in [31:16], and these are elements i and i + 8
of block b, with ``i[3] = 0``. The level store holds the eight levels with
``i[3] = 0`` of the current group and writes the word whole when element
i + 8 leaves the quantizer, in the next cycle. Every word, the last of a
macroblock included, is therefore written in the cycle in which its upper
half was written alone before (release 1.2), and the read-out sees a buffer
no later. Port A of a level buffer only writes, so its ``A_WEN`` is its own
``A_MEN`` and the buffer that is not written sees neither.

==================  ==========================  ==========================
memory              release 1.2, a macroblock   now, a macroblock
==================  ==========================  ==========================
reciprocal u_rc     512 reads, 32 bits used     128 reads, 64 bits used
level u_lv0/u_lv1   512 half-word writes        256 full-word writes
==================  ==========================  ==========================

Bit counting
------------

For every block the counter adds the run-level code lengths of its AC levels
(positions 1 to 63) in scan order, under zigzag and alternate scan in
parallel, and the end-of-block code.

* The code length of a (run, ``|level|``) pair is taken from table B.14
  (intra_vlc_format 0) or B.15 (intra_vlc_format 1) of ISO/IEC 13818-2,
  including the sign bit. A pair that the table does not list costs 24 bits
  (escape, run and 12-bit level). The end-of-block code costs 2 bits in B.14
  and 4 in B.15. The lengths are typed into ``mauke_pkg`` and into the model.
* DC sizes are coded against the previous DC of the same component. The cost
  of a difference ``diff`` is ``len(size) + size``, with ``size`` the number of
  bits of ``|diff|`` (0 for 0) and ``len`` from table B.12 for luma (3, 2, 2,
  3, 3, 4, 5, 6, 7, 8, 9, 9) or B.13 for chroma (2, 2, 2, 3, 4, 5, 6, 7, 8, 9,
  10, 10).

The counter keeps each block's levels in a delay line of 57 entries, as 4-bit
codes that group the magnitudes costing the same in every run of both tables
(1 to 7 singly, 8 and 9, 10 and 11, 12 to 14, 15, 16 to 18, 19 to 31, 32 to
40, and 41 or more). Both walks start when element 29 of the block arrives,
the earliest point at which each scan position has arrived when it is read,
and step one position a cycle. The result follows the last level of a
macroblock by 34 cycles.

Inside a macroblock the counter adds the DC costs of Y1 against Y0, Y2 against
Y1, Y3 against Y2, Cb1 against Cb0 and Cr1 against Cr0. It reports the sums
``cost_zigzag`` and ``cost_alternate`` (AC, EOB and these DC terms), and the
first and last DC level of each component.

Decision and totals
-------------------

The decision unit holds a DC predictor per component. At a macroblock that
carries the slice-start flag (every picture-start macroblock must carry it,
as every MPEG-2 picture begins with a slice) the predictors are first set to
``2^(7 + intra_dc_precision)``. For each path it adds the cost of Y0, Cb0 and
Cr0 against the predictors to both of its sums. Under the picture's scan (the
bank's alternate_scan) it then picks field when the field cost is strictly
lower than the frame cost, and frame otherwise. The predictors take the last
DCs (Y3, Cb1, Cr1) of the chosen path.

A picture whose bank has ``frame_pred_frame_dct`` set codes every macroblock
with frame DCT. The host sets it for pictures whose two fields are one instant
(film material, progressive_frame 1), for which ATSC A/53 Part 4 (section
6.1.6) and SCTE 43 (section 7.1.6) require it. The macroblock modes of ISO/IEC
13818-2 (section 6.2.5.1) then carry no dct_type, and frame DCT is implied.
The decision then picks frame whatever the costs, the read-out sends the frame
path's levels with ``lvl_dct_type`` at 0, and the predictors take the frame
path's last DCs. The field path still runs in lock step and its levels and
costs are dropped, so admission, the 512-cycle spacing, the stop, BIST and
both resets behave exactly as in any other picture. A write of
``frame_pred_frame_dct`` travels with the picture's bank like every other
setting, so it never changes a picture already admitted.

The totals add, for each scan, the lower of the two paths' full costs under
that scan, both with the predictors of the path actually chosen before this
macroblock. They count the bits that each scan would have cost with dct_type
chosen for that scan. In a picture with ``frame_pred_frame_dct`` set, field
DCT is not available to either scan, so each total adds the frame path's full
cost under that scan, with the frame path's predictors. The totals then advise
the next picture's scan with the costs that such a picture can actually use. A
picture is closed six cycles after the decision of a macroblock that carries
the picture-end flag, once that macroblock's last cost byte has been added,
two cycles after the decision of a macroblock that carries the picture-start
flag, before its own costs are added, or in the first cycle of the drained
state, whichever comes first. When a picture that holds at least one
macroblock is closed, its totals and macroblock count are copied to
``TOTAL_ZIGZAG``, ``TOTAL_ALTERNATE`` and ``TOTAL_MBS``, and the running sums
restart at zero. The same load clears ``TOTALS_STABLE``, which the host sets
with ``TOTALS_ARM`` before it reads the totals and reads after them, so that
it can tell a set of reads that a picture end interrupted (release 1.2).

Read-out
--------

Once the decision for a macroblock is made and the previous read-out has
finished, the read-out reads the chosen path's level buffer from word 0 to
word 255 and sends one word a beat on ``lvl_data``. Blocks therefore leave in
the order Y0, Y1, Y2, Y3, Cb0, Cr0, Cb1, Cr1, which is MPEG-2's 4:2:2 block
order, and within a block in raster order, two levels a beat. The first beat
of each macroblock carries ``lvl_mb_first`` with its quantiser_scale_code and
its slice-start and picture-start flags; ``lvl_dct_type`` is valid on every
beat. When the last word has been read the level buffer is released.

The read address register advances only in cycles that follow a cycle with
``lvl_ready`` high, and three register stages follow it (the SRAM, the DOUT
capture register at the macro, and the output register at the east edge).
The block therefore presents at most four beats from the first cycle with
``lvl_ready`` low, that cycle included.

Admission, pictures and the stop
--------------------------------

A complete macroblock is admitted to both paths when

* the core is running (not stopped),
* the matrices-valid bit is set,
* the paths' readers can start it without a gap in their sample stream, and
* the level buffer that it will fill has been released by the read-out.

Level buffers and macroblock buffers are used in turn, 0 then 1. At admission
of a macroblock that carries the picture-start flag, the next-picture settings
are copied to the bank not in use and the bank index toggles; every macroblock
carries its bank index to the quantizer, counter and decision. With no stall
at the packer the admission adds no bubble, so macroblocks are admitted every
512 cycles, across picture boundaries too.

The host stops the core with the STOP command. The stop takes effect at the
input's next picture boundary: with a stop pending, the input stage takes no
first beat that carries the picture-start flag, and after it has taken a
macroblock that carries the picture-end flag it takes no further first beat.
A picture-start first beat in the middle of a macroblock moves before the
input can hold it, so it is beat 0 of a new picture even with a stop pending,
and the stop then waits for that picture's end.
It is then parked. With no picture open at the input (after a picture-end
macroblock, or with none taken since a core reset), the input parks at once.
A picture whose last macroblock lacks ``pp_pic_last`` stays open, and a pending
stop then waits for the next picture-start first beat. The macroblocks already taken are admitted and coded as
usual. When the input is parked, both macroblock buffers are empty, and the
paths, the decision and the read-out are idle, the core enters the drained
state: the picture's totals are final and DRAINED reads 1. RELEASE leaves the
drained state (or cancels a pending stop) and admission resumes.

Matrix words, MATRIX_VALID and BIST_START are accepted only in the drained
state. At any other time they are dropped and set a sticky error bit. Since
the macroblock buffers are empty in the drained state, no macroblock that the
input has taken is lost to a BIST run.

The core leaves reset stopped and drained, with the matrices-valid bit clear,
and admits nothing until the host has loaded or confirmed the matrices and
released it. After a core reset the input stage takes and discards every beat
until a first beat that carries the picture-start flag; that beat waits until
release. A macroblock that was partly received when the reset came is lost.

Input framing
-------------

Beat 0 of a macroblock carries ``pp_mb_first`` together with the quantiser
scale code and the slice-start, picture-start and picture-end flags. A beat
without ``pp_mb_first`` where beat 0 is expected is taken and discarded, and a
beat with ``pp_mb_first`` in the middle of a macroblock abandons the partial
macroblock and is beat 0 of a new one. Both set the sticky ALIGN error (not during the discard after a reset).

Resets and clock crossings
--------------------------

The core (``rst_n``) and the ring (``ring_rst_n``) each have a reset that is
asserted asynchronously and released through a two-flop synchronizer of its
own clock. Each must be held low for at least 200 ns (four ``ring_clk``
periods), so that the other domain sees the handshake
line fall before the reset domain can answer again, and held data registers
are not changed while the other side may still sample them.

Every register has one owning domain. Ring accesses reach the core through a
four-phase handshake: the ring node holds the write flag, address and data in
registers without reset, raises ``hs_req``, and waits for ``hs_ack``; the core
answers with ``hs_rdata`` and an abort flag in held registers and raises
``hs_ack``. After its own reset the ring node raises no request until
``hs_ack`` is low. After its own reset the core answers a request that is
already high with the abort flag set and without performing it, and then waits
for ``hs_req`` to fall. A transfer is therefore performed once with the data
that the ring node held, or not at all, whichever domain resets; the host sees
a retry in the second case.

* A core reset alone clears every core register (settings, matrices-valid,
  errors, totals, BIST results), loses the macroblocks in flight and returns
  to the drained state. Reciprocal memory contents are kept but not trusted
  (MATRIX_VALID must be written again). NEXT_SETTINGS reads 0 afterwards,
  ``frame_pred_frame_dct`` included, so the host writes it again before
  RELEASE. The ring node keeps its state.
* A ring reset alone clears the ring node and the BIST status outputs. The
  core keeps coding; a transfer in flight is performed once or not at all.
* The core keeps a BIST run's result as two flags, passed and failed. One of
  them rises as the run ends, and both fall at the next BIST_START or a core
  reset, so no event changes both. Each crosses to ``ring_clk`` through a
  two-flop synchronizer of its own, and the pins are registered from the two
  synchronized flags: ``bist_done`` is their OR and ``bist_fail`` the
  synchronized failed flag. Whatever moment a core reset picks, the pins read
  0,0 or done 1 with the run's result, and no flop in the ring node samples a
  flag that a reset may be changing.
* The ring node reads ``hs_rdata`` and ``hs_abort`` as the synchronized
  ``hs_ack`` rises. They have no reset; a core reset drops ``hs_ack`` at once,
  and they change at the earliest four ``clk`` cycles after a reset of at
  least 200 ns ends, while the node reads them at most two ``ring_clk`` cycles
  (100 ns) after the edge at which it saw the acknowledge.

No port accepts a transfer while the logic behind it is in reset:
``pp_ready`` and ``lvl_valid`` are low during a core reset, and the ring node
drops every frame during a ring reset (``ring_out_valid`` low).

Memory BIST
-----------

BIST_START, accepted in the drained state, clears the matrices-valid bit and
the BIST results and runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down
r1 w0; r0) on all twelve macros in parallel through their BIST ports, over
256 addresses (the 64-word reciprocal memories take part at addresses 0 to
63). The two-port macros are then read once more through port B, expecting
0. MEN and BIST_MEN are low for two cycles around each change of BIST_EN. A
run takes 2,824 cycles. BIST_DONE then reads 1 and BIST_FAIL holds one
bit per macro. Every word of every macro holds 0 after a run.

Clocks and modes
----------------

========  ==========  ==========================  ===============================================
clock     port        period                      domain
========  ==========  ==========================  ===============================================
clk       clk         7.042 ns, 50 ns in shift    everything except the ring node
ring_clk  ring_clk    50 ns, asynchronous         ring node and the BIST status pins
========  ==========  ==========================  ===============================================

========  ========  ========  =================================================================
mode      clk       ring_clk  case analysis
========  ========  ========  =================================================================
func      7.042 ns  50 ns     ``scan_en`` 0, ``test_mode`` 0, BIST enable 0
bist      7.042 ns  50 ns     ``scan_en`` 0, ``test_mode`` 0, BIST enable 1
shift     50 ns     50 ns     ``test_mode`` 1, ``rst_n`` 1, ``ring_rst_n`` 1; ``scan_en`` free
capture   7.042 ns  50 ns     ``scan_en`` 0, ``test_mode`` 1, ``rst_n`` 1, ``ring_rst_n`` 1
========  ========  ========  =================================================================

In the shift mode ``scan_en`` is left free, so the shift paths, the capture
paths at the tester's period and the scan enable net itself (port to every
flop's and every clock gate's scan enable, against both clocks) are all
timed. The capture mode times the launch and capture pulses of an at-speed
capture one core period apart (section Test gives the sequence). Its port
budgets are the tester's 20 ns, and the stream ports and the ``clk`` chain
outputs get seven core periods for setup.

The macros' CLK and BIST_CLK pins are never gated, and hang on a branch of the
``clk`` tree about 1.0 ns ahead of the register sinks at the slow corner. The
lead is the macros' input hold margin (0.85 to 1.03 ns of hold at the slow
corner, against about 0.35 ns of clock to Q) and the setup margin of the DOUT
capture registers, whose data arrive 5.3 to 5.6 ns after the macro clock.
DOUT capture keeps about 0.12 ns of hold at the fast corner with this lead.
Each path's datapath flops sit behind a clock gate that is open while the path
holds a macroblock, the BIST engine's behind one that is open while it runs,
and most other registers behind gates of their own (below).

Every crossing between ``clk`` and ``ring_clk`` is a two-flop synchronizer
(``hs_req``, ``hs_ack``, ``bist_done``) or a held register read only after
its synchronized qualifier has risen (handshake address, data and read data,
the BIST failure flag). The constraints bound every crossing by a maximum
delay and no clock groups are used.

Clock gating
------------

At the sustained workload most registers outside the paths' datapaths hold
their value in most cycles, and an idle flop on a running clock still draws
its clock pin's power, so they sit behind clock gates as well. Every gate is a
``clock_gate``. Its enable is true in every cycle in which a register behind
it can change, so each register keeps its own load condition and the gate
removes only edges that would load nothing new. The enables are registers or
a few gates from registers, because the enable must settle before the clock
reaches the gate, 0.3 to 0.5 ns ahead of the flops behind it. The clock
gating check of the timing covers them.

.. list-table::
   :header-rows: 1
   :widths: 17 11 17 20 35

   * - gate
     - unit
     - flops behind it
     - enable
     - why the enable covers every load
   * - ``u_frame.u_cg``, ``u_field.u_cg``
     - dct_path
     - every flop of the reader, both DCTs, the transpose, the quantizer, the
       level store but its held levels, and the counter
     - ``busy``, ``start``, ``in_reset``
     - A path's units change only from the admission of a macroblock until the
       cost that ends it, which ``busy`` counts.
   * - ``u_*.u_cg_port``
     - dct_path
     - 22: ``mb_men``, ``mb_wen``, ``mb_ren``, ``mb_addr``
     - ``mbw_en``, ``rd_en``, ``mb_men``, ``in_reset``
     - An address loads with a write or a read of its buffer. The enables
       follow these and fall in the next cycle, while ``mb_men`` is still set.
   * - ``u_*.u_cg_din``
     - dct_path
     - 32: ``mb_din``
     - ``mbw_en``
     - The write data loads only with ``mbw_en``.
   * - ``u_*.u_cg_mx``
     - dct_path
     - 25: ``mx_men_q``, ``mx_wen_q``, ``mx_addr_q``, ``mx_comp_q``,
       ``mx_data_q``
     - ``mx_en``, ``mx_men_q``, ``in_reset``
     - The address, component and data load only with ``mx_en``. The enables
       follow it and fall in the next cycle, while ``mx_men_q`` is still set,
       and ``mx_wen_q`` is never set without ``mx_men_q``.
   * - ``u_*.u_store.u_cg_held``
     - level_store
     - 96: the eight held levels
     - ``lvl_valid`` with ``idx[3]`` at 0
     - A level is held only when it arrives with ``idx[3]`` at 0. The held
       levels have no reset. The gate is fed by the path's gated clock.
   * - ``u_*.u_mb0.u_cg``, ``u_*.u_mb1.u_cg``
     - sram_1p_256x32
     - 37: ``a_q`` and the compare registers
     - ``a_capture``, ``bist_en``, ``bist_clear``, any compare register set
     - ``a_q`` loads only with ``a_capture``. The expected-data stages and a
       BIST read need ``bist_en``, ``bist_clear`` clears the fail flag, and
       otherwise a compare register changes only while it is set itself.
   * - ``u_*.u_tr.u_cg``
     - sram_2p_256x16
     - 23: ``a_q`` and the compare registers
     - ``a_capture`` and the same BIST terms
     - As above. ``b_q`` keeps the free clock, because the transpose reads in
       every cycle of a macroblock.
   * - ``u_*.u_rc.u_cg``
     - sram_1p_64x64
     - 69: ``a_q`` and the compare registers
     - ``a_capture`` and the same BIST terms
     - As above.
   * - ``u_*.u_lv0.u_cg``, ``u_*.u_lv1.u_cg``
     - sram_2p_256x32
     - 71: ``a_q``, ``b_q`` and the compare registers
     - ``a_capture``, ``b_capture`` and the same BIST terms
     - As above. Port A is read only by BIST, so one gate serves both ports.
   * - ``u_input.u_cg_write``
     - mb_input
     - 60: ``mbw_buf``, ``mbw_addr``, ``mbw_data``, ``mb_ctx0``, ``mb_ctx1``
     - ``take``
     - All load only with a beat taken. A context loads with a first beat,
       which is taken too.
   * - ``u_decision.u_cg``
     - decision
     - 668: every flop but ``in_reset``
     - ``in_valid``, ``pic_close``, not ``idle``, ``in_reset``
     - Each stage loads with its valid bit, and the totals with a total valid
       bit or a picture close. The valid bits shift only while one is set or
       ``in_valid`` is high, and ``idle`` is low while any is set.
   * - ``u_readout.u_cg_queue``
     - readout
     - 18: the decision queue
     - ``dec_valid``
     - The queue loads only with a decision.
   * - ``u_readout.u_cg``
     - readout
     - 114: every other flop but ``bist_seen`` and ``in_reset``
     - ``dec_valid``, not ``idle``, ``bist_en``, ``bist_seen``, ``in_reset``
     - While the unit is idle no job waits or runs, no read is in the capture
       pipeline and ``lvl_valid`` is low, so only a decision loads anything.
       ``lvl_data`` copies a level capture register in every cycle, and BIST
       reads change those, so the gate is also open while ``bist_en`` is high
       and for one cycle after (``bist_seen``).
   * - ``u_ctrl.u_cg``
     - core_ctrl
     - 70: the handshake, matrix port, next settings, banks and admission
       state
     - ``req_sync``, ``hs_state`` not idle, ``start``, ``lv_release``,
       ``in_reset``
     - The handshake, matrix port and next settings registers change only
       with a synchronized request or outside the idle state, which every
       performed access leaves. The banks and the admission state change only
       at an admission or a level buffer release.
   * - ``u_*.u_row.u_cg_buffer``, ``u_*.u_col.u_cg_buffer``
     - dct_row, dct_col
     - 32 and 52: the four waiting inputs
     - a valid input with index 0 to 3
     - Each waiting input loads only with its own index. The transforms' gates
       are fed by the path's gated clock.
   * - ``u_*.u_row.u_cg_pair``, ``u_*.u_col.u_cg_pair``
     - dct_row, dct_col
     - 22 and 30: pair sum, difference and ``pair_k``
     - a valid input with index 4 to 7
     - The pair registers are read only in the next cycle, and only when it
       is a pair cycle. With the gate open they load in other cycles too, and
       the operand registers then load zero.
   * - ``u_*.u_row.u_cg_operand``, ``u_*.u_col.u_cg_operand``
     - dct_row, dct_col
     - 148 and 180: the seven operands, the shared sign and the row start
     - ``pair_valid``
     - Outside the pair cycles the operands would load zero, which the
       accumulators never read while their gate is closed.
   * - ``u_*.u_row.u_cg_sum``, ``u_*.u_col.u_cg_sum``
     - dct_row, dct_col
     - 192 and 224: the eight accumulators
     - the operand registers hold a pair's operands
     - Outside those cycles an accumulator would add its operand register
       again, which holds zero there only while the operand gate is open too.
       The gates open together in test, so this holds while ``test_en`` is
       steady.
   * - ``u_*.u_row.u_cg_hold``, ``u_*.u_col.u_cg_hold``
     - dct_row, dct_col
     - 39 each: frequencies 5 to 7
     - ``sums_ready``
     - The hold registers load only with ``sums_ready``.
   * - ``u_cg_mbist``
     - mbist
     - 26: the whole engine
     - ``bist_running``, ``bist_start``, ``in_reset``
     - The engine leaves its idle state only with a start, and ``running``
       stays high until it is back.

* A gate over flops with a reset is also open while the core reset holds.
  ``in_reset`` is a flop of the free clock that reads 1 from the reset to the
  first edge after its release, so that a two-state start with the reset
  already low still clears the gated flops. The wrappers' gates take their
  set compare registers instead, which clears them the same way. A fail flag
  that a failing BIST run has set therefore keeps its wrapper's gate open
  until the next BIST start clears it.
* Flops whose changes the enable could not cover with a few gates keep the
  free clock: the wrappers' capture flags, the transpose's port B capture
  register, the input's framing state and stream handshake, the controller's
  status flags and request synchronizer, the paths' macroblock counters, and
  the ``in_reset`` and ``bist_seen`` flops.
* At the workload (run R22) the path gates are open in 88.5% of cycles, the
  held-level and read-out gates in about half, the buffer ports' in 55%, the
  input's, write data's and reciprocal wrappers' in 11 to 22%, the level and
  macroblock buffer wrappers' and the controller's in 8 to 13%, the decision
  unit's in 2.3%, and the matrix port, transpose wrapper, read-out queue and
  BIST gates in under 1%. In the gate unit bench at full rate the transforms'
  buffer, pair, operand and accumulator gates are open in 50% of cycles and
  their hold gates in 12.5%. The second testbench's gates run bounds each
  share.
* In the transforms the gates of the pair, operand and accumulator registers
  also stop loads whose value nothing reads, so those registers do not keep a
  load condition of their own. The outputs equal those of the block with every
  gate open as long as the test enables stay steady, which the clock gate unit
  testbench compares in every cycle. A test enable that rises while a row or
  column is being sent makes each accumulator add its held operand once more,
  so up to eight values of that row or column come out wrong. ``test_mode`` and
  ``scan_en`` change only on a drained block, and the next row restarts the
  accumulators.
* Every gate's test enable is ``scan_en`` (``scan_en`` or ``test_mode`` up to
  release 3.2). Every gate is therefore open in shift, and in a scan capture
  each gate follows its own enable, so that the enable logic is tested
  through the registers behind the gate.

Test
----

The block has full scan. Flops are swapped for scan flops after the floorplan
and stitched by location after the first global placement, into seven chains
in the ``clk`` domain and one in the ``ring_clk`` domain, so no chain needs a
lockup latch. No chain ends on a synchronizer's first stage. In ``func`` and
``bist`` the chain outputs are gated by ``test_mode``. Scan shift runs at
20 MHz from the chip's test controller, so every port is held to the 20 ns
budget of the ring in the ``shift`` mode. A shift simulation flushes every
chain of the final netlist.

In capture ``test_mode`` stays high, so the resets come from their ports, and
``scan_en`` is low, so the clock gates follow their own enables. A capture of
``clk`` (launch on capture) runs as follows, counted from the last shift edge
at 0 ns:

==========================  ==============================================
time                        tester
==========================  ==============================================
0 to 20 ns                  ``scan_en`` falls, the inputs take their values
100 ns                      launch pulse of ``clk``
107.042 ns                  capture pulse of ``clk``
capture + 0 to 20 ns        ``scan_en`` rises
capture + 90 ns             first strobe of ``scan_out``
capture + 100 ns            first shift edge
==========================  ==============================================

``ring_clk`` stays low from the last shift edge to the first one after the
capture, because the ring's synchronizer and held registers feed enables of
the core with no phase relation to ``clk``. Chain 7's registers capture in a
procedure of their own, on ``ring_clk`` pulses with ``clk`` stopped. Both
resets stay high through shift and capture and change only with both clocks
stopped, since the bypass releases them straight from the ports and no mode
times that release. The ``shift`` mode times ``scan_en`` against the launch and
first shift edges, the ``capture`` mode the two pulses, and its exceptions take
the inputs and strobes of this table with seven core periods (49.3 ns) for
setup. The capture testbench asserts eight (56.3 ns) of quiet inputs before
each pulse, no output compare sooner after the capture pulse, and no
``ring_clk`` edge while ``scan_en`` is low.

A gate-level capture test loads the chains, captures, unloads and compares
against the fault-free netlist with each gate's enable stuck at 0 and at 1.

Floorplan
---------

The outline is a rectangle 1.3 times as wide as it is high. Utilization is
the standard-cell area of the scan-inserted netlist plus the macro area, over
the core area less the keep-out, and is 53% at the first floorplan. The core
fills the die, since the macros lie flush with the die edges. With ``A_c``
the cell area and ``A_m`` the macro area (799,035 um2 for the twelve macros),

``A_die = (A_c + A_m) / (0.53 * (1 - 0.08))``, ``H = sqrt(A_die / 1.3)``,
``W = 1.3 H``.

At the planned 560,000 um2 of cells this gives 2.79 mm2, about 1,904 x
1,464 um. The outline frozen at RTL freeze (commit 15eb894, ``ROW_BITS`` 13)
is 1,970.40 x 1,515.78 um, die_area_um2 2,986,693, from 650,889 um2 of cells
after the scan swap and 799,040 um2 of macros, at 53.11% utilization. The
keep-out is then 488.81 um a side, at x 412.40 to 901.21 and y 361.91 to
850.72. The keep-out is a square of 8% of the die area (472 um a side at
that size), centred one third of the width in from the west edge and at 40%
of the height. It blocks placement and every layer from Metal1 to TopMetal1,
and no strap crosses it. The outline is fixed at RTL freeze, from the
synthesis run of that commit; the floorplan generator derives every position
from the die size, the keep-out and the macros' LEF.

======================  ===========================================================  ==============
macros                  place                                                        pins face
======================  ===========================================================  ==============
frame u_mb0, u_mb1      north-west corner, u_mb0 at the north edge, 72 um channel    the channel
field u_mb1, u_mb0      south-west corner, u_mb0 at the south edge, same channel     the channel
frame u_tr              north edge, east of the buffer pair                          south
field u_tr              south edge, east of the buffer pair                          north
frame u_lv0, u_lv1      north-east corner, u_lv0 at the north edge, 140 um channel   the channel
field u_lv1, u_lv0      south-east corner, u_lv0 at the south edge, same channel     the channel
frame u_rc, field u_rc  east of the keep-out, top and bottom of the region           each other
                        between the level-buffer pairs
======================  ===========================================================  ==============

The frame path takes the north band and the field path the south band. The
quantizers, the decision and the read-out share the region east of the
keep-out, and the ``lvl_*`` output registers sit at the east edge. The input
stage sits on the west edge between the buffer pairs. About 320 um of the
north edge, between the frame transpose and the level buffers, carries the
ring, test and BIST pins. Macros keep at least 20 um of halo where they do
not touch the die edge.

Compact derivative
~~~~~~~~~~~~~~~~~~

Release 4.0 is a second configuration of the same RTL and synthesized
netlist for the encoder's cost-down chip, in at most 2,540,000 um2 (release
3.4's outline less 15%) at 1.3:1. The chip's monitor is the same, so the
keep-out keeps its 488.81 um side and its place, a third of the width in and
40% up. ``flow/floorplan.py --outline compact`` takes the tallest whole-row
die within the area, 1,812.96 x 1,394.82 um (2,528,753 um2). The keep-out is
then 9.45% of the die, at x 359.91 to 848.72 and y 313.52 to 802.33, and
utilization by the formula above is 65.92%.

The data flow and the macros' sides stay those of the table above. Three
sizes change, each derived by the floorplan script from the die, the
keep-out and the LEF (run R55):

* The field buffer pair stands under the keep-out's west end, so its channel
  is what the room below the keep-out leaves after the 20 um halo, 55.95 um.
  The frame pair takes the same channel. About 190 signal nets leave each
  channel on Metal3 and the Metal5 tracks between the core straps, and a
  48 um channel overflowed at its mouth.
* The north row holds the buffers, the transpose, the 90 ring, test and BIST
  pins and the level buffers only with the pins at 2.35 um, so their least
  pitch is four Metal2 tracks.
* The reciprocal macros stand flush with the east edge instead of 60 um east
  of the keep-out. The channel beside the keep-out, which both bands' wires
  to the quantizers, the decision and the read-out cross, is then 180 um wide.
  Its 60 um next to the keep-out stay free of cells. The ``lvl_*`` pins lie
  on the east edge between the two reciprocal macros, where the read-out
  and its output registers sit, one select stage from the four level
  buffers.

The quantizer regions start at the west end of their macro's pin edge as
before and grow until the quantizer fills at most half of its region. The
window between the field buffer pair and the keep-out is the 20 um halo, with
48 Metal3 and 37 Metal5 tracks. The west band keeps the soft blockage from the
buffer pair up to the keep-out's centre, which keeps most of the field row
transform in the south band. Above it the placer still puts 174 field-path
cells (some of the row transform's pair registers and the buffers' port
registers), and 53 nets cross the window, 62% of its tracks (design review,
F1). It routed without a violation.

The requirements' 53% starting utilization cannot hold in this area: the
cells and macros would need 3,066,456 um2 at 53%. The derivative is therefore
at 65.92%, and its floorplan check holds utilization to at most 70% instead,
with the standard-cell density of each region reported beside it (run R55).

The grid is the frozen outline's recipe on the new outline. The pads stand on the
TopMetal1 straps nearest to 1/6, 1/2 and 5/6 of the width on the north edge
and 1/6 and 2/3 on the south edge (VDD at x 328.96, 928.96, 1,528.96 and
328.96, 1,228.96; VSS 30 um west of each). The south VDD bus (x 326.96 to
810.96, 20 um) feeds the VDD straps under the keep-out from the south pad at
1/6. The keep-out's south edge comes within 3.56 um of the last VDD rail
below it, so the VSS bar there takes the top two rows of VDD via stacks
below the keep-out away under its span (18 stacks). It stops half the
TopMetal1 spacing (0.82 um) short of the keep-out, as at a block's edge, since
the chip's monitor may draw TopMetal1 up to its own edge, and is 8.03 um tall
(y 304.67 to 312.70). It joins the VSS straps under the keep-out to the VSS
strap at x 296.96 west of it. The north VSS bar over the frame transpose and the Metal5 bridges between
each transpose and its buffers are derived as in the frozen outline. The figures of
the grid are in section Power grid.

The clock tree of both outlines is built from placement alone and then
evened out by skew, before the macro branch joins it (run R59). Built
against the data paths, as release 3.4's was, it fed the derivative's frame
reciprocal gate from a size 1 leaf and took that branch 240 um out of the
way. On release 4.3 the registers arrive 2.055 to 2.499 ns at the slow
corner (0.443 ns), and on release 3.6 2.013 to 2.311 ns (0.298 ns). The
derivative's latest sink is the frame quantizer's element count behind the
frame path's gate, whose registers alone spread 0.401 ns. The macro branch
leads the registers' mean by 1.05 to 1.09 ns on both (least 0.89 and 0.92
ns, run R64). The tree takes inverters as well as buffers.

Power
-----

Power is that of the testbench's sustained workload (full-rate noise video
at the finest quantiser step, both paths and the read-out busy) on the final
netlist with extracted parasitics, at the typical corner, as sign-off measures
it. Release 1.2 drew 89.08 mW there, and release 2.0 must draw at most
80.2 mW, 10% less, without giving up timing margin. Almost all of it is
dynamic (leakage is 0.01 mW).

The reductions follow the data flow. A path needs one reciprocal for each
coefficient, and four coefficients in a row share a word, so the reciprocal
memory is read 128 times a macroblock. A level word holds two levels, so the
level buffers are written 256 times a macroblock. The transpose memory and the
macroblock buffers already move each value once. Registers outside the paths'
datapaths change in a few percent of cycles, so they sit behind clock gates
(section Clock gating), and the clock tree behind a closed gate stops too.

=====================  ===========  ===========  ===========  ====================================
group                  release 1.2  release 2.0  release 3.0  why
=====================  ===========  ===========  ===========  ====================================
SRAMs                  25.70 mW     10.52 mW     10.52 mW     reciprocal and level accesses
flops                  37.88 mW     30.09 mW     22.54 mW     30 gates, 96% of flops behind one;
                                                              then half the transforms' adds
clock tree             13.53 mW     9.90 mW      9.61 mW      buffers behind closed gates stop
logic                  11.96 mW     12.71 mW     10.25 mW     slew repair adds buffers; then
                                                              half the transforms' adds
total                  89.08 mW     63.22 mW     52.93 mW
=====================  ===========  ===========  ===========  ====================================

The release 1.2 figures are those of run R16, the release 2.0 ones those of
run R22 and the release 3.0 ones those of run R33. Release 2.1 changed only
the grid and kept release 2.0's power. The grid is checked at the workload's
power scaled as section Power grid says, since static drop and current are
linear in it.

Glitch power
~~~~~~~~~~~~

Sign-off's figure comes from a run without cell delays and holds no glitch
power. A run of release 2.0's routed netlist with delays from the typical
extraction drew 24.8% more over two macroblocks of the workload (run R26,
``make glitch-power``, 72.76 mW without delays and 90.77 mW with them). At
sign-off's 63.22 mW that is about 78.9 mW. Run R30 traced the 18.0 mW of
difference to the nets and registers where it arises:

* 12.2 mW in the transforms' accumulators. Each adder's operand came from a
  product register through an eight-way select by index and the negation,
  while the sum from its own register had already started the carry chain,
  so every bit of the adder and every D pin of the sum register switched
  several times a cycle, in every cycle.
* 3.5 mW in the product banks, whose shift-add chains three adders deep
  settle bit by bit into the product registers.
* 0.9 mW in the quantizers' weight multipliers, whose operands arrive
  together but whose own paths differ in depth, 0.4 mW in the bit counters
  and 0.9 mW elsewhere.

Release 3.0 changes the transforms of both paths, in three steps, each
measured in the same window before the next is judged (run R32):

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - step
     - change at the cause (row of R30)
     - expected in the window
     - cost
   * - operands
     - (transform accumulators, term select and negation) Each accumulator
       reads a register of its own, loaded with the selected and negated
       product, so that both adder inputs change at the clock edge.
       Frequencies 0 and 4 share one.
     - about half of the accumulators' 12.2 mW of glitch
     - seven operand registers for seven product registers, 35 flops more a
       path
   * - pairs
     - (transform accumulators, adder; product banks) Sums and differences
       of mirrored inputs halve the accumulators' adds and the product banks'
       work. The operand and accumulator registers hold in the other four
       cycles, behind clock gates.
     - half of what remains in the accumulators and product banks, with and
       without delays
     - four waiting inputs, the pair registers and wider operands, 127 flops
       and 8 clock gates more a path
   * - hold
     - (transforms' input and output registers) The accumulators keep their
       sums for four cycles after a row, so only frequencies 5 to 7 wait in
       hold registers loaded once, where seven registers shifted in every
       cycle.
     - about 3 mW without delays
     - 104 flops fewer and 2 clock gates more a path

With the trimmed operand of frequencies 0 and 4 (8 flops fewer a path) the
change adds 50 flops and 10 clock gates a path.

Measured in the window on each step's own layout (run R32), the operand
registers took the glitch from 18.0 to 13.7 mW, the pairs to 9.8 mW and the
zero-delay power from 74.0 to 63.8 mW, and the hold registers took 4.0 mW
more off the zero-delay power. Release 3.0 draws 71.14 mW with delays in
window 1 and 71.18 mW in window 2 (run R34), 21.6% and 21.5% below release
2.1, and its glitch share is 16.3% and 16.2%, from 24.8%. The 12% aimed at
was missed after three attempts (run R32). What remains is mostly the carry
ripple of the accumulators and product trees, whose operands now arrive
together, and the flops whose D pins see it.

The quantizer stays as it is. Its multiplier's operands already come from
registers at the same time, so its glitches come from the unequal depths of
its own partial product sums, and only registered partial products would stop
them. A stage of those holds more than a hundred flops a path, whose clock
and data power is more than the multiplier's 0.9 mW of glitch.

Power grid
----------

The grid owns TopMetal1 and shares Metal5. Metal1 followpins feed the rows.
Metal5 horizontal straps cross the standard cells and every macro's Metal4
supply pins (VDD!, VDDARRAY! and VSS!), and TopMetal1 vertical straps carry
current from the pads. The first grid was TopMetal1 4 um at a 60 um pitch and
Metal5 2 um at a 40 um pitch for each rail. Straps stop at the keep-out's
edge, and the block has no TopMetal2 or TopVia2 shape.

The final grid keeps the TopMetal1 straps and widens the rest:

* core Metal5 straps 2.6 um at 30.24 um (eight rows) per rail, midway
  between two rails, so that each TopVia1 array has two rows of cuts,
* macro Metal5 straps 2.2 um, and 4.4 um within 50 um of an edge that a pad
  strap lands on (16 TopVia1 cuts where the pad current enters),
* a 20 um TopMetal1 bus along the south edge that joins the south VDD pad at
  1/6 of the width to the VDD straps under the keep-out, which end at its
  edge and had no pad of their own,
* a 3 um TopMetal1 bar along the keep-out's south edge that joins the VSS
  straps under the keep-out to the full-height VSS strap west of it,
* a 15.5 um TopMetal1 VSS bar along the north edge from the frame transpose
  macro's VSS straps to the north VSS pad at 1/2 of the width, above the
  macro's last VDD via, with the VDD straps in its way ending below it,
* Metal5 bridges across the 20 um channel between each transpose macro and
  the macroblock buffer beside it, which join the two macros' outermost
  straps of each net, so that the transpose macros draw from the pad straps
  of the buffers at 1/6 of the width.

Before these changes the current of the straps under the keep-out came
sideways over Metal5 and the Metal1 rails, and 463 elements were over the
electromigration target (run R05). The Metal5 straps were ten rows apart
until release 2.0, whose layout put a VSS rail below the frame transpose
macro, west of the north VSS pad, at 56.04% of its limit at peak (run R21).
With eight rows release 2.0 signed off at 69.7% at 1.25 times peak (run R22). The bus stays at 20 um because TopMetal1
needs slits above 30 um.

The transpose macros are the only macros on a pad edge with no pad over them,
and each draws 3.8 mA per rail at 1.25 times peak, ten times a level buffer.
In release 2.0 their straps reached no pad, so their current crossed the core
rows below them, and a third of it ran in the Metal1 rails beside the Metal5
straps (run R25). The bar and the bridges give them pad paths that stay on
TopMetal1 and Metal5. The frame macro's VDD is the exception: its bridge
carries 2.2 of its 3.8 mA, and the rest still reaches it through the rows,
where the nearest VDD rail reads 39.7%. On the south edge the VDD bus already runs under the
field transpose macro, and the south VDD pads stand between it and both VSS
pads, so its VSS is fed by the bridge alone. The bar is TopMetal1 only and
moves no signal wire; the bridges lie over the channels' ends. Halving the
core Metal5 straps after the change would have kept electromigration under
the target but raised VDD drop above release 2.0's, so every strap stays.

VDD and VSS each enter at five TopMetal1 pads under the chip's TopMetal2
taps, three on the north edge (at 1/6, 1/2 and 5/6 of the width) and two on
the south edge (at 1/6 and 2/3). Sign-off's IR check is fed at these pads
alone.

Release 2.1 holds the worst grid element to 60% of the DC limit at 1.25 times
peak, ten points inside the requirement, because sign-off's peak leaves glitch
power out, and static drop per rail to release 2.0's figures.

Release 3.0 judges the grid at the power the silicon draws instead, which is
1.25 times sign-off's peak scaled by 1 + g. The glitch share g is the
delay-annotated power of a workload window over its zero-delay power, less
one, in the larger of the two windows. It was 0.248 on release 2.1 (runs R26
and R31) and is 0.163 on release 3.0 (run R34), which puts the basis at 1.454
times peak. Release 3.1's fill adds 2.5% to the workload's power (run R36), so
the basis is 1.25 times 1.163 times 1.025, 1.49 times peak. At that basis
every grid element must stay within 60% of the DC limit, static drop within 2%
per rail, and every pad within 29.6 mA. The scaling assumes that the glitch current
spreads as the rest does, while it lies mostly in the transforms' cells.

Static drop is linear in current, so the requirement of 2% at 1.25 times peak
power is 1.6% at peak power, which is the IR limit, 19 mV at the typical
corner's 1.2 V. The electromigration target, 70% of the technology LEF's DC
limit at 1.25 times peak power, is 56% at peak power. Peak power is that of
the testbench's workload run (full-rate noise video at the finest quantiser
step, both paths and the read-out busy).

From release 3.4 the block's electromigration figure comes from currents that
balance at every node. Sign-off's grid solver joins each cell's supply
terminal to its pin rectangles at 1 mOhm, so every cell bridges its rail and
the current file puts a row's whole current into the rail pieces between two
cells (run R49). Its figure, 57.2% at 1.49 times peak on release 3.6, and the
grid model's 40.0% come from that network, so they are listed beside the
block's figure but are not it. ``make check-em-balanced`` solves a network of the merged
supply shapes, vias and SRAM supply pins of the final DEF instead, with
sign-off's power by instance at each cell's supply pin and sign-off's pads as
sources, and fails on any node unbalanced by more than 1 nA, on an element
over 60% and on an element without a figure. On release 3.6 it puts the worst
element at 38.4%, a VDD Metal1 rail beside the north VDD pad at half the
width, with Metal5 at 34.3%, TopMetal1 at 34.2% (the strap under the south
VDD pad at 1/6), TopVia1 at 20.8% and every via stack under 7% (run R64).
The grid therefore needs no change for electromigration.

The compact derivative (section Floorplan) puts the same power into 85% of
the area. Release 4.3 draws 51.87 mW. At 1.49 times peak its worst static
drop is 0.63% on VDD and 0.78% on VSS, its largest pad carries 23.24 mA on
sign-off's currents and 24.82 mA on balanced ones (the north VSS pad at half
the width), and its worst grid element is 38.5% of the DC limit, a VDD rail
beside the north VDD pad at half the width, with Metal5 at 34.7%, TopMetal1
at 30.7% and TopVia1 at 21.9% (run R64), so the grid needs no change from
the frozen outline's recipe. Why the denser rows do not raise the worst
rail was not traced. Sign-off's own currents read 56.0% there, and the grid
model 60.0% at a VSS rail where the balanced network gives 26.2%, both from
the same bridged network (run R49).

Each SRAM's current is shared over its own supply pins by length, since its
spread inside the macro is not known. Moving all of it to either 47 um edge
of every macro, or onto the 2.81 um centre pins, changes no layer's worst
element by more than 0.4 points (design review, E3).

Spare cells
-----------

The layout seeds spare cells after detailed placement, so that a later change
can be made in metal alone. We size them at about one percent of the logic
cells (without buffers, ties and physical cells), in groups of 13 cells. Each
group holds the gates that a small fix uses most, which are also the most
common gates of the netlist, and two registers. Release 1.2's change used an
inverter, an o21ai, two mux2, a nor2 and a flop from this mix, so the mix
stands.

===============================================  =========  ==========================
cell                                             per group  use in a fix
===============================================  =========  ==========================
sg13g2_inv_1                                     2          polarity, inversion
sg13g2_nand2_1, sg13g2_nor2_1                    2 each     gating, enables
sg13g2_a21oi_1, sg13g2_o21ai_1, sg13g2_a22oi_1   1 each     and-or terms, select logic
sg13g2_mux2_1                                    1          a changed select
sg13g2_buf_2                                     1          a long or loaded net
sg13g2_sdfrbpq_1                                 2          a register bit with reset
===============================================  =========  ==========================

The rows are cut into tiles of equal row area, and each of the tiles with the
most logic cells gets one group at the centre of its logic, so the groups
follow the data flow. Groups stay out of the keep-out, the quantizer regions, the soft
blockages over the routing channels and the channels between facing macros.
Every input is tied low through tie cells of at most eight loads, five per
group, and every output is left open. Gates and ties are dont_touch; the flops
are not, because the clock tree builder stops on a dont_touch register. Spare
flops are on no scan chain, so a fix that uses one also stitches it in.

Fill
----

Since release 3.1 the block goes to the chip filled, so that it meets the
kit's density rules on its own. Fill is drawn by the fill stage (``make
fill``, the last step of ``make layout``) on the routed layout that the row
filler ECO leaves (section Row filler cells), and goes into the GDS alone.
Fill floats: tying it would need vias to the grid and so new supply wires,
and floating fill couples to a signal wire only in series with its other
neighbours.

The block fills Activ, GatPoly, Metal1 to Metal5 and TopMetal1, in two
passes:

* The kit's own fill generators (its filler script, which runs the kit's
  Activ and GatPoly, metal and top-metal fill macros) run unchanged on a
  scratch copy of the GDS. They fill the hole of an EdgeSeal ring and leave
  out what carries a no-fill marker. They draw Activ squares of 3.4 um,
  GatPoly bars of 5 x 1.4 um, metal squares of 1 um and of 3.5 um at 1.5 um
  from any metal (Metal1, Metal2) or of 4 um at 2 um (Metal3 to Metal5), and
  TopMetal1 blocks of 5 x 10 um at 3 um from TopMetal1.
* The generators' distances leave every metal layer far below the kit's
  global minimum of 35% (run D07). The gap pass then fills between the
  wires, on Metal1 to Metal5, in the kit's own fill rules: pieces 1 to 4.58 um
  wide (fill width 1 to 5 um), at least 0.42 um from any metal and from other
  fill (the minimum fill-to-metal and fill-to-fill spaces), cut on a 5 um
  grid. A piece that the cut and the minimum width leave with a neck under
  1 um (two corners that touch) or closer than 0.42 um to another is
  dropped, and the pass fails if any piece still breaks one of these rules.

Fill stays out of these areas:

============================  ======================  ===================================
area                          layers                  why
============================  ======================  ===================================
keep-out and 2 um round it    Activ to TopMetal1      the chip's monitor goes there
whole die                     TopMetal2               the chip's layer
each macro and 2 um round it  Activ to Metal4         the macro's own layout, which its
                                                      LEF obstructs on Metal1 to Metal4
each block pin and 3 um       the pin's layer         the chip's wire reaches the pin
round it                                              from the edge
2 um inside the die edge      every layer             half of TopMetal1's 3 um fill
                                                      space to what the chip draws beside
============================  ======================  ===================================

Metal5 and TopMetal1 above the macros are filled like the rest, since the
macros draw nothing there. The supply pads need no area of their own, since
TopMetal1 fill keeps 3 um from any TopMetal1 shape.

The stage finds the die, the keep-out (the hard placement blockage), the
macros and the pins by query in the routed database. It empties the macros'
cells in the scratch copy, because their outlines stay empty below Metal5 and
their GDS has nothing on Metal5 or above, and draws the EdgeSeal ring and the
kit's no-fill markers (datatype 23) there. The three generators run side by
side, and the gap pass runs once per layer. The stage then copies only the
fill shapes (datatype 22) into the block's top cell, in a copy of the flow's
GDS. It fails if any lies outside its area, and if the written GDS without
its fill differs from the flow's. The result,
``build/fill/mauke_dct.gds``, is the GDS that sign-off's DRC and LVS and the
hand-off views read.

Sign-off extracts parasitics from the DEF, which has no fill, so its timing
and power leave the fill out. The fill's effect is measured beside them (run
R36) on an extraction of a copy of the layout that carries the fill as the
shapes of an unconnected net typed ground, the one form that the extractor
reads. Its capacitance then counts as grounded, which bounds the floating
fill's effect from above.

The hand-off abstract blocks Metal1 to TopMetal1 over the whole die but the
keep-out and 3 um round each pin, since the fill takes the gaps between the
block's own wires.

After a metal-only change the stage runs again on the change's routed DEF
and GDS (``FILL_SOURCE_DEF`` and ``FILL_SOURCE_GDS``), since it reads every
object from the database. A change is never routed around old fill, and the
spare cells stay reachable because fill is redrawn after their wires.

Release 3.1 alone missed three of the kit's density rules (run D07): global
Activ at 30.2% against 35%, four 800 um windows at the keep-out at 21.0 to
22.8% Activ against 25%, and TopMetal2 at 0% against 25%. Activ fill can
only go where there are no rows, so the rows' own cells decide Activ. Run
D07 put this down to filler cells without Activ, which is wrong: the rows'
fill_1 and fill_2 cells hold 15.7% and 21.5% Activ and carry 7.5 of the 30.2
points (run D09). Release 3.2 changes the rows' filler cells for that reason
(section Row filler cells). TopMetal2 stays the chip's layer, in
``signoff/pending``.

Row filler cells
----------------

Release 3.2 refills the rows of release 3.1's routed database, so that the
block meets the kit's Activ density rules on its own. The chip's fill step
cannot draw Activ over the block's rows, so a miss there would come back to
the block. The library's decap cells hold about twice the Activ of the fill
cells that the flow placed (run D09):

==============  =====  ======  =======
cell            sites  Activ   GatPoly
==============  =====  ======  =======
sg13g2_fill_1   1      15.7%   13.4%
sg13g2_fill_2   2      21.5%   23.5%
sg13g2_fill_4   4      26.4%   31.8%
sg13g2_fill_8   8      28.8%   36.0%
sg13g2_decap_4  4      40.8%   35.4%
sg13g2_decap_8  7      42.2%   40.0%
==============  =====  ======  =======

The fill cells alone would lift global Activ to 32.6% and leave three
keep-out windows under 25%. Decap cells in every filler site would give
37.1%, and 26.9% in the lowest keep-out window (run D09).

The row filler ECO (``make rows``) runs on the flow's routed database.
``make layout`` first checks that database's DEF against run R33's SHA-256,
and afterwards the ECO's DEF against release 3.2's; ``make rows`` alone takes
the database as it stands. The ECO finds every filler cell (every CORE
SPACER cell, so a start that already holds decaps has them replaced) by
query, removes them all, and fills
each run of their sites again, by dynamic programming over the run, with the
arrangement that holds the most Activ. A decap cell may take a place only
where every piece of its Metal1 between the rails keeps 0.22 um from the
neighbours' Metal1 (their LEF pins and obstructions) and from the Metal1 pad
of every via. That is M1.e's space for wide lines, above M1.b's 0.18 um, and
the decap's fingers are wide. Either mirror image of the decap may be used.
The rails are left out of the check, since the decap's rails join the row's.
Elsewhere the widest fill cells that fit are placed. The new cells are
named ``ROWDECAP_row_site`` and ``ROWFILL_row_site``, with rows and sites
counted as in the flow's own filler names, and connected to VDD and VSS. The stage fails unless the rows hold exactly the
area they held before and the placement is legal. The flow's last stages then
write the final database, DEF, netlist, parasitics and GDS of the flow
variant ``rows``, and the fill stage runs on that DEF and GDS.

Nothing else changes. The routed netlist is the same file, byte for byte,
and every logic cell, spare, clock cell, pin, wire and via stays. Sign-off
holds the result to release 3.1's DEF by its ``[frozen]`` table (ports,
netlist, placement, clock tree, pins and their order, outline, and the wires
and vias of every layer). The table lists no exception, because the check
leaves fill and decap cells out of its comparison.

The decap cells' Metal1 takes much of the room that Metal1 fill had over the
old filler cells, so the fill stage draws less Metal1 fill, and the cells'
own Metal1 keeps the layer above its minimum. The decaps add leakage (about
0.06 mW at the typical corner, from Liberty) and about 2.8 nF between VDD
and VSS (integration notes, section Decoupling in the rows).

A later metal-only change keeps the decap cells. A spare cell's pins are
reached by vias from Metal2, and a via pad may stand out of a 0.16 um pin by
0.065 um, so 0.22 um from the pin alone would not keep a pad clear. In the
result the nearest spare pin lies 0.33 um from decap Metal1, and every pin of
every logic cell beside a decap keeps via positions (design review, R8).

The routed netlist, which timing and equivalence read, leaves physical cells
out, as before. Sign-off's LVS compares each instance's pins with the DEF,
which holds the decaps, and the hand-off netlists written from the DEF hold
every decap, the power-and-ground one with its supply pins.
