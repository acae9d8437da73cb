R36: timing and power of release 3.0's layout with metal fill
=============================================================

Release 3.1 adds floating metal fill to the block's GDS only. The routed
database and its DEF do not change, and sign-off extracts its parasitics from
the DEF, so its timing and power never see the fill. We measured the fill's
effect beside sign-off: the fill boxes of a filled GDS were added to a copy of
the signed-off layout, extracted with sign-off's rules and cut resistances,
and the timing record and the workload's power were run on that extraction
and on sign-off's own.

The inputs were run R35's layout (release 3.0, final DEF SHA-256
e37c495932cb132ff9c75f731cc94a886b31d60522593fd89c9a299b9e0914aa, with
sign-off's database, netlist, SPEFs and power inputs of that run) and the GDS
of the first fill run, with metal and TopMetal1 fill (SHA-256
af1a4d1f593549e5ec08c8f00427f7bfa7d7cccd8cfb3d8b2f9a748e5a3712be)::

    make fill-timing SIGNOFF_OUT=/var/cache/mauke/r35/signoff/mauke_dct FILLED_GDS=<first fill run's GDS>

The extraction (``make fill-parasitics``, also the first step of
``fill-timing``) took 44 seconds, and the whole measurement 16 minutes.

Extraction
----------

The GDS holds 201,248 fill squares on datatype 22: 6,830 on Metal1, 53,778 on
Metal2, 28,793 on Metal3, 48,277 on Metal4, 53,701 on Metal5 and 9,869 on
TopMetal1, of 1, 3.5, 4 and 5 um. ``flow/fill_boxes.py`` lists them and
``flow/fill_parasitics.tcl`` adds them to a copy of sign-off's database as one
net per layer with no terminal. It then extracts exactly as sign-off does,
with the rules file and cut resistances read from sign-off's own extraction
script, and writes a raw SPEF. The corner SPEFs differ from the raw one only by
the capacitance unit, as sign-off's do (1.12, 1 and 0.88 pF at the slow,
typical and fast corners). The same script on the layout without fill wrote
sign-off's typical SPEF byte for byte but for its date.

OpenRCX sees only some forms of the fill. Wire capacitance of the 45,956
signal nets at the typical corner, each form on the same boxes:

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

===============  ===========  ============  ========  =======  ============
corner           sign-off pF  with fill pF  added pF  added    coupling pF
===============  ===========  ============  ========  =======  ============
slow_1p08V_125C  425.58       435.50        +9.91     +2.33%   128.49
typ_1p20V_25C    379.99       388.84        +8.85     +2.33%   114.72
fast_1p32V_m40C  334.39       342.18        +7.79     +2.33%   100.95
===============  ===========  ============  ========  =======  ============

The coupling column is the signal nets' coupling to each other with fill,
against 128.29, 114.54 and 100.80 pF in sign-off's SPEFs. The sign-off
column equals the wire capacitance of sign-off's report.

Timing
------

The timing record (``flow/report_paths.tcl``) ran on sign-off's SPEFs and on
the SPEFs with fill. Without fill, every worst slack equals sign-off's.

=====  ===============  =======  =========  ======  ======  =========  ======
mode   corner           setup    with fill  change  hold    with fill  change
=====  ===============  =======  =========  ======  ======  =========  ======
func   slow_1p08V_125C  0.9494   0.9216     -27.8   0.3318  0.3354     +3.6
bist   slow_1p08V_125C  0.9494   0.9216     -27.8   0.3318  0.3354     +3.6
shift  slow_1p08V_125C  26.3989  26.3755    -23.4   0.3318  0.3354     +3.6
func   typ_1p20V_25C    2.0758   2.0687     -7.1    0.1895  0.1905     +1.0
bist   typ_1p20V_25C    2.0758   2.0687     -7.1    0.1895  0.1905     +1.0
shift  typ_1p20V_25C    27.7137  27.6796    -34.1   0.1895  0.1905     +1.0
func   fast_1p32V_m40C  2.4996   2.4949     -4.7    0.0929  0.0930     +0.1
bist   fast_1p32V_m40C  2.4996   2.4949     -4.7    0.0929  0.0930     +0.1
shift  fast_1p32V_m40C  28.4133  28.4034    -9.9    0.0928  0.0930     +0.2
=====  ===============  =======  =========  ======  ======  =========  ======

Slacks are in ns and changes in ps. Every requirement holds with fill: setup
at the slow corner is +0.922 ns in func and bist (at least +0.352), hold at
the fast corner +0.093 ns (at least +0.069), and shift keeps +26.38 ns setup
and +0.093 ns hold. The worst setup path at the slow corner is now
``u_frame.u_quant.scale_reciprocal_4[3]`` to ``scaled_5[7]`` (R35's second,
0.963 ns before). R35's worst, ``u_field.u_col.operand_start`` to
``sum_q[6][27]``, drops to 0.939 ns. The worst hold path at the fast corner is
still ``u_field.u_lv0.a_capture`` to ``b_q[3]``. Hold slack rises slightly at
every corner.

Clock tree
----------

The clock-tree measure (``flow/report_clock_tree.tcl``, mode func) now also
gives the worst slew at each group's clock pins. Without fill it gives
sign-off's 58.1 ps at the typical corner, on the same pin.

=========  =========  ===============  =====  =========  ======  =========  =====  =========
clock      sinks      corner           skew   with fill  mean    with fill  slew   with fill
=========  =========  ===============  =====  =========  ======  =========  =====  =========
clk        registers  slow_1p08V_125C  0.308  0.318      2.088   2.120      90.8   90.9
clk        macros     slow_1p08V_125C  0.047  0.032      1.025   1.038      50.5   50.7
ring_clk   registers  slow_1p08V_125C  0.008  0.009      0.409   0.418      38.0   38.2
clk        registers  typ_1p20V_25C    0.223  0.231      1.347   1.367      58.1   58.4
clk        macros     typ_1p20V_25C    0.044  0.040      0.667   0.675      31.9   32.1
ring_clk   registers  typ_1p20V_25C    0.007  0.008      0.260   0.266      24.8   24.9
clk        registers  fast_1p32V_m40C  0.168  0.174      0.919   0.931      39.4   39.7
clk        macros     fast_1p32V_m40C  0.052  0.051      0.466   0.471      21.4   21.5
ring_clk   registers  fast_1p32V_m40C  0.007  0.007      0.174   0.176      17.1   17.2
=========  =========  ===============  =====  =========  ======  =========  =====  =========

Skew is the spread of late arrivals and mean the mean late arrival, both in
ns, and slew is in ps. The registers' midway skew goes from 0.294 to 0.303 ns
at the slow corner.

Power
-----

``flow/fill_power.tcl`` reads the libraries, database, activity, port loads
and corner of sign-off's power script, and only the SPEF differs. With
sign-off's SPEF it gives sign-off's 52.93 mW.

===========  ========  ========  =========  =======
mW           total     internal  switching  leakage
===========  ========  ========  =========  =======
without      52.931    39.255    13.666     0.0109
with fill    53.116    39.255    13.850     0.0109
===========  ========  ========  =========  =======

The fill adds 0.185 mW (+0.35%), all of it switching power.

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
* The final fill stage's GDS, which did not exist yet, and any Activ or
  GatPoly fill, which this GDS does not hold.
* Sign-off's own checks (slew, capacitance and fanout limits, port skew) on
  the extraction with fill. This is a measurement, not a sign-off.
* Timing of the wiring form, whose SPEF the timer rejects.
