Integration notes
=================

Mauke-DCT is delivered as a hard block for the encoder's top level. These
notes say what the chip integrator receives and what the block expects from
its surroundings.

Hand-off views
--------------

``make views`` builds every view from the committed sources into
``build/views``:

=================  ==========================================================
view               contents
=================  ==========================================================
``mauke_dct.gds``  layout, with the kit macros' GDS merged in
``mauke_dct.lef``  abstract: outline, pins, obstructions and the supply pads
``mauke_dct.v``    final netlist, scan chains stitched
``*.spef``         parasitics at the slow (max RC) and fast (min RC) corners
``*.lib``          timing views at the slow, typical and fast corners
``mauke_dct.sdc``  the functional constraints, as used at sign-off
``taps.csv``       supply pads and signal pins, with layer and position
``ir/``, ``em/``   static IR drop and electromigration reports at the
                   workload's power
=================  ==========================================================

Placement at the top level
--------------------------

* The block's outline is fixed at RTL freeze; the README gives it.
* The preprocessor sits to the west, the packer's stream leaves at the east
  edge, and the ring, test and BIST status pins are on the north edge.
* The process and temperature monitor goes into the keep-out square, which
  is free on every layer from Metal1 to TopMetal1. TopMetal2 belongs to the
  chip and may cross the whole block.

Supply
------

VDD and VSS each enter at five TopMetal1 pads, three on the north edge and two
on the south edge. The chip's TopMetal2 taps must land on them. The block's
grid reaches no further than TopMetal1, and the IR and electromigration
figures in the README assume current enters at these pads alone.

Clocks and resets
-----------------

* ``clk`` runs at 142 MHz in operation and at 20 MHz during scan shift.
  ``ring_clk`` runs at 20 MHz and has no phase relation to ``clk``.
* ``rst_n`` and ``ring_rst_n`` are asynchronous and must each be held low for
  at least 200 ns. Either may be asserted alone.
* The register ring expects the chip's ring master to repeat a request until
  it is answered without retry.

Test
----

Eight scan chains, ``scan_in[7:0]`` to ``scan_out[7:0]``; chain 7 shifts on
``ring_clk``, the others on ``clk``. Shift needs ``scan_en`` and ``test_mode``
high with both resets inactive. Memory BIST is started and read over the ring;
``bist_done`` and ``bist_fail`` also give the result on pins.
