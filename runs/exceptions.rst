Timing exceptions and the endpoints they cover
==============================================

The constraints hold ten path exceptions and nine case analyses. Eight of the
exceptions are in ``constraints/common.sdc`` and apply in every mode. They
bound the two clock crossings and the two reset ports to one core period and
take the hold check off them. The ninth and tenth are the ``scan_in`` false
paths of func and bist. Sign-off counts all nineteen as exceptions and
records the endpoints they cover. That figure rose from 514 in release 1.0
(run R08) to 11,232 in release 1.1 (R11) and 11,240 in release 1.2 (R16),
and this note explains the rise.

``make exception-record`` read R16's sign-off run (its ``layout/final.v``,
``parasitics/slow_1p08V_125C.spef`` and ``report.json``) with the
repository's constraints, which have not changed since release 1.1. It runs
``flow/report_exceptions.tcl`` in OpenROAD once for each mode, at the slow
corner with four threads, in the session that the timing record uses, and
took about 2.5 minutes. ``flow/exception_table.py`` adds up the modes and
compares the totals with ``report.json``. Each mode leaves its exceptions,
endpoints and sample paths in ``build/exception-record/MODE/``, shift also
its SCE slacks, and the tables are in ``summary.rst`` there.

Cause
-----

Release 1.0 held ``scan_en`` at 1 in shift. Release 1.1 (commit ff9909a)
left it free, so that its paths to every SCE pin are timed, and gave it a
second 20 ns budget against ``ring_clk`` with ``-add_delay``. Both launches
of ``scan_en`` reach every SCE pin. The launch against the flop's own clock
is an ordinary timed path. The launch against the other clock is a crossing,
so every SCE pin also becomes an endpoint of that crossing's one-period
bound and of its hold false path. In R16 this adds 5,357 SCE pins twice,
which is 10,714 of the 10,726 endpoints gained since release 1.0.

The other 12 come from the two ECOs. The flop added in release 1.1
(``eco_u_ctrl.next_settings[5]``) and the spare flop of group 13 taken in
release 1.2 (``spare_13_sdfrbpq_1_0``) each capture ``ring_clk`` data, so each
adds one D endpoint to the ``ring_clk`` to ``clk`` bound and its hold false
path in all three modes.

The crossing into an SCE pin is harmless. The same wire is timed for setup
and hold against the flop's own clock (see below), so the bound only adds a
second setup check of it, and the hold false path removes a check that the
own clock's path makes anyway.

Method
------

Each exception command is wrapped before the constraints are read, so that
every call is kept with its source line and the objects it was given. The
reason is the comment right above it. For each exception the script finds
one path to every endpoint with the exception's own ``-from``, ``-through``
and ``-to``, on the side it applies to (``find_timing_paths``).

* A max or min delay counts the endpoints whose path ends on that delay.
  One endpoint of each kind and clock is reported with ``report_checks``,
  and its required time must show the exception's value.
* A false path is taken out (``sta::unset_path_exceptions``, OpenSTA's
  ``reset_path``), its paths are found, and it is set again as read. Before
  it is taken out the selection must find no path, and once it is set again
  the sampled endpoints must report none.
* An endpoint that the selection reaches only on the other side is counted
  as reached but not covered. This applies to the hold false paths of
  ``rst_n`` and ``ring_rst_n``. The ports have no input delay, so no hold or
  removal check starts there, but they reach the same three endpoints as the
  ports' max delays.

Endpoints are grouped by pin (D, SE for SCE, SCD, reset, macro pins, ports,
and internal pins where a path ends at a deselected mux input) and by the
clock of the capturing register.

Exceptions by mode
------------------

Endpoints covered at the slow corner of R16, with those reached in
parentheses where the two differ.

==============  ====================================  ======  ======  ======  =====================================================
source          exception                             func    bist    shift   reason
==============  ====================================  ======  ======  ======  =====================================================
common.sdc:24   max delay, ``clk`` to ``ring_clk``    20      20      106     asynchronous, ending on synchronizers or held data
common.sdc:26   false hold, ``clk`` to ``ring_clk``   20      20      106     no phase relation
common.sdc:28   max delay, ``ring_clk`` to ``clk``    61      61      5,332   request, held address and write data
common.sdc:30   false hold, ``ring_clk`` to ``clk``   61      61      5,332   no phase relation
common.sdc:35   max delay from ``rst_n``              3       3       0       asynchronous, reaches its synchronizer in one period
common.sdc:37   false hold from ``rst_n``             0 (3)   0 (3)   0       released by the synchronizer on its own clock
common.sdc:39   max delay from ``ring_rst_n``         3       3       0       the same for the ring reset
common.sdc:41   false hold from ``ring_rst_n``        0 (3)   0 (3)   0       the same for the ring reset
func.sdc:23     false path from ``scan_in[*]``        8       --      --      ``scan_en`` is 0, so the SCD pins are never captured
bist.sdc:23     false path from ``scan_in[*]``        --      8       --      the same as in func
==============  ====================================  ======  ======  ======  =====================================================

The endpoints by kind and clock are the same in func and bist.

=============================  ====================================  ===================================
exception                      func and bist                         shift
=============================  ====================================  ===================================
common.sdc:24 and 26           D 20 (``ring_clk``)                   SE 86, D 20 (``ring_clk``)
common.sdc:28 and 30           D 61 (``clk``)                        SE 5,271, D 61 (``clk``)
common.sdc:35                  reset 2 (``clk``), internal 1         none, ``rst_n`` is held at 1
common.sdc:39                  reset 2 (``ring_clk``), internal 1    none, ``ring_rst_n`` is held at 1
func.sdc:23 and bist.sdc:23    SCD 8 (7 ``clk``, 1 ``ring_clk``)     --
=============================  ====================================  ===================================

The reset ports reach the RESET_B pins of their two synchronizer flops and
the deselected input of their reset bypass mux, whose select is
``test_mode``. The case analyses are ``scan_en``, ``test_mode`` and the BIST
enable in func and bist, and ``test_mode``, ``rst_n`` and ``ring_rst_n`` in
shift. They set the mode and cover no endpoint here.

Against sign-off
----------------

Our reached count equals sign-off's figure on the layout of each release,
and the covered count is 12 lower in each. The 12 are the two hold false
paths from the reset ports, with three endpoints each in func and bist. We
have not looked at how sign-off counts.

=================  ==================  =======  =======  ========
constraints        netlist             covered  reached  sign-off
=================  ==================  =======  =======  ========
release 1.0        R08 (release 1.0)   502      514      514
release 1.1 / 1.2  R11 (release 1.1)   11,220   11,232   11,232
release 1.1 / 1.2  R16 (release 1.2)   11,228   11,240   11,240
release 1.0        R16 (release 1.2)   514      526      --
=================  ==================  =======  =======  ========

``make exception-record-1.0`` takes release 1.0's constraints from commit
aa49833 into the build folder. On R16's netlist they give 526 reached, not
514, because R16 has the two ECO flops on the ``ring_clk`` to ``clk``
crossing (61 D endpoints against R08's 59). Its covered count of 514 only
happens to match. Sign-off's 19 exceptions are the 10 path exceptions and the
9 case analyses, and release 1.0 had 20 because shift also held ``scan_en``.

Scan enable against its own clock
---------------------------------

In shift the script finds, for every SCE pin, the worst setup and hold path
launched by its own clock (``clk`` for the core flops, ``ring_clk`` for the
ring's). Each path must start at ``scan_en``, end on a plain setup or hold
check of that clock and carry no exception. The pins checked must be exactly
the SCE pins that ``scan_en`` reaches. All 5,357 pass.

========  =====  =================  =================
clock     pins   worst setup (ns)   worst hold (ns)
========  =====  =================  =================
clk       5,271  +26.933            +0.349
ring_clk  86     +28.909            +0.488
========  =====  =================  =================

The worst setup pin is ``u_field.u_quant.coef_1[9]``, 14 cells and 2.23 ns
after the port on the ``scan_en`` tree. The worst hold pin is
``u_ctrl.core_bist_fail``, three cells from the port::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_ctrl.core_bist_fail$_DFFE_PP0P_
      -0.240    1.635   library hold time
                1.635   data required time
    ...
                1.635   data required time
               -1.984   data arrival time
    -----------------------------------------------------------
                0.349   slack (MET)

The netlist has 5,408 scan flops. The other 51 are the unused spare flops,
whose SCE and clock pins are tied, so they are no timing endpoints.

Checks seen to fail
-------------------

``make exception-faults`` plants two faults in copies of the constraints and
expects the shift run to fail on each.

* With ``scan_en`` taken out of the budget against ``clk``::

      FAIL 5271 of 5271 SCE pins of clk have no own-clock setup and hold path, first eco_u_ctrl.bank0[5]/SCE

* With a tighter bound of 40 ns on the ``scan_en`` crossing into ``clk``,
  which overrides the one-period bound on those pins::

      FAIL common.sdc:28: sample u_frame.u_quant.product_4[0]$_DFF_P_/SCE does not show max_delay 50.0

A missing input, a corner mismatch or a loaded net without parasitics stops
the session as in the timing record.

Release 2.0
-----------

``make signoff`` runs the same record on its own build. On run R22 (commit
8351e64) the constraints are unchanged and the counts follow the netlist:
the shift mode's crossing bound and hold false path now reach the SCE pins of
5,530 ``clk`` flops and 86 ``ring_clk`` flops, since release 2.0 has 5,616
scan flops (the 56 spare flops have their SCE tied). The reached total equals
sign-off's figure again, 11,758 against 11,240 for release 1.2::

    common.sdc:24  shift  max      106      SE=86 D=20          ring_clk=106
    common.sdc:28  shift  max      5591     SE=5530 D=61        clk=5591
    endpoints covered, summed over exceptions and modes  11746  11758
    endpoints reached on either side, summed likewise    11758  11758

Every SCE pin keeps an own-clock path from ``scan_en`` with no exception on
it: worst setup +26.737 ns and hold +0.499 ns on the 5,530 ``clk`` pins, and
+28.607 ns and +0.466 ns on the 86 ``ring_clk`` pins, at the slow corner.

Not checked
-----------

Only the slow corner was read. The endpoints that an exception covers do not
depend on the corner, but the SCE hold slacks above do, and at the fast
corner they are left to sign-off's own hold check. The value of a max delay is checked at one endpoint of each kind and
clock, so a more specific bound on a few other endpoints would be counted
under the wider exception. No multicycle path or min delay is in the
constraints, so those branches of the script have not run.
