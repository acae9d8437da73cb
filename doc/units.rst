Unit interfaces
===============

This note fixes the ports and cycle behaviour of every RTL unit, so that the
units can be written and tested apart and then joined in ``dct_path`` and
``mauke_dct``. The shared types and tables live in ``rtl/mauke_pkg.sv``. The
arithmetic is given once, in the plan's sections on the DCT, the quantizer and
the bit counter, and is repeated here only where a port depends on it.

Conventions
-----------

* Every unit has ``clk`` and ``rst_n`` (active low, asserted asynchronously,
  released synchronously by ``reset_sync``). Units inside a path run on the
  path's gated clock. The SRAM wrappers, ``dct_path`` itself and the shared
  units take the free-running ``clk`` and gate most of their registers behind
  clock gates of their own, as the plan's section on clock gating lists. The
  level store and both transforms gate some registers once more, behind the
  path's gate. A unit with such gates has a ``test_en`` input for their test
  enable.
* Flops that hold only data (pipeline data, capture registers, held handshake
  data) have no reset. Control flops (valid bits, counters, state) have one,
  but for the transforms' pair index, row start and shared sign, which move
  with the data behind their gates and are loaded again before any use.
* One statement per line, one module per file, file named after the module.
* A *macroblock stream* is a group of signals ``X_valid``, ``X_first``,
  ``X_ctx`` (``mb_ctx_t``) and ``X_data``. A macroblock is exactly 512
  elements in 512 consecutive cycles with ``X_valid`` high. ``X_first`` is high
  with the first element only, and ``X_ctx`` is valid in that cycle (it may
  hold any value otherwise). Two macroblocks can follow each other with no gap.
  Within a macroblock the element order is fixed per stream (below), so no
  position signal is carried. Blocks come in coded order
  b = 0..7: Y0, Y1, Y2, Y3, Cb0, Cr0, Cb1, Cr1.

Per-path streams
----------------

=========  ====================  ======================  ==========================================
stream     from -> to            data                    order inside each block
=========  ====================  ======================  ==========================================
``smp``    mb_reader -> dct_row  8-bit unsigned sample   row r = 0..7, then x = 0..7
``rowc``   dct_row -> transpose  ROW_BITS signed G       row y = 0..7, then u = 0..7
``colin``  transpose -> dct_col  ROW_BITS signed G       u = 0..7, then y = 0..7
``coef``   dct_col -> quantizer  12-bit signed F         u = 0..7, then v = 0..7
``lvl``    quantizer -> store,   12-bit signed level     u = 0..7, then v = 0..7
           bit_counter
=========  ====================  ======================  ==========================================

Element index i (0..63) inside a block of the ``coef`` and ``lvl`` streams is
``u = i[5:3]``, ``v = i[2:0]``; the raster position is ``p = 8 v + u``.

SRAM wrappers
-------------

One wrapper module per macro type: ``sram_1p_256x32``, ``sram_1p_64x64``,
``sram_2p_256x16`` and ``sram_2p_256x32``. Each instantiates the kit macro as
``u_macro``, ties ``A_DLY`` and ``B_DLY`` to 1, and drives ``*_CLK`` and
``*_BIST_CLK`` from ``clk``. Ports (2P shown; 1P has port A only, widths W and
address bits N follow the macro)::

  clk, rst_n, test_en
  a_men, a_wen, a_ren, a_addr[N-1:0], a_din[W-1:0], a_bm[W-1:0], a_q[W-1:0]
  b_men, b_wen, b_ren, b_addr[N-1:0], b_din[W-1:0], b_bm[W-1:0], b_q[W-1:0]
  bist_en, bist_men, bist_wen, bist_ren, bist_port_b, bist_addr[7:0],
  bist_data, bist_clear, bist_fail

* ``a_q`` and ``b_q`` are the DOUT capture registers: a read issued in cycle t
  (``men & ren`` sampled at the edge that ends cycle t) is in ``a_q`` during
  cycle t + 2, and ``a_q`` holds until the next read of that port completes.
  No logic stands between DOUT and these registers.
* BIST: ``bist_en`` drives both ``*_BIST_EN`` pins. With ``bist_men`` high the
  wrapper writes ``{W{bist_data}}`` with all mask bits set when ``bist_wen`` is
  high, or reads when ``bist_ren`` is high, at ``bist_addr`` through port A, or
  through port B when ``bist_port_b`` is high (2P only; writes always use port
  A). The 64-word wrapper takes part only when ``bist_addr[7:6]`` is zero and
  uses ``bist_addr[5:0]``. Two cycles after each BIST read the captured word
  is compared with ``{W{bist_data}}`` as it was at the read, and a mismatch
  sets ``bist_fail``, which only ``bist_clear`` resets (``rst_n`` too).
  The 64x64 wrapper compares all 64 bits, since every lane is in use.
* Clock gate: ``a_q``, the compare stages and ``bist_fail`` clock through
  the wrapper's gate, which opens with a capture flag, ``bist_en``,
  ``bist_clear`` or a set compare register. ``b_q`` of the 256x32 two-port
  shares that gate. ``b_q`` of the 256x16 two-port and the capture flags take
  ``clk``.

Path units
----------

``mb_reader`` (parameter ``FIELD``, 0 frame, 1 field)
  Inputs ``start`` (pulse), ``start_buf``, ``start_ctx``; ``mb_q0[31:0]``,
  ``mb_q1[31:0]`` (capture registers of u_mb0 and u_mb1).
  Outputs ``rd_en[1:0]`` (one per buffer, a read of that buffer this cycle),
  ``rd_addr[6:0]``; the ``smp`` stream; ``idle``; ``release_buf`` pulse with
  ``release_index`` once the last word has been captured.
  One word is read every four cycles. ``idle`` is high when a ``start`` in this
  cycle keeps the ``smp`` stream contiguous with the previous macroblock, and
  whenever no macroblock is being read.

``dct_row``
  ``smp`` in, ``rowc`` out, ``test_en``. Latency 11 cycles. The rows of a
  macroblock arrive with no gap inside a row, as the stream defines.

``transpose``
  ``rowc`` in, ``colin`` out. Drives port A (write) and port B (read) of
  u_tr: ``tr_a_men``, ``tr_a_addr[7:0]``, ``tr_a_din[15:0]`` (sign-extended
  G), ``tr_b_men``, ``tr_b_addr[7:0]``; reads ``tr_b_q[15:0]``. Address is
  ``{1'b0, slot, y[2:0], u[2:0]}`` with the block slot alternating, so words
  128..255 are never used. ``tr_a_wen`` and ``tr_b_ren`` follow the memory
  enables. Reads trail writes by 50 cycles (any delay from 50 to 78 keeps
  every read after its write and before the slot is reused), so the latency
  is 53 cycles.

``dct_col``
  ``colin`` in, ``coef`` out, ``test_en``. Latency 11 cycles. The sums are wide enough
  for the clip to be exact for any ROW_BITS input.

``quantizer``
  ``coef`` in, ``lvl`` out. Inputs ``bank0``, ``bank1`` (``pic_set_t``, the two
  settings banks, selected by ``ctx.set_index``). Reads the reciprocals
  through ``rc_ren``, ``rc_addr[5:0]`` and ``rc_q[63:0]``, once for elements
  4k to 4k + 3 of a block, at word ``{1'b0, i[8], i[2], i[5:3]}`` of element
  4k. Element i takes lane ``i[1:0]`` (bits ``[16 i[1:0] + 15 : 16 i[1:0]]``)
  from ``rc_q``, which must hold the word until element 4k + 3 has used it.

``level_store``
  ``lvl`` in, ``test_en``. Writes port A of u_lv0 or u_lv1 (``ctx.lv_index``):
  ``lv_men[1:0]``, ``lv_addr[7:0] = 32 b + p[5:1]``,
  ``lv_din[31:0]`` (the 16-bit sign-extended levels of odd p in [31:16] and of
  p - 1 in [15:0]), ``lv_bm[31:0]`` (all ones). A word is written once, in
  the cycle after the level of odd p (element i with ``i[3] = 1``), and the
  level of element i - 8 is held until then. Each buffer takes its bit of
  ``lv_men`` as ``A_WEN`` too. The eight held levels clock through a gate of
  their own, which opens only with a level to hold.

``bit_counter``
  ``lvl`` in, ``bank0``, ``bank1``. Outputs ``cost_valid`` (pulse, once per
  macroblock), ``cost`` (``mb_cost_t``) and ``cost_ctx``, valid in the
  ``cost_valid`` cycle only. A run of 32
  or more zeros before a level is coded with an escape, like a level
  of 41 or more (saturate the stored magnitude at 41). ``cost_valid``
  follows the last ``lvl`` element of the macroblock by a fixed latency Lc of
  at most 90 cycles.

``dct_path`` (parameter ``FIELD``)
  Holds u_mb0, u_mb1, u_tr, u_rc, u_lv0, u_lv1 (wrappers), the units above
  and the path's clock gate. Ports: ``clk``, ``rst_n``, ``test_en``;
  admission (``start``, ``start_buf``, ``start_ctx``), ``bank0``, ``bank1``;
  macroblock writes (``mbw_en``, ``mbw_buf``, ``mbw_addr[6:0]``,
  ``mbw_data[31:0]``, registered once more inside); matrix access
  (``mx_en``, ``mx_write``, ``mx_addr[5:0]``, ``mx_comp``, ``mx_data[15:0]``,
  ``mx_q[31:0]`` with the addressed reciprocal in both halves); level read
  port (``lvr_en[1:0]``, ``lvr_addr[7:0]``, ``lv_q0[31:0]``,
  ``lv_q1[31:0]``); the BIST bus, ``bist_fail[5:0]``
  (u_mb0, u_mb1, u_tr, u_rc, u_lv0, u_lv1); outputs ``reader_idle``,
  ``release_buf``, ``release_index``, ``cost_valid``, ``cost``,
  ``cost_ctx``, ``busy``. Besides the path's clock gate it has three for its
  own registers: one for the macroblock buffer enables and addresses, one for
  the write data register and one for the matrix port registers.

Shared units
------------

``mb_input``
  ``pp_*`` ports, ``test_en``. ``hold`` and ``hold_ahead`` in. Frames each beat
  in the cycle in which it moves. ``pp_ready`` is a register, which at a
  macroblock boundary with the input held or the next buffer full rises only
  for a waiting beat that may be taken or discarded. Writes every taken beat into buffer
  ``wr_buf`` of both paths (``mbw_*``, registered). Outputs ``mb_full[1:0]``,
  ``mb_ctx0``, ``mb_ctx1`` (qscale code and flags of each full buffer;
  ``set_index`` and ``lv_index`` are filled in at admission), ``parked``,
  ``align_error`` (pulse). Input ``release_buf``/``release_index`` from the
  frame path's reader clears ``mb_full``. The buffer write registers are
  gated.

``core_ctrl``
  The core side of the ring handshake and every core-owned register: the
  next and active settings banks, stop and drain state, matrices-valid bit,
  sticky errors, TOTALS_STABLE (cleared by ``totals_loaded``), admission,
  matrix writes and reads, BIST start. See the plan's sections on admission,
  the stop and the register map. ``test_en`` in. The handshake, matrix port,
  settings and admission registers are gated, the status flags are not.

``decision``
  Frame and field ``cost_valid``/``cost``/``cost_ctx`` (same cycle), ``bank0``,
  ``bank1``, ``pic_close`` (pulse from core_ctrl on entering the drained state).
  Outputs ``dec_valid`` (pulse), ``dec_field``, ``dec_ctx``; totals of the last
  finished picture: ``total_zigzag[31:0]``, ``total_alternate[31:0]``,
  ``total_mbs[15:0]``; ``totals_loaded``, high in each cycle whose edge loads
  them; ``idle``. With the macroblock's bank's
  ``frame_pred_frame_dct`` set, ``dec_field`` is 0 and the totals take the
  frame path's costs. ``test_en`` in. All registers but ``in_reset`` are
  gated.

``readout``
  ``dec_valid``/``dec_field``/``dec_ctx`` in (two-entry queue), ``lvl_ready``.
  Drives the level read ports of both paths (``frame_lvr_en[1:0]``,
  ``field_lvr_en[1:0]``, ``lvr_addr[7:0]``), reads their capture registers,
  and drives ``lvl_valid``, ``lvl_data``, ``lvl_dct_type``, ``lvl_mb_first``,
  ``lvl_qscale``, ``lvl_slice_first``, ``lvl_pic_first``. Outputs
  ``lv_release`` (pulse) with ``lv_release_index``, and ``idle``. ``test_en``
  and ``bist_en`` in. ``bist_en`` only holds the unit's gate open, since BIST
  reads change the level capture registers that ``lvl_data`` copies.

``ring_node`` (``ring_clk`` domain)
  ``ring_in_valid``, ``ring_in_data[31:0]``, ``ring_out_valid``,
  ``ring_out_data[31:0]``; handshake ``hs_req``, ``hs_write``,
  ``hs_addr[8:0]``, ``hs_wdata[15:0]`` out, ``hs_ack`` (core register,
  synchronized inside), ``hs_rdata[15:0]`` and ``hs_abort`` in (core
  registers, read when the synchronized ``hs_ack`` rises); ``core_bist_passed``,
  ``core_bist_failed`` in (core registers, each synchronized inside);
  ``bist_done``, ``bist_fail`` out.

``mbist``
  ``start`` (pulse), ``fail[11:0]`` in; ``running``, ``done``, ``fail_any``
  (the OR of the fail bits, loaded when ``done`` rises), the BIST bus
  out (``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_port_b``,
  ``bist_addr[7:0]``, ``bist_data``, ``bist_clear``).

Cells behind wrappers
---------------------

``clock_gate`` (``clk``, ``enable``, ``test_en``, ``gclk``) wraps
``sg13g2_slgcp_1``. ``sync_2ff`` (``clk``, ``rst_n``, ``d``, ``q``) is a
two-flop synchronizer. ``reset_sync`` (``clk``, ``rst_async_n``,
``test_mode``, ``rst_n``) releases a reset through two flops; with
``test_mode`` high its output follows ``rst_async_n`` directly.
