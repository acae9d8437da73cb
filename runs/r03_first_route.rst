R03: first routed layout
========================

The flow was extended through clock tree, global and detailed routing,
antenna repair, fill and GDS.

Global routing first overflowed by 541 tracks. The congestion map showed two
narrow passages: the 20 um slot between the keep-out and the field reciprocal
macro, which nothing can cross over the keep-out or the macro, and the window
between the field buffer pair and the keep-out's south-west corner, through
which the placer had split the field row transform. The reciprocal macros
moved to 60 um east of the keep-out with a soft blockage over the slot, and a
soft blockage over the lower west band keeps the row transform in its band.

======================  ===============  =========  ==========  =====
stage                   setup WNS (ns)   hold (ns)  overflow    DRC
======================  ===============  =========  ==========  =====
placement               -1.76            -0.46      --          --
clock tree              +0.33            +0.10      --          --
global route, first     --               --         541         --
global route            +0.37            +0.10      3 tracks    --
detailed route, final   +0.38            +0.06      --          0
======================  ===============  =========  ==========  =====

Setup figures leave out ``scan_out[7]`` (-18 ns in the layout's constraint
set only: ``test_mode`` is constant in every mode, and that path is now
false there). The macro clock pins get their own tree, 0.73 ns ahead of the
registers at the slow corner, against the plan's 0.8 ns. Sign-off's layout
checks passed, with IR 1.50% at 91.4 mW.
