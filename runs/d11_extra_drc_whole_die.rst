D11: the kit's extra DRC rules on release 3.2's whole filled die
================================================================

Run D08 ran the kit's extra rules on release 3.1's whole filled die. Release
3.2 puts 94,078 decap cells into the rows (run R39) and redraws the fill, so
the same configuration ran again::

  signoff run signoff/mauke_dct_whole_die.toml --only drc -j 4 --out build/signoff/whole_die

It read the working build's filled GDS, the one that run D10 read. The
release's own filled GDS (run R41) carries the row filler ECO's corrected
cell names as instance properties and is otherwise the same layout: KLayout's
layout comparison with properties left out finds no difference between the
two, and finds release 3.1's filled GDS different.

Result
------

The run took 30 minutes on the wall clock with four jobs, beside other runs::

  PASS  drc          3 of 3 items passed, 1777 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, ... (the kit's)
          note: density was not checked
  SIGNOFF PARTIAL mauke_dct_whole_die (not signed off): 1 passed; not run: ...

The main and the extra rules found no marker on the whole die, decaps, fill
and the cells at the rows' ends included. The kit's SRAMs are black boxes, as
in every run. Run D08 took 84 minutes with eight jobs on release 3.1; this run
was not timed against it on an idle machine, so the two times are not
compared.

Not checked
-----------

* Density is run D10.
