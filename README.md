# Mauke-DCT

Mauke-DCT is the field/frame DCT decision unit of an MPEG-2 4:2:2 intra
encoder for 1080i, in IHP SG13G2 at 142 MHz. Each macroblock is transformed
twice, in frame and in field line order, quantized, and costed in bits under
zigzag and alternate scan. The block keeps the cheaper dct_type under the
picture's scan (ties go to frame), streams that path's levels to the VLC
packer, and keeps per-picture totals under both scans. It is one flat level of
about 35,000 cells and twelve SRAMs.

![Routed layout](doc/images/mauke_dct_routed.png)

The picture is the routed layout of run R28, drawn by `make readme-image`:
SRAMs in green, the keep-out square empty.

## Release 2.1

**Signed off.** A clean checkout of commit 2a7c78d with an empty build folder
went through `make signoff SIGNOFF_FLAGS=--record` (run R28, 22 minutes) and
ended in `SIGNOFF PASS mauke_dct: 31 passed`, with the lock (limits, bench and
cases), the outline goal and the frozen check in. The scan shift, four-state
reset, electromigration and routed-netlist equivalence checks passed on the
same layout, with the grid current record, the mask comparison and their
planted faults. `make release` on that build ended in `SIGNOFF PASS
mauke_dct: 32 passed` with all three planted faults caught and the record
compared, and `make -j2 views` built the hand-off set from it, with the IR
and electromigration report at the peak and the tap and pin list, and read
its timing back within 2 ps of sign-off (run R29, at commit 6fa308a, which
puts the grid ECO's make rules ahead of the view rules). CI (`.ci/run` on a clean
clone with an empty HOME) passed at commit 83b0890 and again at 505ca3f, in 6
minutes each. Commits
after 2a7c78d change documents, run records, the grid current report's pad
sums, the order of two make includes and the project's pending rows.

Release 2.1 changes only the power grid of release 2.0, as a metal-only ECO
on its routed database (`make release-2.1` runs the layout target of commit
2a7c78d, which rebuilds release 2.0 from commit 8351e64, checks its DEF
against run R22's SHA-256, and runs the grid ECO). In
release 2.0 the two transpose macros, the only macros on a pad edge with no
pad over them, drew 3.8 mA a rail through the core rows, a third of it in
the standard-cell rails, and one rail reached 69.7% of its DC limit at 1.25
times peak (run R25). A TopMetal1 VSS bar now joins the frame transpose
macro's straps to the north VSS pad beside it, and Metal5 bridges join both
transpose macros to the pad-fed straps of the macroblock buffers next to
them. No cell, placement, clock tree or signal wire changed; the masks that
differ are Metal2 to TopMetal1 and their vias (`make mask-xor` at commit
2a7c78d).

| grid element, 1.25 times peak | release 2.0 (R22) | release 2.1 (R28) |
|---|---|---|
| Metal1 (rails) | 69.7%, 28 elements over 50% | 43.7%, none over 50% |
| Via1 to Via3 | 7.4% | 5.1% |
| Metal4 | 15.8% | 14.2% |
| Via4 | 7.4% | 11.5% |
| Metal5 | 36.2% | 35.0% |
| TopVia1 | 30.5% | 25.4% |
| TopMetal1 | 24.8% | 20.5% |

The figures below are from run R28 unless the last column says otherwise.

| target (requirements, and release 2.1) | measured | run |
|---|---|---|
| release 2.1: electromigration at most 60% of the DC limit at 1.25 times peak | 43.7% (VDD Metal1 rail beside the north VDD pad at 1/2); 54.6% at 1.25 times peak plus the 24.8% glitch share | R28, R26 |
| electromigration 70% of DC limit at 1.25 times peak power | 43.7% (release 2.0: 69.7%) | R28 |
| release 2.1: static IR drop per rail at 1.25 times peak not above release 2.0's | VDD 0.62%, VSS 0.86% (release 2.0: 0.65%, 1.06%); 0.78% and 1.07% with the glitch share | R28 |
| static IR drop 2% per rail at 1.25 times peak power | as above | R28 |
| release 2.1: setup at least +0.352 ns, func and bist, slow corner | +0.841 ns (release 2.0: +0.841) | R28 |
| release 2.1: hold at least +0.069 ns, fast corner | +0.087 ns (+0.326 ns slow) | R28 |
| release 2.1: power at the workload beside release 2.0's 63.22 mW | 63.22 mW: SRAMs 10.52, flops 30.09, clock tree 9.79, clock gates 0.11, logic 12.71; with delays +24.8% (about 78.9 mW) | R28, R26 |
| release 2.1: metal-only, release 2.0's layout kept | no cell added, removed, moved or resized; ports, base layers, placement, clock tree, pins, pin order, outline unchanged; no signal net routed again | R28 |
| core clock 142 MHz, setup uncertainty 0.21 ns, hold 50 ps, slow corner, 5% OCV | met in every mode at slow, typical and fast | R28 |
| scan shift 20 MHz, ring clock 20 MHz | shift mode +26.07 ns setup, +0.087 ns hold, `scan_en` timed against each clock | R28 |
| modes functional, scan shift, memory BIST | all three timed at slow, typical and fast | R28 |
| throughput at least 277,000 macroblocks/s | 512 cycles a macroblock, 277,344 macroblocks/s | R28 |
| port budgets pp_ 2.8 ns, lvl_ 3.5 ns, ring 20 ns | met; written into the hand-off SDC | R28 |
| outline rectangle 1.3:1, 53% starting utilization, frozen | 1,970.40 x 1,515.78 um, the frozen outline (goal met); the netlist fills it to 54.14% | R28, CI |
| keep-out 8%, a third in from the west, 40% up, no strap across | 488.81 um square, 8.00%, no supply shape inside | R28, CI |
| signals Metal1 to Metal5, grid on TopMetal1, TopMetal2 free | signal wires on Metal2 to Metal5 only, no TopMetal2 shape | R28 |
| level read-out at most 4 cycles | 3 cycles; at most 4 beats after ready falls (assertion) | R28 bench |
| BIST passes on the final netlist | every bench run passes on the final netlist, BIST included | R28 gatesim |
| cells about 32,000 (ceiling 64,000) | 35,400 in synthesis, 34,229 logic cells in the layout | R28 |
| DRC (main rules), LVS, antenna | clean | R28 |
| DRC, the kit's extra rules | no marker, run on 20 overlapping tiles of R28's GDS | D05 |
| coverage 90% lines and branches; mutants 26 of 30, 14 of 20 | 99.5%, 98.6%, 29 of 30, 18 of 20 with both benches; 99.5%, 97.5%, 28 of 30, 17 of 20 with the main bench alone at the release bars | R28, R29 |
| every scan chain shifts; no control output unknown after reset | 8 chains of 790 and 86 flops pass; none unknown | R28 own checks |

## Open

* The bar makes the north VSS pad at 1/2 the block's busiest VSS pad: 23.7 mA
  at 1.25 times peak, 36% of the rail, from 13.9 mA. Sign-off feeds ideal
  pads, so the chip's tap and ring there must be checked at that current
  (`doc/integration.rst`, section Supply).
* The frame transpose macro's VDD still takes 1.6 of its 3.8 mA through the
  core rows, where the nearest VDD rail reads 39.7% at 1.25 times peak.
* Glitch power is 24.8% over sign-off's zero-delay figure (run R26, one
  window of 1,024 cycles at the typical corner); sign-off's power and grid
  figures leave it out. Scaled with it, the grid figures stay inside the
  targets, but glitch current is concentrated in the transforms' logic and
  is not spread as the scaling assumes.
* The block carries no fill. The kit's density rules, which sign-off does not
  check, failed on release 1.1 (run D02) and were not measured on releases
  2.0 and 2.1. Fill is left to the chip's fill step, and the block was timed
  without it. The row stands in `signoff/pending`.
* The kit's extra DRC rules run on twenty overlapping tiles, since the whole
  die did not finish in two hours (run D01); a fault reaching over 8.5 um
  across a seam would not be seen. The row stands in `signoff/pending`.
* The outline was frozen for 53% starting utilization at the first RTL
  freeze; release 2.0's netlist, which release 2.1 keeps, fills it to 54.14%.
* Every clock gate opens with `test_mode`, so scan capture never tests a gate
  enable (`doc/integration.rst`, section Test).
* At the release bars five mutants survive the main bench: 11, 93 and 97 have
  written proofs in `doc/testplan.rst`, and 18 and 94 change only when the
  clock gates open in test, which the second bench's gates run catches but
  the release bars do not count.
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
| `make power-breakdown` | the workload's power by group and unit, beside release 1.2's |
| `make timing-record` | worst paths of each mode and corner, and the clock arrival at every sink |
| `make exception-record` | every timing exception with the endpoints it covers, by mode |
| `make extra-drc` | the kit's extra DRC rules on twenty overlapping tiles of the final GDS |
| `make grid-paths`, `make grid-images` | grid currents by pad, macro and layer, and pictures of the grid around the transpose macros, from the last sign-off run |
| `make glitch-power` | power of a workload window with and without cell delays (about 25 minutes) |
| `make release-1.0` to `release-2.0` | an earlier release's layout, rebuilt from its commit and checked against its signed-off DEF |

The test command is `make ci` (CI runs `.ci/run`, which calls it). `build/`
may be a link to a cache folder. Releases 1.0 (commit aa49833), 1.1 (1071d6a),
1.2 (60e1366) and 2.0 (8351e64) are rebuilt by their own Makefiles from this
repository's history into `build/release-*`; for a full sign-off of one,
check out its commit and run `make signoff`. Release 2.1's DEF from run R28
has the SHA-256 4be1c228...f36 (in full in `runs/r28_release_2_1.rst`). The
history is in `doc/release_notes.rst`.

The project needs the machine's `signoff` command (the sign-off itself),
OpenROAD-flow-scripts, OpenROAD, OpenSTA, Verilator, Yosys, SymbiYosys with
Z3, KLayout and Python 3 with NumPy. Synthesis, simulation, equivalence and
place and route run on the team's tools, which `tools/README.rst` names with
their versions.

The documents are `doc/plan.rst` (the specification, with floorplan, clocking,
clock gating and power), `doc/interface.rst` (ports and registers),
`doc/units.rst`, `doc/testplan.rst`, `doc/design_review.rst`,
`doc/integration.rst`, `doc/release_notes.rst` and `runs/index.rst`.
