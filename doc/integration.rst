Integration notes
=================

Mauke-DCT is delivered as a hard block for the encoder's top level. These
notes say what the chip integrator receives and what the block expects from
its surroundings.

Hand-off views
--------------

``make views`` builds the views into ``build/views`` from the routed layout
of ``make finish`` and from the parasitics of the sign-off run on the same
DEF. Where no such run exists, each corner gets the flow's single extraction,
and ``parasitics.txt`` says so.

===========================  =================================================
view                         contents
===========================  =================================================
``mauke_dct.gds``            layout, with the kit's cells and SRAMs merged in
``mauke_dct.lef``            abstract: outline, pins, supply pads and
                             obstructions
``mauke_dct.v``              final netlist, scan chains stitched
``mauke_dct_CORNER.spef``    parasitics at each corner
``mauke_dct_CORNER.lib``     timing model at each corner, functional mode
``mauke_dct.sdc``            the functional constraints, as used at
                             sign-off, with the files they source written in
``taps.csv``                 supply pads and signal pins: net, direction,
                             layer, edge and box in um
``parasitics.txt``           where each corner's SPEF file came from
===========================  =================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.
The SRAMs' fast views, which the fast model uses, are characterized at -55 C.

Each timing model is written in a session that holds its corner alone, since a
session with several corners gives the fast model the slow clock-to-output.
The constraints for the models leave out ``set_driving_cell``, which would add
the driver's delay to every arc. Scan and test ports are held by case analysis
in the functional mode and have no arcs. The models leave out the exceptions
given with ``-to``, which are the bounds between ``clk`` and ``ring_clk``.

The abstract has no obstruction over the keep-out, which the layout keeps free
from Metal1 to TopMetal1. The SDC still sources the sign-off helper that sets
the port delays against the registers' mean clock arrival; set
``::clock_tree_built`` to 1 before reading it to time with propagated clocks.

The static IR drop and electromigration figures come from the sign-off run and
``make check-em``, not from this target.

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
