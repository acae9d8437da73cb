D15: the kit's extra DRC rules on the compact derivative's whole filled die
===========================================================================

The derivative's whole-die configuration ran the kit's main and extra rules
on the filled GDS of run R56, as run D13 did for release 3.3::

    signoff run signoff/mauke_dct_compact_whole_die.toml --only drc -j 3 --out build/compact/signoff/whole-die

Result
------

The run took 30 minutes with three jobs, beside the derivative's sign-off
and the density run D14::

    PASS  drc          3 of 3 items passed, 1774 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, ... (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL mauke_dct_compact_whole_die (not signed off): 1 passed; not run: ...

No marker on the whole die. The kit's SRAMs are black boxes, as in every
run.

Not checked
-----------

* Density is run D14.
