D17: the kit's extra DRC rules on the whole filled die of release 4.1's derivative
==================================================================================

The derivative's whole-die configuration ran the kit's main and extra rules
on the same filled GDS as run D16 (run R59's layout, digest
c0624d24...dec936d7, the same as the clean clone's of run R60)::

    signoff run signoff/mauke_dct_compact_whole_die.toml --only drc -j 3 --out build/compact/signoff/whole-die

Result
------

The run took 37 minutes with three jobs, beside D16 and two sign-off runs::

    PASS  drc          3 of 3 items passed, 2243 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, ... (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL mauke_dct_compact_whole_die (not signed off): 1 passed; not run: ...

No marker on the whole die. The kit's SRAMs are black boxes, as in every
run.

Not checked
-----------

* Density is run D16.
