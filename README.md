# Mauke-DCT

Mauke-DCT is the field/frame DCT decision unit of an MPEG-2 4:2:2 intra
encoder for 1080i, in IHP SG13G2 at 142 MHz. Each macroblock is transformed
twice, in frame and in field line order, quantized, and costed in bits under
zigzag and alternate scan. The block keeps the cheaper dct_type under the
picture's scan (ties go to frame), streams that path's levels to the VLC
packer, and keeps per-picture totals under both scans. It is one flat level of
about 33,000 cells and twelve SRAMs.

![Routed layout](doc/images/mauke_dct_routed.png)

The picture is the routed layout of run R11, drawn by `make readme-image`:
the cells of the release 1.1 ECO in magenta, the spare cells in yellow, SRAMs
in green, the keep-out square empty.

## Release 1.1

**Signed off.** Release 1.1 adds the picture setting `frame_pred_frame_dct`
(NEXT_SETTINGS bit 5). In a picture whose two fields are one instant the host
sets it, and the block then codes every macroblock with frame DCT, sends the
frame path's levels with `lvl_dct_type` at 0, and counts the frame path alone
in the totals. The change went in as a functional ECO on release 1.0's routed
layout, which kept its ports, pins, outline, placement and clock tree and
every unchanged wire, and the same ECO seeded 26 groups of spare cells. The
shift mode now also times `scan_en` itself.

A clean checkout of commit 019333b, with an empty build folder, was taken
through `make signoff SIGNOFF_FLAGS=--record` (run R11). It rebuilt release
1.0's layout from its commit (the DEF equal to R08's), synthesized the new
RTL, wrote and applied the logic patch, ran the ECO stage and the whole
sign-off command, which ended in `SIGNOFF PASS mauke_dct: 31 passed` with the
frozen check, the lock and the outline goal in. The scan shift, four-state
reset, electromigration and equivalence checks passed on the same layout.
`make release` on that build (run R12) ran the command's release bars and
ended in `SIGNOFF PASS mauke_dct: 32 passed`, the record compared and all
three planted faults caught, and `make -j2 views` built the hand-off set from
it. `signoff/pending` holds no row of the command's checks; its rows are the
project's own (below). Later commits change only documents, run records,
those own rows, and the ECO's repair options, which moved from the stage's
script into the make rule and give the same DEF.

| target (requirements) | measured | run |
|---|---|---|
| core clock 142 MHz, setup uncertainty 0.21 ns, slow corner, 5% OCV | +0.195 ns setup slack (func and bist; +0.581 before the ECO) | R11 |
| hold 50 ps uncertainty, slow and fast | +0.069 ns (fast), +0.235 ns (slow) | R11 |
| scan shift 20 MHz, ring clock 20 MHz | shift mode +25.96 ns setup, +0.069 ns hold, `scan_en` timed | R11 |
| modes functional, scan shift, memory BIST | all three timed at slow, typical and fast | R11 |
| throughput at least 277,000 macroblocks/s | 512 cycles a macroblock, 277,344 macroblocks/s | R11 |
| port budgets pp_ 2.8 ns, lvl_ 3.5 ns, ring 20 ns | met; written into the hand-off SDC | R11 |
| outline rectangle 1.3:1, 53% starting utilization, frozen | 1,970.40 x 1,515.78 um, unchanged by the ECO (frozen check) | R11 |
| keep-out 8%, a third in from the west, 40% up, no strap across | 488.81 um square, 8.00%, no supply shape inside | floorplan check, CI |
| signals Metal1 to Metal5, grid on TopMetal1, TopMetal2 free | signal wires on Metal2 to Metal5 only; grid untouched by the ECO | R11 |
| static IR drop 2% per rail at 1.25 times peak power | VSS 1.42%, VDD 0.87% (1.13% and 0.69% at 89.1 mW) | R11 |
| electromigration 70% of DC limit at 1.25 times peak power | worst 62.5% (VSS Metal1; 50.0% at peak) | R11 |
| level read-out at most 4 cycles | 3 cycles; at most 4 beats after ready falls (assertion) | R11 bench |
| BIST passes on the final netlist | passes, and fails naming the macro for each planted fault | R11 gatesim |
| cells about 32,000 (ceiling 64,000) | 32,980 logic cells in the synthesis; the ECO layout adds 626 patch and repair cells and 468 spare cells and removes 429 | R11 |
| DRC (main rules), LVS, antenna | clean | R11 |
| DRC, the kit's extra rules | no marker, run on 20 overlapping tiles of R11's GDS | D02 |
| coverage 90% lines and branches; mutants 26 of 30, 14 of 20 | 99.5%, 98.6%; 29 of 30, 18 of 20 | R11 |
| every scan chain shifts; no control output unknown after reset | 8 chains pass; none unknown | R11 own checks |

The ECO's own figures, from the frozen check and the stage's report of R11:
1,094 cells added (413 patch cells, 213 repair buffers, 468 spare cells and
their ties), 429 gates removed, no start cell moved or resized, 1,465 nets rerouted (756
new, 429 removed, 280 with changed pins, none with the same pins), wire
length 2,307,349 um before and 2,364,100 um after.
The record is `runs/r11_eco.rst`; sign-off's report lines are in
`runs/excerpts/r11_signoff.txt`.

**RTL freeze.** Release 1.0's RTL freeze (commit 15eb894) was lifted once,
for this change: commit 4e5abf1 changes `rtl/mauke_pkg.sv`,
`rtl/core_ctrl.sv` and `rtl/decision.sv` for `frame_pred_frame_dct`, and the
review rows N1 to N8 in `doc/design_review.rst` took no further RTL change.
The RTL is frozen again at that commit, and the outline stays frozen.

**Release 1.0** (commit aa49833, runs R08 and R09) stays buildable: `make
release-1.0` takes that commit's sources from the repository's history into
`build/release-1.0`, builds its layout with its own Makefile and checks that
the DEF equals R08's byte for byte. For its full sign-off, check out aa49833
and run `make signoff`. The repository keeps no netlist or database of it,
since the flow repeats it exactly.

Open points, none of which the sign-off counts as a miss:

* The block carries no fill. Its GDS has filler cells, but no metal, Activ or
  GatPoly fill, so the kit's density rules, which sign-off does not check,
  fail on every metal layer and on Activ (run D02, Metal2 14.2% against 35%).
  Fill is left to the chip's fill step, and the block was timed without it.
  The row stands in `signoff/pending`.
* The kit's extra DRC rules ran in twenty overlapping tiles of the GDS (run
  D02 on release 1.1, D01 on release 1.0), since the whole die did not finish
  in two hours. A fault reaching over 8.5 um across a seam would not be
  seen. The row stands in `signoff/pending`.
* The ECO cost setup margin: the worst path now runs through the copied
  compare logic of `lower_zigzag`, +0.195 ns against +0.581 ns before. The
  ECO stage's own extraction reads about 0.2 ns more optimistic than
  sign-off's, so its repair aims at +0.25 ns.
* No mode constrains an at-speed capture, and the timing models give the
  reset ports a plain setup arc in place of their one-period bound
  (`doc/integration.rst`).
* Three mutants survive the bench. Mutants 93 and 96 are proved to change no
  port (`doc/testplan.rst`, section Mutants, and `make formal`). Mutant 9
  (a read enable of a macroblock buffer kept on during a write), which
  sign-off's own proof settled in R08, is no longer settled by it on the new
  RTL; the test plan proves it in writing, since no read and write of one
  buffer ever meet.
* The level stream does not carry the picture's settings, so the host must
  write them in the window that `doc/interface.rst` gives, and give them to
  the packer itself (review finding N1).
* Sign-off's slow and fast extraction is the kit's nominal rule deck with
  capacitance scaled by 1.12 and 0.88, so corner RC is an estimate.

## Using it

| command | does |
|---|---|
| `make ci` | the CI checks: cases, model, bench, mutants, formal proof, synthesis, logic patch proof, flow to placement, floorplan, placement and grid checks, equivalence, early sign-off |
| `make formal` | proof that a mutant of the reciprocal memory's capture enable changes nothing that is read, in `build/formal` |
| `make synth` | synthesis into `build/synth` |
| `make finish` | the flow from the new netlist to a fresh routed GDS with filler cells (no metal fill), in `build/flow`; release 1.1 itself is `make layout` |
| `make release-1.0` | release 1.0's layout, rebuilt from its commit in `build/release-1.0` |
| `make layout` | release 1.1's layout: the logic patch and the ECO stage on release 1.0's layout, in `build/eco` |
| `make equiv-patch` | the logic patch on release 1.0's netlist, proved against the new RTL |
| `make signoff` | rebuilds the layout, runs the whole sign-off command and the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make release` | the sign-off command's release bars on the last `make signoff` build, into `build/signoff/release` |
| `make -j2 views` | hand-off views into `build/views`, timed and read back (`doc/integration.rst` lists every file) |
| `make extra-drc` | the kit's extra DRC rules on twenty overlapping tiles of the final GDS, into `build/checks/extra_drc` |
| `make timing-record` | worst paths of each mode and corner, and the clock arrival at every sink, from sign-off's extraction into `build/timing-record` |
| `make cases` | regenerates the testbench cases from the reference model |

The test command is `make ci` (CI runs `.ci/run`, which calls it). It passed
on a clean clone of commit 07c6040 with an empty HOME in 7 minutes.
`build/` may be a link to a cache folder.

## Tools

The project needs the machine's `signoff` command (the sign-off itself),
OpenROAD-flow-scripts, OpenROAD, OpenSTA, Verilator, Yosys, SymbiYosys with
Z3, KLayout and Python 3 with NumPy. Synthesis, simulation, equivalence and
place and route run on the team's tools, which `tools/` names together with
their versions; see `tools/README.rst`.

## Documents

* `doc/plan.rst`, the specification with floorplan and clocking
* `doc/interface.rst`, ports and registers
* `doc/units.rst`, unit ports and timing
* `doc/testplan.rst`, the verification plan
* `doc/design_review.rst`, the review table
* `doc/integration.rst`, notes for the chip integrator
* `runs/index.rst`, the run table and records
