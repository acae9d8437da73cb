D13: the kit's extra DRC rules on release 3.3's whole filled die
================================================================

Run D11 ran the kit's extra rules on release 3.2's whole filled die. Release
3.3 changes two signal nets in metal (run R46) and the fill is drawn again,
so the same configuration ran on the filled GDS of the release's own clean
run R47::

  signoff run signoff/mauke_dct_whole_die.toml --only drc -j 4 --out build/signoff/whole-die

Result
------

The run took 32 minutes on the wall clock with four jobs, beside the release
run and the density run::

  PASS  drc          3 of 3 items passed, 1907 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, ... (the kit's)
          note: density was not checked
  SIGNOFF PARTIAL mauke_dct_whole_die (not signed off): 1 passed; not run: ...

The deck ran 862 rules, main and extra, and found no marker on the whole
die. The GDS holds every shape of the database. The kit's SRAMs are black
boxes, as in every run.

Not checked
-----------

* Density is run D12.
