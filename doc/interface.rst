Mauke-DCT interface
===================

This note gives what is seen at the ports and in the registers of
``mauke_dct``, fully enough to verify the block from. The arithmetic of the
levels, costs and totals is in the plan.

Ports
-----

==================  ====  =====  ========  ===============================================
port                dir   width  clock     meaning
==================  ====  =====  ========  ===============================================
clk                 in    1                core clock, 142 MHz
rst_n               in    1      async     core reset, active low, at least 200 ns
ring_clk            in    1                register ring clock, 20 MHz, asynchronous
ring_rst_n          in    1      async     ring reset, active low, at least 200 ns
pp_valid            in    1      clk       a beat is offered
pp_ready            out   1      clk       the block takes the beat offered in this cycle
pp_data             in    32     clk       four samples, leftmost in [7:0]
pp_qscale           in    5      clk       quantiser_scale_code, read with pp_mb_first
pp_mb_first         in    1      clk       beat 0 of a macroblock
pp_slice_first      in    1      clk       first macroblock of a slice, read with pp_mb_first
pp_pic_first        in    1      clk       first macroblock of a picture, read with pp_mb_first
pp_pic_last         in    1      clk       last macroblock of a picture, read with pp_mb_first
lvl_valid           out   1      clk       a beat is presented, and the packer takes it
lvl_ready           in    1      clk       low asks the block to stop presenting beats
lvl_data            out   32     clk       two levels, [15:0] then [31:16], sign-extended
lvl_dct_type        out   1      clk       0 frame, 1 field; valid on every beat
lvl_mb_first        out   1      clk       first beat of a macroblock
lvl_qscale          out   5      clk       quantiser_scale_code as received, with lvl_mb_first
lvl_slice_first     out   1      clk       slice start, with lvl_mb_first
lvl_pic_first       out   1      clk       picture start, with lvl_mb_first
ring_in_valid       in    1      ring_clk  a frame arrives
ring_in_data        in    32     ring_clk  frame
ring_out_valid      out   1      ring_clk  a frame leaves
ring_out_data       out   32     ring_clk  frame
bist_done           out   1      ring_clk  the last BIST run has finished
bist_fail           out   1      ring_clk  with bist_done, some macro failed
scan_en             in    1                scan shift enable
test_mode           in    1                test mode: reset bypass, chain outputs on
scan_in             in    8                scan chain inputs (chain 7 is the ring domain)
scan_out            out   8                scan chain outputs, low unless test_mode is high
==================  ====  =====  ========  ===============================================

Test ports
----------

``scan_en`` and ``test_mode`` are static in function and change only on a
drained block or under the chip's test controller. From release 3.3 the
clock gates' test enable is ``scan_en`` alone (up to release 3.2 it was
``scan_en`` or ``test_mode``).

=========  ========  ==========  ==========================================================
mode       scan_en   test_mode   what the block does
=========  ========  ==========  ==========================================================
function   0         0           resets through their synchronizers, gates on their own
                                 enables, ``scan_out`` low
shift      1         1           every flop shifts its chain, every gate open, resets from
                                 ``rst_n`` and ``ring_rst_n`` (held high), chain outputs on
capture    0         1           flops take their functional inputs, every gate on its own
                                 enable, resets from the ports (held high), chain outputs on
=========  ========  ==========  ==========================================================

``scan_en`` high with ``test_mode`` low opens every gate and shifts the
chains, but the resets then come through their synchronizers and
``scan_out`` stays low, so it is no test mode. In capture the tester gives a
launch and a capture pulse of ``clk`` 7.042 ns apart, the launch 100 ns after
the last shift edge. Every other input settles within 20 ns of that edge and
holds until after the capture pulse, ``ring_clk`` stays low, and no output is
strobed sooner than 90 ns after the capture pulse. Chain 7 captures in a
procedure of its own, on ``ring_clk`` pulses with ``clk`` stopped. Both resets
stay high through shift and capture.

Preprocessor stream
-------------------

A beat moves in each cycle in which ``pp_valid`` and ``pp_ready`` are both
high. Once ``pp_valid`` is high the preprocessor must hold it and the beat's
signals until the beat moves. ``pp_ready`` is a register output. A
macroblock is 128 beats, the first with ``pp_mb_first`` high. The order of the
words is given in the plan (block-planar, luma then Cb then Cr).

``pp_ready`` is low while both macroblock buffers are occupied, while a first
beat waits for the stop to be released (see the plan's section on the stop),
and during and after a core reset until the reset has been released. While
the input holds at a macroblock boundary (a stop pending, the drained state,
BIST), ``pp_ready`` rises only in the cycle after a beat is offered, and only
for a beat that is taken or discarded there, so beats discarded after a core
reset move at most every other cycle. After a core reset, beats are taken and
discarded until a first beat with ``pp_pic_first``.

Packer stream
-------------

Every beat presented with ``lvl_valid`` high is taken by the packer. A
macroblock is 256 beats: words 0 to 255 of the chosen path's level buffer, in
the block order Y0, Y1, Y2, Y3, Cb0, Cr0, Cb1, Cr1, each block as 32 beats in
raster order (beat k of a block carries raster positions 2k and 2k + 1).

From the first cycle in which ``lvl_ready`` is low, that cycle included, the
block presents at most four beats while ``lvl_ready`` stays low. With
``lvl_ready`` held high the stream is contiguous within a macroblock.

Register ring
-------------

The ring carries one 32-bit frame a ``ring_clk`` cycle. Each node passes
every frame on with one cycle of delay.

=========  ========  =======================================================
bits       field     meaning
=========  ========  =======================================================
[31]       response  0 in a request, 1 in a response
[30]       retry     in a response: the access was not performed, send again
[29:26]    hop       requests: the node takes a request whose hop is 0, and
                     passes others on with hop - 1; responses pass unchanged
[25]       write     1 write, 0 read
[24:16]    address   register address
[15:0]     data      write data, or read data in a response
=========  ========  =======================================================

A request with hop 0 is answered in place: the node sends a response with the
same hop, write and address fields. Accesses cross to the core clock, so the
first request for an access is answered with retry set while the access is
carried out, and the host repeats the identical request until the response
comes back without retry. That response carries the read data (the written
data for a write). An access is performed once, however many times it is
repeated. A request that differs from the one in progress is answered with
retry and not started until the access in progress has completed; a completed
access whose response is never collected is dropped when a different request
arrives.

An access ends with its response without retry, so an identical request after
that is a new access. The host sends a request again only after the response
to its previous copy has come back.

Registers
---------

All registers are 16 bits. Commands are write-one pulses; reading CONTROL
returns 0.

=======  ================  ====  ============================================================
address  name              mode  bits
=======  ================  ====  ============================================================
0x000    ID                r     0x4D44
0x001    CONTROL           w     [0] STOP, [1] RELEASE, [2] BIST_START, [3] MATRIX_VALID,
                                 [4] CLEAR_ERRORS, [5] TOTALS_ARM
0x002    STATUS            r     [0] DRAINED, [1] STOP_PENDING, [2] MATRICES_VALID,
                                 [3] BIST_RUNNING, [4] BIST_DONE, [5] BIST_PASS,
                                 [6] ERR_MATRIX, [7] ERR_BIST, [8] ERR_ALIGN, [9] PARKED,
                                 [10] TOTALS_STABLE
0x003    NEXT_SETTINGS     rw    [0] alternate_scan, [1] intra_vlc_format, [2] q_scale_type,
                                 [4:3] intra_dc_precision, [5] frame_pred_frame_dct
0x004    ACTIVE_SETTINGS   r     settings of the last picture admitted, same layout
0x008    TOTAL_ZIGZAG_LO   r     bits [15:0] of the last finished picture's zigzag total
0x009    TOTAL_ZIGZAG_HI   r     bits [31:16]
0x00A    TOTAL_ALT_LO      r     alternate scan total, bits [15:0]
0x00B    TOTAL_ALT_HI      r     bits [31:16]
0x00C    TOTAL_MBS         r     macroblocks in the last finished picture
0x010    BIST_FAIL         r     one bit per macro: [0] frame mb0, [1] frame mb1, [2] frame tr,
                                 [3] frame rc, [4] frame lv0, [5] frame lv1, [6..11] the same
                                 for the field path
0x100    MATRIX            rw    0x100 + 64 c + p: reciprocal r of component c (0 luma,
                                 1 chroma) at raster position p; drained state only
=======  ================  ====  ============================================================

STOP_PENDING reads 1 from STOP until DRAINED rises or RELEASE cancels the
stop. PARKED reads 1 while a stop or the drained state holds the input at a
picture boundary.

Reads of unlisted addresses return 0, and writes to them do nothing. Unlisted
bits of a listed register read 0 and must be written 0, and writes to
read-only registers do nothing. Bit 5 of NEXT_SETTINGS was unlisted before
release 1.1, so host code that wrote it as 1 now selects frame DCT. Bit 5 of
CONTROL and bit 10 of STATUS were unlisted before release 1.2. TOTALS_STABLE
reads 0 until the host first writes TOTALS_ARM, so STATUS reads as it did in
release 1.1 for host code that never writes it.
MATRIX reads return the frame path's word. Every register resets to 0 on a
core reset except STATUS[0] (DRAINED) and STATUS[9] (PARKED), which reset to
1, so STATUS reads 0x0201 after a core reset.

Picture totals
--------------

The five TOTAL_* registers are loaded together when a picture that holds at
least one macroblock is closed, and keep their value until the next such
load. TOTAL_MBS is 0 until the first load after a core reset. TOTALS_ARM sets
TOTALS_STABLE, and a load of the totals or a core reset clears it, so the bit
reads 1 only if the totals have not changed since the last TOTALS_ARM.

While pictures run, the host reads the totals of one picture with this
sequence, each access starting after the response to the one before:

1. Write CONTROL with bit 5 (TOTALS_ARM) set.
2. Read TOTAL_ZIGZAG_LO, TOTAL_ZIGZAG_HI, TOTAL_ALT_LO, TOTAL_ALT_HI and
   TOTAL_MBS.
3. Read STATUS. If TOTALS_STABLE is 0, the reads may mix two pictures, so
   the host starts again at step 1.

If TOTALS_STABLE reads 1, neither a load of the totals nor a core reset took
place between TOTALS_ARM and the STATUS read. All five words then belong to
the last picture with a macroblock that was closed before TOTALS_ARM was
performed, and the host pairs them with the settings that it wrote for that
picture. The bit can also read 0 for a set of reads that is whole (a load in
the cycle of TOTALS_ARM, for example), and the host then repeats it
needlessly.

A second pass always succeeds if two passes and the time between them take
less than the shortest time between two loads. In 1080i at full rate that is
one picture, 8,160 macroblocks at 512 cycles each (29.4 ms at 142 MHz),
against a few microseconds for a pass. A stream of very short pictures can
load the totals faster than a pass completes, and the host then stops the
core and reads the totals in the drained state.

Where requests meet
-------------------

* A matrix write, MATRIX_VALID or BIST_START outside the drained state is
  dropped and sets ERR_MATRIX (matrix write, MATRIX_VALID) or ERR_BIST
  (BIST_START). A MATRIX read outside the drained state returns 0 and sets
  ERR_MATRIX. While BIST runs, DRAINED reads 1, but the state is not drained for
  these purposes.
* CLEAR_ERRORS in the same cycle as an event that sets an error leaves that
  error set: the event wins.
* RELEASE in the drained state with MATRICES_VALID at 0 is dropped and sets
  ERR_MATRIX, since the macroblocks taken then could never be admitted or
  drained.
* STOP while stopped or already pending does nothing. RELEASE while running
  with no stop pending does nothing. RELEASE with a stop pending cancels it,
  also after the input has parked. The bits of one CONTROL write are judged
  against the state before the write. RELEASE wins over STOP, and BIST_START
  wins over MATRIX_VALID and over RELEASE, which is then dropped and sets
  ERR_MATRIX.
* A STOP in the middle of a picture takes effect at the input's next picture
  boundary; the picture in progress is coded to its end.
* NEXT_SETTINGS written in any state applies from the next macroblock with the
  picture-start flag that is admitted after the core performs the write. A
  write performed in the cycle in which such a macroblock is admitted applies
  from the picture after it. This holds for ``frame_pred_frame_dct`` as for
  every other bit, so a write in mid-picture never changes the settings of
  the picture in progress, and every macroblock of a picture is coded with
  one set of settings.
* Admission is not visible at the ports, so the host places the write for
  picture P by what it can see. A write whose response (without retry) has
  come back before the first beat of P's first macroblock is offered on
  ``pp_*``, and that was requested after the beat of the previous picture
  that carries ``lvl_pic_first``, applies to P. Outside that window the
  picture it reaches is not defined by the ports. A write in the drained
  state always applies to the first picture admitted after RELEASE. The
  packer needs ``frame_pred_frame_dct``, ``alternate_scan`` and the other
  settings for its picture headers, and takes them from the host, which
  wrote them in one of these ways.
* A read of ACTIVE_SETTINGS performed in the cycle in which a picture-start
  macroblock is admitted returns the settings from before that admission.
* TOTALS_ARM in the same cycle as a load of the totals leaves TOTALS_STABLE
  at 0, since the event wins as for CLEAR_ERRORS. A read of STATUS or of a
  TOTAL_* register performed in the cycle of a load returns the value from
  before the load.
* A core reset between TOTALS_ARM and the STATUS read clears TOTALS_STABLE,
  so the set of reads is repeated. A ring reset changes neither TOTALS_STABLE
  nor the totals, and the host starts the sequence again at step 1, since the
  access in progress may have been lost. BIST, STOP, RELEASE, CLEAR_ERRORS and
  the other CONTROL bits of the same write leave TOTALS_STABLE alone.
* A stop that completes with a picture still open closes that picture in the
  first cycle in which DRAINED reads 1. A STATUS read performed in that cycle returns DRAINED 1 while the load is still to
  come, so the totals are final for every access after the one that returned
  DRAINED 1, and the host starts the sequence after such a read. No picture
  is closed in the drained state after that cycle, and the sequence then
  succeeds on its first pass.
* A macroblock without the picture-start flag that follows a picture-end
  macroblock is coded with the settings bank of the picture before it and
  counted in a new picture's totals.
* ``lvl_ready`` low in the same cycle as a decision: the read-out starts when
  the previous macroblock has been read, whatever ``lvl_ready`` does; it only
  delays the read address register.
* A core reset during a ring transfer: the transfer is performed once, or is
  answered with retry and performed when repeated. A ring reset during a
  transfer: it is performed once or not at all; its response is lost.
* A beat offered in the first cycle after a core reset ends is not taken
  (``pp_ready`` rises at the earliest one cycle later). The ring reset is
  released through a two-flop synchronizer, so frames sampled at the first two
  ``ring_clk`` edges after ``ring_rst_n`` rises are dropped, and frames from
  the third edge on are handled normally.
