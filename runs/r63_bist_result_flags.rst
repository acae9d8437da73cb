R63: the BIST result as two flags, and a reset sweep across their crossing
==========================================================================

After a failing BIST run, a core reset alone in the two ``ring_clk`` edges
before the ring node copied the core's fail flag made the pins read done 1
with fail 0 (R61 listed the window as a weakness found by reasoning). This
run mends it in the RTL of releases 3.5 and 4.2 (commit 015851f), extends the
second testbench's ``bist_pins`` run so that it fails on the old RTL, and
shows it passing on the new one (commit db7a922). The new layouts are run
R64.

Cause and fix
-------------

``ring_node`` copied ``core_bist_fail`` at the edge where its synchronized
done flag was 1 and the ``bist_done`` pin still 0. The synchronized flag is
the core's done two ``ring_clk`` edges late, and a core reset clears the
core's flags at once, so a reset in those two edges cleared the fail flag
while the synchronizer still carried the run's done: the copy took 0. A reset
on the copy edge itself made the ``bist_fail`` flop sample a changing flag.

``core_ctrl`` now keeps the run's result as two flags,
``core_bist_passed`` and ``core_bist_failed``. One of them rises as the run
ends; both fall at BIST_START or a core reset. Each crosses on a two-flop
synchronizer of its own (``u_ring.u_passed_sync``, ``u_ring.u_failed_sync``),
and the pins are registered from the synchronized flags: ``bist_done`` is
their OR and ``bist_fail`` the failed flag. Every event changes one flag, so
whatever moment a reset picks the pins read 0,0 or done 1 with the run's
result, and only the synchronizers' first stages sample the core's flags.
The pins keep their latency of three ``ring_clk`` edges from the core's
flag.

The other values that the ring node takes from the core on a synchronized
qualifier were checked for the same window. ``hs_rdata`` and ``hs_abort``
are read as the synchronized ``hs_ack`` rises, at most two ``ring_clk``
cycles (100 ns) after the edge at which the node saw the acknowledge. They
have no reset; a core reset drops ``hs_ack`` at once, and they change at the
earliest four ``clk`` cycles after the reset, which lasts at least 200 ns,
has ended. They therefore never change while the node may read them. The
crossing waivers now say this, and the waiver for the old fail flag is gone
(both configurations).

Sweep
-----

``bist_pins`` keeps its first steps (a failing run with a stuck cell planted
in the field path's reciprocal memory, pins 1,1, a core reset 17.9 ns after
a falling ``ring_clk`` edge, pins 0,0 together). It then times the pins'
rise after the BIST_START write on a failing run without a reset (19,900 ns
at the falling edge after the rise), and runs the sweep: 94 failing runs, each
with ``rst_n`` alone for 200 ns at an offset from the end of the BIST_START
write that steps by 3.3 ns from 250 ns before the pins would rise to 60 ns
after. The step is in step with neither clock (7.042 ns and 50 ns), so the
resets fall at many phases of both. After every ``ring_clk`` edge the pins
must read 0,0 or 1,1, rise at most once and stay low once fallen, and read
0,0 six ``ring_clk`` cycles after each reset; the run fails unless the sweep
has resets both before and after the pins rose. A run with no fault then
gives done 1, fail 0.

On the old RTL (commit 015851f with the new testbench)::

    ERROR 534161.300 ns: case g: core reset after a failing BIST: pins read done 1, fail 0 at ring cycle 397
    ERROR 1977761.300 ns: case g: 31 of 94 core resets left the pins reading a pass
    CHECK case g: 94 core resets 3.3 ns apart across the crossing (61 before the pins rose, 33 after): pins 0,0 or 1,1 at every ring cycle: FAILED

On the new RTL::

    CHECK case g: pins rise 19900.0 ns after the BIST_START write: ok
    CHECK case g: 94 core resets 3.3 ns apart across the crossing (61 before the pins rose, 33 after): pins 0,0 or 1,1 at every ring cycle: ok
    CHECK case g: the next run passes, pins done 1 fail 0: ok

The guard on the sweep's range was run on a copy of the bench whose sweep
ends 200 ns before the pins would rise, and failed::

    ERROR 370511.300 ns: case g: sweep of 16 resets: 0 after the pins rose, 16 before

The bench reads no internal signal, so the offsets count from the end of
the write on the ring, which moves by up to a ``ring_clk`` period against
the core's flags from run to run; the 310 ns span covers the 150 ns window
with that slack. The planted run ``+test=bist_pins +plant=fault_free`` (a
passing run where a failing one is expected) is still caught with its
error. ``make sim-unit`` (the ring node's bench models the core's two
flags), ``make bench`` and ``make bench-more`` passed on commit db7a922
(11 of 11 runs, 18 of 18 planted runs caught). The mutant check is part of
run R64's sign-off.

Not checked
-----------

* How soon a waiting beat moves once a buffer frees or RELEASE is
  performed. It moves in the next cycle or the one after, by the logic, and
  no run measures it (as in R61).
* The sweep holds each reset for the minimum 200 ns; shorter resets are
  outside the interface note, and the ``hs_abort`` argument above needs the
  minimum length.
