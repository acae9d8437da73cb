Release notes
=============

Each release of Mauke-DCT is one commit whose layout was signed off by a
clean ``make signoff`` run, and each earlier release can be rebuilt from its
commit (``make release-1.0`` to ``release-3.2``, and releases 3.4 and 4.1 by
``make signoff`` and ``make compact-signoff`` at commit b9c1666, releases 3.5
and 4.2 at commit 015851f). The run records are in
``runs/``, and ``runs/index.rst`` lists every run.

Releases 3.6 and 4.3
--------------------

Releases 3.6 (the frozen outline) and 4.3 (the compact derivative) mend the
BIST status pins and lay both outlines out again (runs R63 and R64).

* After a failing BIST run, a core reset alone in the two ``ring_clk`` edges
  before the ring node copied the core's fail flag made the pins read done 1
  and fail 0, and a reset on the copy edge made the ``bist_fail`` flop sample
  a changing flag. The core now keeps the run's result as a passed and a
  failed flag, each synchronized to ``ring_clk`` on its own, and the pins
  are registered from them, so the pins read 0,0 or the run's result
  whenever a reset comes. Their latency is unchanged.
* The interface note and the plan say how the input holds at a macroblock
  boundary (a picture-start first beat in the middle of a macroblock, and
  when ``pp_ready`` rises while the input holds).

The second testbench's bist_pins run sweeps a core reset across the
crossing in 94 failing runs and fails on the RTL before the change (31 of
94). Release 3.6 was signed off from a clean clone of commit db7a922 with
setup +0.826 ns, hold +0.0850 ns and 51.60 mW, and release 4.3 from one of
b2411f4 with +0.391 ns, +0.1045 ns and 51.87 mW. The derivative's new layout
has no shift link short of hold, so its hold ECO is no longer run; release
4.2 is rebuilt with it at commit 015851f. The registers' clock spread is
0.298 ns on release 3.6, within the 0.34 ns aimed at, and 0.443 ns on the
derivative. The clock gates' capture test runs 192 patterns and the chain 7
capture test sends every answer bit both ways, since the new chain orders
left one fault to each with the patterns before.

Releases 3.5 and 4.2
--------------------

Releases 3.5 (the frozen outline) and 4.2 (the compact derivative) mend
three faults at the block's ports, found in the RTL of releases 3.4 and 4.1
(run R61), and lay both outlines out again.

* The input framed its beats behind a two-entry skid buffer whose
  ``pp_ready`` followed only the skid's room, so two beats moved behind two
  occupied buffers, at a stop and after a core reset, and a core reset in the
  drained state lost them. A picture whose first beats had moved could also
  be parked in front of. Each beat is now framed in the cycle in which it
  moves, and ``pp_ready`` is low in every cycle in which the beat could not be
  taken. A macroblock is admitted one cycle sooner after its last beat, and
  the throughput and read-out are unchanged.
* RELEASE in the same CONTROL write as BIST_START left the drained state on
  the matrices-valid bit from before the write, and the core wedged once the
  run had cleared it. It is now dropped and sets ERR_MATRIX.
* After a failing BIST run a core reset alone made the pins read done 1 and
  fail 0 for two ``ring_clk`` edges. The fail flag is copied once, as the
  synchronized done rises, and both pins fall together.

The second testbench has a run for each, which fails on the RTL before the
change, and a stop_gap run for a mutant of the new parked flag that the first
mutant check left. The interface note and the plan close ten gaps that a
reader had to guess at, among them the rule for several bits of one CONTROL
write.

Release 3.4's layout was a metal ECO on release 3.2's, which the new netlist
no longer fits. Release 3.5 is a new layout in the frozen outline by this
checkout's flow, with the pins of release 3.0, and the derivative is laid
out again by the same flow (run R62). A scripted ECO on the derivative's
routed database puts delay cells in front of the 15 shift links that its
first sign-off found under +0.09 ns of hold, and takes the fast corner's
hold from +0.0627 to +0.0903 ns. Both were signed off from clean clones of
commit 9306a67: release 3.5 with setup +0.479 ns, hold +0.0756 ns and 51.63
mW, the derivative with +0.489 ns, +0.0903 ns and 51.25 mW. Setup is lower
than release 3.4's +0.949 ns, on the core's register read path. The
registers' clock spread is 0.343 and 0.423 ns, over the 0.34 ns aimed at.

Release 4.1
-----------

Release 4.1 closes two open items of the compact derivative and keeps
release 3.4 as it was, with run R52's DEF and figures.

Chain 7's capture test had missed one of its 400 drawn faults on the
derivative, the output of ``_40106_`` stuck at 0 in the ring node's request
decode. ``make ring-fault-proof`` (run R58) cuts chain 7 and the cells in
front of it out of the final netlist and proves each fault register by
register under the chain 7 procedure. It found the fault detectable: a frame
for another node that matches the held request, with an answer waiting,
clears ``result_valid``. No pattern group sent such a frame, so the bench now
sends the loaded request on to a later node and as a response. The test
detects 400 of 400 on both netlists and all 668 of the derivative's faults.

The derivative's registers had spread 0.400 ns at the slow corner against
release 3.4's 0.308 ns. ``make clock-trace`` (run R59) traced 0.058 ns of it
to one branch, the frame reciprocal gate's, which the tree builder fed from a
size 1 leaf and took 240 um out of the way while it weighed the data paths.
``make path-compare`` traced the accumulator's 0.29 ns of setup to the
repair after global route, which took back the carry chain's upsizing. The
tree is now built from placement alone and evened out by skew before the
macro branch joins it. The registers spread 0.303 ns, setup is +0.747 ns and
hold +0.093 ns, and the accumulator keeps its upsized cells. The two
settings are the router's own and stand in ``tools/``.

Both configurations were signed off from clean clones of commit a8ae748
(run R60): release 3.4 with run R52's DEF, GDS and figures, and the
derivative with setup +0.747 ns (+0.572 ns with the fill), hold +0.093 ns,
51.36 mW and a worst grid element of 37.9%. Every own check of the
derivative passes. Release 3.4 keeps its one listed miss, the check on
sign-off's currents (the ``tool:`` row). The derivative's clock latency at
the slow corner fell from 1.953 to 1.921 ns, so its views are new, and the
density and whole-die runs D16 and D17 cover its new GDS.

Release 4.0
-----------

Release 4.0 adds a compact derivative for the encoder's cost-down chip: the
same RTL and synthesized netlist as release 3.4, laid out by this checkout's
flow in 1,812.96 x 1,394.82 um (2,528,753 um2, 15.3% under release 3.4's
outline), with the chip's monitor in the same 488.81 um keep-out. It has its
own configuration (``signoff/mauke_dct_compact.toml``, with the locked limits
and the derivative's outline goal), its own build folder (``build/compact``)
and its own view set, and every make target serves it as
``make compact-TARGET``. Release 3.4 stays the block at its frozen outline,
and its layout and figures are those of run R52.

The derivative keeps release 3.4's arrangement with three sizes derived
again from the new outline (run R55): the buffer pairs' channel is what the
room under the keep-out leaves (55.95 um), the north pins sit at 2.35 um,
and the reciprocal macros stand flush with the east edge, which widens the
channel beside the keep-out from 60 to 180 um. Eight arrangements were
judged at placement and global route. The grid is release 3.4's recipe; the
keep-out bar now stops half the TopMetal1 spacing short of the keep-out
(review finding F3). Utilization by the plan's formula is 65.92%, so the
requirements' 53% is not met in this area.

Both configurations were signed off from clean clones of commit 3de366d
(run R57): release 3.4 with run R52's DEF and figures, and the derivative
with setup +0.662 ns, hold +0.102 ns, 52.12 mW and a worst grid element of
37.7% (run R56). Each has one listed miss among its own checks: release 3.4's
electromigration check on sign-off's currents (the ``tool:`` row) and the
derivative's chain 7 capture test, which leaves one of 400 drawn faults
undetected. The plan review of the derivative is rows F1 to F9 of the review
table; F3 moved the keep-out bar 0.82 um off the keep-out.

The release also takes up three findings of the release 3.4 review: the
pending row of the balanced check gives release 3.4's 40.6% (run R52), the
evidence script of run R43 finds a rail's vias by their cuts (run R53), and
the balanced network's higher static drop is traced to the 1 mOhm terminal
joins of sign-off's network (run R54).

Release 3.4
-----------

Release 3.4 (signed off in run R52) keeps release 3.3's layout and gives its
grid an electromigration figure from currents that balance. Run R49 rebuilt
sign-off's grid network from its own settings and solved it exactly: the
listed currents are exact for that network, but the network joins each cell's
supply terminal at 1 mOhm to its pin rectangles, so every cell bridges its
rail and a row's whole current shows up in the rail pieces between two cells.
That is why sign-off's currents read 77.6% at 1.49 times peak and the grid
model 43.6%. ``make check-em-balanced`` (run R50) solves a network of the
merged supply shapes of the final DEF, loaded with sign-off's power by
instance, and requires every node to balance to 1 nA. Every element stays
under 60%, the worst a VDD Metal1 rail at 40.6%, so the grid needs no change
and no metal moves. The check runs among ``make signoff``'s own checks, and
the check on sign-off's currents stays there as a listed miss, with a
``tool:`` row in ``signoff/pending``. The hand-off EM report gives the
balanced figure as the block's.

Chain 7's capture procedure now has a gate-level test on the final netlist
(``make ring-capture-test``, run R51): 400 of 400 drawn stuck-at faults on the
ring's D pins and cell outputs are detected in 64 patterns, and CI runs a
short form on the placed netlist. The plan review's findings are rows E1 to
E10 of the review table. One of them (E9) made the check take each pad pin as
part of the strap under it rather than as metal beside it, which raised the
TopMetal1 figure from 21.1% to 35.2%.

Release 3.3
-----------

Release 3.3 (signed off in run R47) makes the clock gates testable by scan.
Up to release 3.2 every gate took ``scan_en`` or ``test_mode`` as its test
enable, so all 50 were open in capture and an enable stuck at 0 or 1 was
invisible to scan patterns. The RTL now gives the gates ``scan_en`` alone, and
the same change is made in metal on release 3.2's routed database: run R42
found by query that one OR makes the test enable, and the ECO stage
(``make test-enable``, run R46) moves its ``test_mode`` input onto the
``scan_en`` net of its other input and routes the two nets again on Metal2 and
Metal3. Every cell keeps its place, and Metal2, Via2, Metal3, Via3 and Metal4
change (``make mask-xor``). ``test_mode`` still selects the resets' bypass and
turns the chain outputs on.

A ``capture`` mode times an at-speed capture (launch on capture, pulses
7.042 ns apart) at every corner, with the tester's sequence given once in the
plan; its worst paths are the function's (+0.949 ns setup, +0.093 ns hold;
+0.7225 and +0.0781 ns with the fill). The gate-level capture test
(``make capture-test``, run R44) detects all 50 stuck-at-0 faults of the
enables and 33 of 50 stuck-at-1; the other 17 are proved redundant with the
equivalence checker (run R48), and on release 3.2's netlist it detects none.
The routed netlist equals the new RTL in function and in capture and equals
release 3.2's netlist with ``test_mode`` low and ``scan_en`` free (run R45).
The hand-off EM report and the integration notes now give the grid model's
figure as the block's, beside sign-off's own, and run R43 shows from the
solver's network why they differ. ``make release-3.2`` rebuilds release 3.2
from commit d66ad5b. The plan review's findings are rows Q1 to Q5 of the
review table.

Release 3.2
-----------

Release 3.2 (signed off in run R41 at commit f9edc6b) refills the rows of
release 3.1's routed database. Run D09 found that the rows' filler cells,
which the plan and run D07 had said carry no Activ, hold 15.7% (fill_1) and
21.5% (fill_2) of it, and that the library's decap cells hold 40.8% and
42.2%. It also ran the kit's main DRC rules on every decap beside every row
cell of the block and found nothing, against the old settings comment that
decaps break M1.b. The row filler ECO (``make rows``) removes the 293,757
fillers and places 32,425 decap_4, 61,653 decap_8, 6,186 fill_1 and 4,530
fill_2 cells in their sites (run R39). The netlist is the same file, and
sign-off's frozen check holds every cell, pin, wire and via to release 3.1's
DEF. The fill stage runs on the result, and draws less Metal1 fill where the
decaps' fingers now stand.

Global Activ rose from 30.2% to 37.2% and the lowest keep-out window from
21.0% to 27.0%, so AFil.g and AFil.g2 pass and their pending rows are gone
(run D10). Timing is unchanged to the picosecond, and power rises by the
decaps' 0.062 mW of leakage. The rows carry about 2.8 nF of decoupling
(integration notes). The electromigration check on sign-off's grid currents
fails at 77.6% of the DC limit, an effect of how the grid solver meshes the
decaps' pin shapes; a grid model without them reads 43.6% (run R39).
``make release-3.1`` rebuilds release 3.1 from commit c331f34 and checks its
DEF and, with the write times set to zero, its filled GDS against run R38's.
The plan review's findings are rows R1 onwards of the review table.

Release 3.1
-----------

Release 3.1 (signed off in run R38 at commit c331f34) finishes release 3.0's
layout for tapeout. Its routed database and DEF are release 3.0's, byte for
byte, and its GDS carries fill on Activ, GatPoly, Metal1 to Metal5 and
TopMetal1, drawn by the kit's fill generators and a gap pass in the kit's fill
rules (plan, section Fill). The metal and TopMetal1 layers meet the kit's
density rules on the block alone; global Activ, four Activ windows at the
keep-out and TopMetal2 (the chip's layer) do not (run D07). The kit's extra
rules ran on the whole filled die (run D08). With the fill extracted as
grounded metal, setup at the slow corner is +0.711 ns, hold at the fast corner
+0.0785 ns and the workload's power 54.25 mW (run R36), so the grid is judged
at 1.49 times peak. The hand-off abstract now blocks Metal1 to TopMetal1 over
the die but the keep-out and the pins' margins. The plan review's findings are
rows F1 to F10 of the review table. ``make release-3.0`` rebuilds release 3.0
from commit 0d618f1.

Release 3.0
-----------

Release 3.0 (signed off in run R33 at commit b7c1160) is the block's second
respin from the RTL, against the glitch power that sign-off's zero-delay
figure leaves out. Run R26 had found 24.8% more power with delays than without,
and run R30 traced most of it to the transforms' accumulators, whose operand
reached the adder through a select about a nanosecond after the sum. Both
transforms of both paths now

* form the sum and difference of mirrored inputs, so each accumulator adds
  four terms a row or column instead of eight,
* take each accumulator's operand from a register of its own, so that both
  adder inputs change at the clock edge,
* hold the operand and accumulator registers behind clock gates in the other
  four cycles, and keep frequencies 5 to 7 in hold registers loaded once a row
  instead of shifting seven registers every cycle.

Levels, ports, registers, the 512 cycles a macroblock and every latency are
release 2.1's. Sign-off's power at the workload fell from 63.22 mW to
52.93 mW. With delays, over R26's window, the block draws 71.14 mW against
release 2.1's 90.78 mW (run R34). The glitch share fell from 24.8% to 16.3%,
short of the 12% aimed at, after three attempts (run R32). The grid is checked
at 1.25 times peak scaled by the measured share. The plan review's findings
are rows P1 to P8 of the review table.

=============================================  ===========  ===========
power, window of 1,024 cycles                  release 2.1  release 3.0
=============================================  ===========  ===========
window 1 (from 60.0 us), without delays        72.76 mW     61.17 mW
window 1, with delays                          90.78 mW     71.14 mW
window 1, glitch share                         24.8%        16.3%
window 2 (from 128.9 us), without delays       72.73 mW     61.24 mW
window 2, with delays                          90.72 mW     71.18 mW
window 2, glitch share                         24.7%        16.2%
sign-off, the whole workload, without delays   63.22 mW     52.93 mW
=============================================  ===========  ===========

Release 2.1's windows are run R31 and release 3.0's run R34, both on the
routed netlists with delays from sign-off's typical extraction. Run R35 signed
release 3.0 off again at the grid basis of its own glitch share (commit
d1df4b5, same DEF), with the release bars and the views on that build.
``make release-3.0`` rebuilds it from commit 0d618f1 and checks run R33's DEF
(SHA-256 e37c4959...0914aa).

Release 2.1
-----------

Release 2.1 (signed off in run R28 at commit 2a7c78d) changes only the power
grid of release 2.0, as a metal-only ECO on its routed database. Release 2.0
had signed off with a standard-cell rail below the frame transpose macro at
69.7% of its DC limit at 1.25 times peak. The two transpose macros are the
only macros on a pad edge with no pad over them, so their 3.8 mA a rail came
through the core rows, a third of it in the rails (run R25). Release 2.1
gives them pad paths on TopMetal1 and Metal5:

* a TopMetal1 VSS bar along the north edge from the frame transpose macro's
  VSS straps to the north VSS pad beside it, with two VDD straps ending below
  it and four VDD rail via stacks under it removed,
* Metal5 bridges across the channel between each transpose macro and the
  macroblock buffer beside it, for both nets, to that buffer's pad straps.

The worst grid element fell to 43.7% at 1.25 times peak, with no element over
50%, and the drops to 0.62% (VDD) and 0.86% (VSS). No cell, placement, clock
tree or signal wire changed, so timing and power are release 2.0's. The change
is in the grid script, so a respin from the RTL builds it too. Its review
(rows G1 to G5 of the review table) asked for the pad currents in the
integration notes, since the north VSS pad at 1/2 now carries 36% of the
rail. Run R26 measured the glitch power that sign-off's zero-delay figure
leaves out: 24.8% at the workload.

Release 2.0
-----------

Release 2.0 (signed off in run R22 at commit 8351e64) is the block's first
respin: a new layout from the RTL, made for peak power. Ports, registers,
function and the 512 cycles a macroblock are those of release 1.2. Power at
the workload fell from 89.08 mW to 63.22 mW (29.0% less), against a target of
80.2 mW:

* The reciprocal memory of each path is read once for four coefficients
  (128 reads a macroblock, from 512), since four coefficients in a row use
  one word.
* The level buffers are written once for two levels (256 writes a macroblock
  a path, from 512), with eight held levels in each path.
* 30 clock gates stop the registers of idle units; 96% of the flops now sit
  behind a gate.

The design review of the change (rows P1 to P4 of the review table) turned
the synchronizers and the other registers that sample every cycle back onto
the free clock, counted a register's own clearing as a load condition, and
had each gate's open share bounded by a testbench run. A second testbench
shows at the ports that a totals load wins over TOTALS_ARM in one cycle and
what TOTALS_STABLE does around a ring reset. Closure moved the macro clock
branch's lead to 1.0 ns, bounded slew in the layout at 0.8 ns, and placed the
core Metal5 straps every eight rows. Setup slack is +0.841 ns (release 1.2:
+0.195 ns) and hold +0.087 ns. The records are ``runs/r18_power_before.rst``,
``runs/r19_power_steps.rst`` and ``runs/r22_release_2_0.rst``.

Release 1.2
-----------

Release 1.2 (commit 60e1366, signed off in run R16 at commit 56a8bdb) lets the
host read the picture totals while pictures run. TOTALS_ARM (CONTROL bit 5)
sets TOTALS_STABLE (STATUS bit 10), and a load of the totals or a core reset
clears it, so a host that arms, reads the five TOTAL words and then STATUS
knows whether a picture end interrupted the reads. STATUS still reads 0x0201
after a core reset.

The change went in as a metal-only ECO on release 1.1's routed layout, on its
spare cells. No cell was added, removed, moved or resized, and the fillers
stayed. Six spare cells were used (inverter, o21ai, mux2 and flop of group 13,
mux2 of group 8, nor2 of group 16), 22 nets were routed again, and the masks
Metal2 to Metal4 and Via1 to Via3 changed. Timing was unchanged: +0.195 ns
setup (func and bist, slow corner), +0.069 ns hold (fast corner). Sign-off
gave 31 passes with the frozen check 14 of 14 (R16), the release bars 32
(R17), and the kit's extra DRC rules passed on 20 tiles (D03). Power at the
workload was 89.08 mW. The records are ``runs/r16_metal_eco.rst`` and
``runs/r17_release.rst``.

The logic patch was cut from a synthesis of the new RTL at nets of release
1.1's routed netlist that compute the same function, found by simulating both
netlists over 262,144 patterns, and mapped onto the spare types with the
fewest gates. The equivalence checker proved the patched netlist against the
new RTL. Each patch cell took the free spare of its type nearest its
connections, weighed by the slack of its path. The metal-only stage cut the
used spares' inputs from their ties, hung the spare flop on the nearest leaf
of the core clock tree and into the nearest scan chain, and routed only the
changed nets with every other net held as fixed metal. Sign-off's frozen check
compared the result with release 1.1's layout.

Release 1.1
-----------

Release 1.1 (commit 1071d6a, signed off in run R11 at commit 019333b) adds the
picture setting ``frame_pred_frame_dct`` (NEXT_SETTINGS bit 5). In a picture
whose two fields are one instant the host sets it, and the block then codes
every macroblock with frame DCT, sends the frame path's levels with
``lvl_dct_type`` at 0, and counts the frame path alone in the totals.

The change went in as a functional ECO on release 1.0's routed layout, which
kept its ports, pins, outline, placement and clock tree and every unchanged
wire. The same ECO seeded 26 groups of spare cells, and the shift mode began to
time ``scan_en`` itself. The ECO's copied compare logic took the worst setup
slack from +0.581 ns to +0.195 ns. Sign-off gave 31 passes with the frozen
check (R11), the release bars 32 (R12), and the kit's extra DRC rules passed on
20 tiles (D02). The records are ``runs/r11_eco.rst`` and
``runs/r12_release.rst``.

The patch copied the fan-in cones of the registers that the change touched
from a synthesis of the new RTL, stopping at registers, macros, ports and any
gate of the routed layout that already computed the same function, and the
equivalence checker proved the patched netlist. The ECO stage kept every start
cell in place, put new cells on filler sites under which no Metal1 or Metal2
signal wire passed, and routed only the nets whose pins changed.

Release 1.0
-----------

Release 1.0 (commit aa49833, signed off in run R08) is the first layout of the
block, from RTL to GDS: one flat level of about 33,000 cells and twelve SRAMs
in the frozen outline of 1,970.40 x 1,515.78 um. Sign-off gave 31 passes
(R08), the release bars passed with all three planted faults caught (R09,
R10), and the kit's extra DRC rules passed on 20 tiles (D01). Worst setup
slack was +0.581 ns (func and bist, slow corner) and hold +0.069 ns (fast
corner). The records are ``runs/r08_closure_run.rst`` and
``runs/r09_release.rst``.
