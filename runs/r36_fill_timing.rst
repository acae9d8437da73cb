R36: timing and power of release 3.0's layout with its fill
===========================================================

Release 3.1 adds floating fill to the block's GDS only. The routed database
and its DEF do not change, and sign-off extracts its parasitics from the DEF,
so its timing and power never see the fill. We measured the fill's effect
beside sign-off: the metal fill boxes of a filled GDS were added to a copy of
the signed-off layout, extracted with sign-off's rules and cut resistances,
and the timing record and the workload's power were run on that extraction
and on sign-off's own.

The measurement ran twice on the same layout (release 3.0's, DEF SHA-256
e37c495932cb132ff9c75f731cc94a886b31d60522593fd89c9a299b9e0914aa):

* on the first fill run's GDS, with the kit's generators alone (SHA-256
  af1a4d1f593549e5ec08c8f00427f7bfa7d7cccd8cfb3d8b2f9a748e5a3712be, 201,248
  metal and TopMetal1 squares), against run R35's sign-off output,
* on the release's GDS, with the generators and the gap pass (commit 141ecc6,
  SHA-256 f86012b45016565d00e63bff9eee9c232ae6b8ef9a0d1d7635e1ef942655084c,
  851,957 boxes once L-shaped pieces are cut), against run R37's sign-off
  output, which read the same DEF::

    make fill-timing SIGNOFF_OUT=<R37 build>/signoff/mauke_dct

The release's figures come first below; the first run's are in the column
"generators". Each measurement took 16 minutes.

Extraction
----------

The release's GDS holds 78,320 fill boxes on Metal1, 206,216 on Metal2,
158,807 on Metal3, 199,590 on Metal4, 199,155 on Metal5 and 9,869 on
TopMetal1 (datatype 22). ``flow/fill_boxes.py`` lists them and
``flow/fill_parasitics.tcl`` adds them to a copy of sign-off's database as one
net per layer with no terminal. It then extracts exactly as sign-off does,
with the rules file and cut resistances read from sign-off's own extraction
script, and writes a raw SPEF. The corner SPEFs differ from the raw one only by
the capacitance unit, as sign-off's do (1.12, 1 and 0.88 pF at the slow,
typical and fast corners). The same script on the layout without fill wrote
sign-off's typical SPEF byte for byte but for its date.

OpenRCX sees only some forms of the fill. Wire capacitance of the 45,956
signal nets at the typical corner, each form on the first run's boxes:

=========================================  ==========  =========
fill form                                  wire pF     added
=========================================  ==========  =========
none (sign-off's SPEF)                     379.99      --
special wires of a signal net              379.99      0
fill objects (``dbFill``)                  379.99      0
DEF ``FILLS`` read back with ``read_def``  379.99      0
regular wiring of a signal net             385.15      +1.36%
special wires of a net typed ground        388.84      +2.33%
=========================================  ==========  =========

The extractor takes special wires from supply nets alone and skips fill
objects, which is also what DEF ``FILLS`` become. As regular wiring, each
square drawn as a path under a non-default rule of its own width, the fill is
extracted, but the capacitance between a signal wire and fill on another layer
is booked on the fill net and not on the signal net. Metal4 fill alone adds
0.14 pF as wiring and 2.35 pF as ground shapes, and Metal3 fill alone 0.83 pF
and 0.89 pF. Net ``net15745``, a 517 um Metal3 wire under 84 Metal4 squares,
goes from 52.9 fF to 53.3 fF as wiring and to 65.1 fF as ground shapes. The
SPEF of the wiring form can't be timed in any case, because each fill net has
an empty ``*CONN`` section, which the timer's SPEF reader rejects (STA-1670).

We therefore used the ground-typed form. The fill is an unconnected net whose
shapes the extractor treats as supply metal, so all the capacitance between
signal wires and fill lands in the signal nets' ground capacitance. Real fill
floats and sits in series between its neighbours, so it adds less. The
figures below bound the fill's effect from above.

===============  ===========  ==========  =======  ==========  ============
corner           sign-off pF  with fill   added    generators  coupling pF
===============  ===========  ==========  =======  ==========  ============
slow_1p08V_125C  425.58       498.15      +17.05%  +2.33%      127.14
typ_1p20V_25C    379.99       444.78      +17.05%  +2.33%      113.52
fast_1p32V_m40C  334.39       391.40      +17.05%  +2.33%      99.90
===============  ===========  ==========  =======  ==========  ============

The gap pass puts fill 0.42 um from the wires, so it adds seven times the
generators' capacitance. The coupling column is the signal nets' coupling to each other with fill,
against 128.29, 114.54 and 100.80 pF in sign-off's SPEFs, since fill between
two wires shields one from the other. The sign-off
column equals the wire capacitance of sign-off's report.

Timing
------

The timing record (``flow/report_paths.tcl``) ran on sign-off's SPEFs and on
the SPEFs with fill. Without fill, every worst slack equals sign-off's.

=====  ===============  =======  =========  ======  ==========  ======  =========  ======
mode   corner           setup    with fill  change  generators  hold    with fill  change
=====  ===============  =======  =========  ======  ==========  ======  =========  ======
func   slow_1p08V_125C  0.9494   0.7114     -238.0  -27.8       0.3318  0.3551     +23.3
bist   slow_1p08V_125C  0.9494   0.7114     -238.0  -27.8       0.3318  0.3551     +23.3
shift  slow_1p08V_125C  26.3989  26.1634    -235.5  -23.4       0.3318  0.3551     +23.3
func   typ_1p20V_25C    2.0758   2.0402     -35.6   -7.1        0.1895  0.1971     +7.6
bist   typ_1p20V_25C    2.0758   2.0402     -35.6   -7.1        0.1895  0.1971     +7.6
shift  typ_1p20V_25C    27.7137  27.5524    -161.3  -34.1       0.1895  0.1970     +7.5
func   fast_1p32V_m40C  2.4996   2.4773     -22.3   -4.7        0.0929  0.0785     -14.4
bist   fast_1p32V_m40C  2.4996   2.4773     -22.3   -4.7        0.0929  0.0785     -14.4
shift  fast_1p32V_m40C  28.4133  28.3602    -53.1   -9.9        0.0928  0.0785     -14.3
=====  ===============  =======  =========  ======  ==========  ======  =========  ======

Slacks are in ns and changes in ps. Every requirement holds with fill: setup
at the slow corner is +0.711 ns in func and bist (at least +0.352), hold at
the fast corner +0.0785 ns (at least +0.069), and shift keeps +26.16 ns setup.
Hold has 9.5 ps left at the fast corner. The worst setup path at the slow
corner is now ``u_field.u_count.walk_step[5]`` to ``read_zigzag[1]``, and the
worst hold path at the fast corner ``u_field.u_count.dc_last_y[2]`` to
``u_decision.cost_q[1][23]``, whose capture clock now arrives later than its
launch clock. With the generators alone the worst paths were R35's, 28 ps
less on setup and unchanged on hold.

Clock tree
----------

The clock-tree measure (``flow/report_clock_tree.tcl``, mode func) now also
gives the worst slew at each group's clock pins. Without fill it gives
sign-off's 58.1 ps at the typical corner, on the same pin.

=========  =========  ===============  =====  =========  ======  =========  =====  =========
clock      sinks      corner           skew   with fill  mean    with fill  slew   with fill
=========  =========  ===============  =====  =========  ======  =========  =====  =========
clk        registers  slow_1p08V_125C  0.308  0.289      2.088   2.274      90.8   95.0
clk        macros     slow_1p08V_125C  0.047  0.036      1.025   1.126      50.5   52.1
ring_clk   registers  slow_1p08V_125C  0.008  0.014      0.409   0.455      38.0   39.6
clk        registers  typ_1p20V_25C    0.223  0.225      1.347   1.462      58.1   60.0
clk        macros     typ_1p20V_25C    0.044  0.052      0.667   0.732      31.9   32.9
ring_clk   registers  typ_1p20V_25C    0.007  0.011      0.260   0.288      24.8   25.8
clk        registers  fast_1p32V_m40C  0.168  0.192      0.919   0.990      39.4   40.5
clk        macros     fast_1p32V_m40C  0.052  0.062      0.466   0.507      21.4   22.0
ring_clk   registers  fast_1p32V_m40C  0.007  0.009      0.174   0.188      17.1   17.7
=========  =========  ===============  =====  =========  ======  =========  =====  =========

Skew is the spread of late arrivals and mean the mean late arrival, both in
ns, and slew is in ps. The fill delays the tree by 71 to 186 ps and raises
the register skew at the fast corner by 24 ps, which is where the hold margin
went. The worst clock-pin slew, 95.0 ps at the slow corner, stays far below the
constraints' 0.8 ns transition limit.

Power
-----

``flow/fill_power.tcl`` reads the libraries, database, activity, port loads
and corner of sign-off's power script, and only the SPEF differs. With
sign-off's SPEF it gives sign-off's 52.93 mW.

===========  ========  ========  =========  =======
mW           total     internal  switching  leakage
===========  ========  ========  =========  =======
without      52.931    39.255    13.666     0.0109
with fill    54.245    39.254    14.980     0.0109
generators   53.116    39.255    13.850     0.0109
===========  ========  ========  =========  =======

The release's fill adds 1.314 mW (+2.48%), all of it switching power, so the
grid basis is raised by 2.5% (1.25 x 1.163 x 1.025 = 1.49 times peak).

Failed inputs
-------------

``make fill-parasitics`` stops where the GDS is missing. With R35's own GDS,
which has no fill, it lists no box, the extraction equals sign-off's at every
corner, and the target fails with ``the fill adds no capacitance to the signal
nets``. The special-wire and fill-object forms (``FILL_FORM=special`` and
``FILL_FORM=fill``) fail in the same way.

Not measured
------------

* The fill's floating potential. The figures are an upper bound, and a
  floating-aware extraction would give less.
* Crosstalk. The timer grounds coupling capacitance, as in sign-off.
* Activ and GatPoly fill, which the box list leaves out (front-end fill
  adds no wire capacitance).
* Sign-off's own checks (slew, capacitance and fanout limits, port skew) on
  the extraction with fill. This is a measurement, not a sign-off.
* Timing of the wiring form, whose SPEF the timer rejects.
