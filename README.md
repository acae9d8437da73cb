# Mauke-DCT

Mauke-DCT is the field/frame DCT decision unit of an MPEG-2 4:2:2 intra
encoder for 1080i, in IHP SG13G2 at 142 MHz. Each macroblock is transformed
twice, in frame and in field line order, quantized, and costed in bits under
zigzag and alternate scan. The block keeps the cheaper dct_type under the
picture's scan (ties go to frame), streams that path's levels to the VLC
packer, and keeps per-picture totals under both scans. It is one flat level of
about 35,000 cells and twelve SRAMs.

![Routed layout](doc/images/mauke_dct_routed.png)

The picture is the routed layout of run R22, drawn by `make readme-image`:
SRAMs in green, the keep-out square empty.

## Release 2.0

**Signed off.** A clean checkout of commit 8351e64 with an empty build folder
went through `make signoff SIGNOFF_FLAGS=--record` (run R22, 14 minutes) and
ended in `SIGNOFF PASS mauke_dct: 30 passed`, with the lock (limits, bench and
cases) and the outline goal in. The scan shift, four-state reset,
electromigration and routed-netlist equivalence checks passed on the same
layout. `make release` on that build ended in `SIGNOFF PASS mauke_dct: 31
passed` with all three planted faults caught and the record compared (run R24,
after R23 had shown the planted grid fault too weak for the new peak), and
`make -j2 views` built the hand-off set from it, with the IR and
electromigration report at the new peak and the tap and pin list, and read its
timing back within 2 ps of sign-off. CI (`.ci/run` on a clean clone with an
empty HOME) passed at commit 8351e64 and again at 32019a6, in 5 minutes each.
Commits after 8351e64 change documents, run records, tool log excerpts, the
project's pending rows and that planted fault only.

Release 2.0 is a new layout from the RTL, made for peak power. The reciprocal
memories are read once for four coefficients and the level buffers written
once for two levels, 30 clock gates stop the registers of idle units, and the
layout was closed again with the macro clock branch 1.0 ns ahead of the
registers. Ports, registers, function and the 512 cycles a macroblock are
those of release 1.2. Power at the workload fell from 89.08 mW (release 1.2,
run R16) to 63.22 mW, 29.0% less, with the same testbench run, corner and
command. The breakdown before and after is in `runs/r18_power_before.rst` and
`runs/r22_release_2_0.rst`, and each step's gain in
`runs/r19_power_steps.rst`.

The RTL freeze was lifted for this release and set again at commit 3b5461d,
the last RTL change, before the release run. The figures below are from run
R22 unless the last column says otherwise.

| target (requirements, and release 2.0) | measured | run |
|---|---|---|
| release 2.0: power at the workload at most 80.2 mW (10% below 89.08) | 63.22 mW: SRAMs 10.52, flops 30.09, clock tree 9.90, logic 12.71 | R22 |
| release 2.0: setup at least +0.352 ns (5% of the period), func and bist, slow corner | +0.841 ns (release 1.2: +0.195) | R22 |
| release 2.0: hold at least +0.069 ns, fast corner | +0.087 ns (+0.326 ns slow) | R22 |
| core clock 142 MHz, setup uncertainty 0.21 ns, hold 50 ps, slow corner, 5% OCV | met in every mode at slow, typical and fast | R22 |
| scan shift 20 MHz, ring clock 20 MHz | shift mode +26.07 ns setup, +0.087 ns hold, `scan_en` timed against each clock | R22 |
| modes functional, scan shift, memory BIST | all three timed at slow, typical and fast | R22 |
| throughput at least 277,000 macroblocks/s | 512 cycles a macroblock, 277,344 macroblocks/s | R22 |
| port budgets pp_ 2.8 ns, lvl_ 3.5 ns, ring 20 ns | met; written into the hand-off SDC | R22 |
| outline rectangle 1.3:1, 53% starting utilization, frozen | 1,970.40 x 1,515.78 um, the frozen outline (goal met); the new netlist fills it to 54.14% | R22, CI |
| keep-out 8%, a third in from the west, 40% up, no strap across | 488.81 um square, 8.00%, no supply shape inside | CI |
| signals Metal1 to Metal5, grid on TopMetal1, TopMetal2 free | signal wires on Metal2 to Metal5 only, no TopMetal2 shape | R22 |
| static IR drop 2% per rail at 1.25 times peak power | VSS 1.06%, VDD 0.65% (0.85% and 0.52% at 63.2 mW); release 1.2: 1.42% and 0.87% | R22 |
| electromigration 70% of DC limit at 1.25 times peak power | worst 69.7% (VSS Metal1 rail, 55.8% at peak); release 1.2: 62.5% | R22 |
| level read-out at most 4 cycles | 3 cycles; at most 4 beats after ready falls (assertion) | R22 bench |
| BIST passes on the final netlist | every bench run passes on the final netlist, BIST included | R22 gatesim |
| cells about 32,000 (ceiling 64,000) | 35,400 in synthesis, 34,229 logic cells in the layout | R22 |
| DRC (main rules), LVS, antenna | clean | R22 |
| DRC, the kit's extra rules | no marker, run on 20 overlapping tiles of R22's GDS | D04 |
| coverage 90% lines and branches; mutants 26 of 30, 14 of 20 | 99.5%, 98.6%, 29 of 30, 18 of 20 with both benches (R22); 99.5%, 97.5%, 28 of 30, 17 of 20 with the main bench alone at the release bars (R24) | R22, R24 |
| every scan chain shifts; no control output unknown after reset | 8 chains of 790 and 86 flops pass; none unknown | R22 own checks |

## Open

* The electromigration margin is small: a VSS Metal1 rail 37 um below the
  frame transpose macro, west of the north VSS pad, carries 55.8% of its DC
  limit at peak against 56% (69.7% of 70% at 1.25 times peak). It carries
  current between TopMetal1 straps on its way to the macro (runs R21, R22).
* The block carries no fill. The kit's density rules, which sign-off does not
  check, failed on release 1.1 (run D02) and were not measured on release
  2.0. Fill is left to the chip's fill step, and the block was timed without
  it. The row stands in `signoff/pending`.
* The kit's extra DRC rules run on twenty overlapping tiles, since the whole
  die did not finish in two hours (run D01); a fault reaching over 8.5 um
  across a seam would not be seen. The row stands in `signoff/pending`.
* The outline was frozen for 53% starting utilization at the first RTL
  freeze; release 2.0's netlist fills it to 54.14%.
* Every clock gate opens with `test_mode`, so scan capture never tests a gate
  enable (`doc/integration.rst`, section Test).
* At the release bars five mutants survive the main bench: 11, 93 and 97 have
  written proofs in `doc/testplan.rst`, and 18 and 94 change only when the
  clock gates open in test, which the second bench's gates run catches but
  the release bars do not count.
* Sign-off's power leaves glitches out, since the workload runs without cell
  delays.
* No mode constrains an at-speed capture, and sign-off's slow and fast
  extraction is the kit's nominal rule deck with capacitance scaled by 1.12
  and 0.88, so corner RC is an estimate.
* The level stream does not carry the picture's settings, so the host must
  write them in the window that `doc/interface.rst` gives (review finding N1).

## Building

| command | does |
|---|---|
| `make ci` | the CI checks: cases, model, unit benches, bench, second bench, mutants, formal proof, synthesis, flow to placement, floorplan, placement and grid checks, equivalence, early sign-off |
| `make layout` | synthesis and the flow to a routed GDS with filler cells (no metal fill), in `build/flow` |
| `make signoff` | rebuilds the layout, runs the whole sign-off command and the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make release` | the sign-off command's release bars on the last `make signoff` build |
| `make -j2 views` | hand-off views into `build/views`, timed and read back (`doc/integration.rst` lists every file) |
| `make bench-more` | the second testbench, with its planted runs |
| `make power-breakdown` | the workload's power by group and unit, beside release 1.2's |
| `make timing-record` | worst paths of each mode and corner, and the clock arrival at every sink |
| `make exception-record` | every timing exception with the endpoints it covers, by mode |
| `make extra-drc` | the kit's extra DRC rules on twenty overlapping tiles of the final GDS |
| `make release-1.0`, `release-1.1`, `release-1.2` | an earlier release's layout, rebuilt from its commit and checked against its signed-off DEF |

The test command is `make ci` (CI runs `.ci/run`, which calls it). `build/`
may be a link to a cache folder. Releases 1.0 (commit aa49833), 1.1 (1071d6a)
and 1.2 (60e1366) are rebuilt by their own Makefiles from this repository's
history into `build/release-1.*`; for a full sign-off of one, check out its
commit and run `make signoff`. Their history is in `doc/release_notes.rst`.

The project needs the machine's `signoff` command (the sign-off itself),
OpenROAD-flow-scripts, OpenROAD, OpenSTA, Verilator, Yosys, SymbiYosys with
Z3, KLayout and Python 3 with NumPy. Synthesis, simulation, equivalence and
place and route run on the team's tools, which `tools/README.rst` names with
their versions.

The documents are `doc/plan.rst` (the specification, with floorplan, clocking,
clock gating and power), `doc/interface.rst` (ports and registers),
`doc/units.rst`, `doc/testplan.rst`, `doc/design_review.rst`,
`doc/integration.rst`, `doc/release_notes.rst` and `runs/index.rst`.
