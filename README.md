# Mauke-DCT

Mauke-DCT is the field/frame DCT decision unit of an MPEG-2 4:2:2 intra
encoder for 1080i, in IHP SG13G2 at 142 MHz. Each macroblock is transformed
twice, in frame and in field line order, quantized, and costed in bits under
zigzag and alternate scan. The block keeps the cheaper dct_type under the
picture's scan (ties go to frame), streams that path's levels to the VLC
packer, and keeps per-picture totals under both scans. It is one flat level of
about 36,600 cells and twelve SRAMs.

![Routed layout](doc/images/mauke_dct_routed.png)

The picture is the routed layout of run R33, drawn by `make readme-image`:
SRAMs in green, the keep-out square empty.

## Release 3.0

**Signed off, with the glitch share target open.** A clean clone of commit
b7c1160 with an empty build folder went through `make signoff
SIGNOFF_FLAGS=--record` (run R33, 22.5 minutes) and ended in `SIGNOFF PASS
mauke_dct: 30 passed`, with the lock (limits, bench and cases) and the outline
goal in; the frozen check does not apply to a respin. The scan shift,
four-state reset, electromigration and routed-netlist equivalence checks
passed on the same layout, and BIST passed in simulation on the final netlist
(sign-off's gatesim). Once run R34 had measured the release's own glitch
share, a clean clone of commit d1df4b5, which sets the grid basis to it, went
through the same command again (run R35, 18 minutes) to the same layout (DEF
SHA-256 e37c4959...0914aa, in full in `runs/r35_release.rst`), the same
verdict and the own checks at 1.454 times peak. `make release` on that build
ended in `SIGNOFF PASS mauke_dct: 31 passed` with the three planted faults
caught and the record compared, and `make -j2 views` built the hand-off set,
with the IR and electromigration report at 1.454 times peak and the tap and
pin list, and read its timing back within 2 ps of sign-off (run R35). CI
(`.ci/run` on a clean clone with an empty HOME) passed at commit 260d58a and
again at ac1359c, in 8 minutes each, and `make release-2.1` on the latter
matched run R28's DEF. Commits after d1df4b5 change documents, run records and the power
breakdown's baseline.

Release 3.0 is a respin from the RTL against the glitch power that sign-off's
zero-delay figure leaves out. Run R26 had found that release 2.0/2.1 drew a
quarter more with cell delays than without, and run R30 traced most of it to
the row and column transforms' accumulators, whose operand came through an
eight-way select about a nanosecond after the sum had started the carry
chain. Both transforms of both paths now form sums and differences of
mirrored inputs, so that each accumulator adds four terms a row instead of
eight, take each operand from a register of its own, and hold their operand
and accumulator registers behind 20 new clock gates in the other cycles; the
output keeps frequencies 5 to 7 in hold registers loaded once a row. The RTL
freeze was lifted for this change with run R26 as its reason. Each RTL commit
answers a row of run R30 (plan, section Glitch power), and the RTL was frozen
again at commit 3fb3ebe, before run R33. Levels, ports, registers, the 512
cycles a macroblock and every latency are release 2.1's. The quantizers are
unchanged: their multipliers' operands already arrive together (run R30).

| power, window of 1,024 cycles | release 2.1 | release 3.0 |
|---|---|---|
| window 1 (from 60.0 us), without delays | 72.76 mW | 61.17 mW |
| window 1, with delays | 90.78 mW | 71.14 mW (-21.6%) |
| window 1, glitch share | 24.8% | 16.3% |
| window 2 (from 128.9 us), without delays | 72.73 mW | 61.24 mW |
| window 2, with delays | 90.72 mW | 71.18 mW (-21.5%) |
| window 2, glitch share | 24.7% | 16.2% |
| sign-off, the whole workload, without delays | 63.22 mW | 52.93 mW |

Release 2.1's windows are run R31 and release 3.0's are run R34, both on the
routed netlists with delays from sign-off's typical extraction. Each step of
the change is measured in run R32.

The figures below are from run R33 unless the last column says otherwise.

| target (requirements, and release 3.0) | measured | run |
|---|---|---|
| release 3.0: power with delays at least 8% below release 2.1's in each window | -21.6% (71.14 against 90.78 mW) and -21.5% (71.18 against 90.72 mW) | R34, R31 |
| release 3.0: glitch share at most 12% in each window | **open**: 16.3% and 16.2% (release 2.1: 24.8%, 24.7%), after three attempts | R34, R32 |
| release 3.0: sign-off's zero-delay power beside release 2.1's 63.22 mW | 52.93 mW: SRAMs 10.52, flops 22.54, clock tree 9.42, clock gates 0.19, logic 10.25 | R33 |
| release 3.0: electromigration at most 60% of the DC limit at 1.25 times peak times (1 + share) | 43.9% (VSS Metal1 at 1028.19, 1455.30) at 1.454 times peak (share 0.163, window 1) | R34, R35 |
| release 3.0: static IR drop at most 2% per rail on the same basis | VDD 0.62%, VSS 0.79% | R34, R35 |
| release 3.0: every pad at most 29.6 mA on the same basis | largest 22.98 mA, the north VSS pad at 1/2 | R34, R35 |
| electromigration 70% of DC limit at 1.25 times peak power | 37.7% (the same element); no element over 50% at 1.454 times | R34, R35 |
| static IR drop 2% per rail at 1.25 times peak power | sign-off at peak VDD 0.42%, VSS 0.54% (0.53%, 0.68% at 1.25 times) | R33 |
| release 3.0: setup at least +0.352 ns, func and bist, slow corner | +0.949 ns (release 2.1: +0.841) | R33 |
| release 3.0: hold at least +0.069 ns, fast corner | +0.093 ns (+0.332 ns slow) | R33 |
| core clock 142 MHz, setup uncertainty 0.21 ns, hold 50 ps, slow corner, 5% OCV | met in every mode at slow, typical and fast | R33 |
| scan shift 20 MHz, ring clock 20 MHz | shift mode +26.40 ns setup, +0.093 ns hold, `scan_en` timed against each clock | R33 |
| modes functional, scan shift, memory BIST | all three timed at slow, typical and fast | R33 |
| throughput at least 277,000 macroblocks/s | 512 cycles a macroblock, 277,344 macroblocks/s | R33 |
| port budgets pp_ 2.8 ns, lvl_ 3.5 ns, ring 20 ns | met; written into the hand-off SDC | R33 |
| outline rectangle 1.3:1, 53% starting utilization, frozen | 1,970.40 x 1,515.78 um, the frozen outline (goal met); the netlist fills it to 54.87% | R33 |
| keep-out 8%, a third in from the west, 40% up, no strap across | 488.81 um square, 8.00%, no supply shape inside | R33 |
| signals Metal1 to Metal5, grid on TopMetal1, TopMetal2 free | signal wires on Metal2 to Metal5 only, no TopMetal2 shape | R33 |
| level read-out at most 4 cycles | 3 cycles; at most 4 beats after ready falls (assertion) | R33 bench |
| BIST passes on the final netlist | every bench run passes on the final netlist, BIST included | R33 gatesim |
| cells about 32,000 (ceiling 64,000) | 36,582 in synthesis (release 2.1: 35,400), 35,169 logic cells; 5,717 flops, 50 clock gates | R33 |
| DRC (main rules), LVS, antenna | clean | R33 |
| DRC, the kit's extra rules | no marker, run on 20 overlapping tiles of R33's GDS | D06 |
| coverage 90% lines and branches; mutants 26 of 30, 14 of 20 | 99.5%, 97.0%, 30 of 30, 18 of 20 with the main bench alone at the release bars | R35 |
| every scan chain shifts; no control output unknown after reset | 8 chains of 804 to 805 and 86 flops pass; none unknown | R33, R35 own checks |

## Open

* The glitch share is 16.3% and 16.2% in the two windows against the 12%
  aimed at. Three attempts at the named causes (run R32) left 9.7 to 9.9 mW
  of glitch in window 1, most of it the carry ripple of the accumulators and
  product trees and the flops whose D pins see it; registered partial sums
  would cost more flop and clock power than they save. The row stands in
  `signoff/pending`. The power with delays is 21.6% below release 2.1's.
* The glitch figures come from a simulator that drops every pulse shorter
  than the delay of the cell path it crosses. Before layout, passing every
  pulse raised the share from 18.5% to 40.4% (run R31), so the true figure
  lies above the measured one. One seed, the typical corner, two windows of
  1,024 cycles.
* The grid is checked at 1.454 times peak on the assumption that glitch
  current spreads as the rest does, while it lies mostly in the transforms'
  cells.
* The north VSS pad at 1/2 carries 36% of its rail, 22.98 mA at 1.454 times
  peak. Sign-off feeds ideal pads, so the chip's tap and ring there must be
  checked at that current (`doc/integration.rst`, section Supply).
* The block carries no fill. The kit's density rules, which sign-off does not
  check, failed on release 1.1 (run D02) and were not measured since. Fill is
  left to the chip's fill step, and the block was timed without it. The row
  stands in `signoff/pending`.
* The kit's extra DRC rules run on twenty overlapping tiles, since the whole
  die did not finish in two hours (run D01); a fault reaching over 8.5 um
  across a seam would not be seen. The row stands in `signoff/pending`.
* The outline was frozen for 53% starting utilization at the first RTL
  freeze; release 3.0's netlist fills it to 54.87%.
* Every clock gate opens with `test_mode`, so scan capture never tests a gate
  enable (`doc/integration.rst`, section Test). The transforms' gates are
  transparent only while the test enables stay steady, which they do outside
  a drained block (review finding P1).
* At the release bars two mutants survive the main bench, 93 and 96, both
  with written proofs in `doc/testplan.rst`.
* No mode constrains an at-speed capture, and sign-off's slow and fast
  extraction is the kit's nominal rule deck with capacitance scaled by 1.12
  and 0.88, so corner RC is an estimate.
* The level stream does not carry the picture's settings, so the host must
  write them in the window that `doc/interface.rst` gives (review finding N1).
* No limit in the lock was found to misstate the requirements, and no item
  is pending on the sign-off command itself.

## Building

| command | does |
|---|---|
| `make ci` | the CI checks: cases, model, unit benches, bench, second bench, mutants, formal proof, synthesis, flow to placement, floorplan, placement and grid checks, equivalence, early sign-off |
| `make layout` | synthesis and the flow to a routed GDS with filler cells (no metal fill), a respin from the RTL, in `build/flow` |
| `make signoff` | rebuilds the layout, runs the whole sign-off command and the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make release` | the sign-off command's release bars on the last `make signoff` build |
| `make -j2 views` | hand-off views into `build/views`, timed and read back (`doc/integration.rst` lists every file) |
| `make bench-more` | the second testbench, with its planted runs |
| `make power-breakdown` | the workload's power by group and unit, beside release 2.1's |
| `make timing-record` | worst paths of each mode and corner, and the clock arrival and slew at every sink |
| `make fill-timing` | the timing record and the workload's power with the metal fill of a filled GDS (`FILLED_GDS`) extracted in, beside the same on sign-off's extraction; `make fill-parasitics` extracts alone |
| `make exception-record` | every timing exception with the endpoints it covers, by mode |
| `make extra-drc` | the kit's extra DRC rules on twenty overlapping tiles of the final GDS |
| `make grid-paths`, `make grid-images` | grid currents by pad, macro and layer, and pictures of the grid around the transpose macros, from the last sign-off run |
| `make glitch-power` | power of a workload window with and without cell delays, on the routed netlist or (`GLITCH_STAGE=synth`) the synthesized one, in window 1 or 2 (`GLITCH_WINDOW`); `make glitch-sources` splits the difference by structure |
| `make release-1.0` to `release-2.1` | an earlier release's layout, rebuilt from its commit and checked against its signed-off DEF |

The test command is `make ci` (CI runs `.ci/run`, which calls it). `build/`
may be a link to a cache folder. Releases 1.0 (commit aa49833), 1.1 (1071d6a),
1.2 (60e1366) and 2.0 (8351e64) are rebuilt by their own Makefiles from this
repository's history into `build/release-*`; for a full sign-off of one,
check out its commit and run `make signoff`. Release 2.1 (2a7c78d) is rebuilt
by its own layout target, which rebuilds release 2.0 and runs the grid ECO,
and its DEF must equal run R28's (SHA-256 4be1c228...f36, in full in
`runs/r28_release_2_1.rst`); `make release-2.1` took 2 minutes. The history
is in `doc/release_notes.rst`.

The project needs the machine's `signoff` command (the sign-off itself),
OpenROAD-flow-scripts, OpenROAD, OpenSTA, Verilator, Yosys, SymbiYosys with
Z3, KLayout and Python 3 with NumPy. Synthesis, simulation, equivalence and
place and route run on the team's tools, which `tools/README.rst` names with
their versions.

The documents are `doc/plan.rst` (the specification, with floorplan, clocking,
clock gating and power), `doc/interface.rst` (ports and registers),
`doc/units.rst`, `doc/testplan.rst`, `doc/design_review.rst`,
`doc/integration.rst`, `doc/release_notes.rst` and `runs/index.rst`.
