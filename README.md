# Mauke-DCT

Mauke-DCT is the field/frame DCT decision unit of an MPEG-2 4:2:2 intra
encoder for 1080i, in IHP SG13G2 at 142 MHz. Each macroblock is transformed
twice, in frame and in field line order, quantized, and costed in bits under
zigzag and alternate scan. The block keeps the cheaper dct_type under the
picture's scan (ties go to frame), streams that path's levels to the VLC
packer, and keeps per-picture totals under both scans. It is one flat level of
about 33,000 cells and twelve SRAMs.

![Routed layout](doc/images/mauke_dct_routed.png)

The picture is the routed layout of run R08, drawn by `make readme-image`:
SRAMs in green, the keep-out square empty.

## Release 1.0

**Signed off.** Release 1.0 is the design at commit aa49833. A clean checkout
of that commit, with an empty build folder, was taken through `make signoff`
(run R08): the layout was rebuilt from the sources, the sign-off command ended
in `SIGNOFF PASS mauke_dct: 31 passed`, and the project's scan shift,
four-state reset and electromigration checks passed on the same layout. The
command's release bars then ran on that build with `make release` (run R09)
and also ended in `SIGNOFF PASS mauke_dct: 31 passed`, with all three
planted faults caught. `make views` built the hand-off set from the same build.
`signoff/pending` holds no row of the command's checks. Its one row, added
after the run, is the project's own and lists the density rules (below).
Later commits change this README, `doc/` and `runs/`, and add `make
extra-drc` (`signoff/extra_drc_tiles.py`) and that pending row, none of which
a step of `make signoff` reads. At commit fafe659, with that row in place,
`make release` on the same build passed again (run R10).

| target (requirements) | measured | run |
|---|---|---|
| core clock 142 MHz, setup uncertainty 0.21 ns, slow corner, 5% OCV | +0.581 ns setup slack (func and bist) | R08 |
| hold 50 ps uncertainty, slow and fast | +0.069 ns (fast), +0.237 ns (slow) | R08 |
| scan shift 20 MHz, ring clock 20 MHz | shift mode +25.96 ns setup, +0.069 ns hold | R08 |
| modes functional, scan shift, memory BIST | all three timed at slow, typical and fast | R08 |
| throughput at least 277,000 macroblocks/s | 512 cycles a macroblock, 277,344 macroblocks/s | R08 |
| port budgets pp_ 2.8 ns, lvl_ 3.5 ns, ring 20 ns | met; written into the hand-off SDC | R08 |
| outline rectangle 1.3:1, 53% starting utilization, frozen | 1,970.40 x 1,515.78 um, 1.300:1 (goal met); 53.05% of the core less the keep-out at the floorplan | R08 |
| keep-out 8%, a third in from the west, 40% up, no strap across | 488.81 um square, 8.00%, no supply shape inside | floorplan check, CI |
| signals Metal1 to Metal5, grid on TopMetal1, TopMetal2 free | signal wires on Metal2 to Metal5 only | R08 |
| static IR drop 2% per rail at 1.25 times peak power | VSS 1.42%, VDD 0.87% (1.13% and 0.69% at 88.9 mW) | R08, views |
| electromigration 70% of DC limit at 1.25 times peak power | worst 62.4% (VSS Metal1; 50.0% at peak) | R08, views |
| level read-out at most 4 cycles | 3 cycles; at most 4 beats after ready falls (assertion) | R08 bench |
| BIST passes on the final netlist | passes, and fails naming the macro for each planted fault | R08 gatesim |
| cells about 32,000 (ceiling 64,000) | 32,974 logic cells at ROW_BITS 13 | R08 |
| DRC (main rules), LVS, antenna | clean | R08 |
| DRC, the kit's extra rules | no marker, run on 20 overlapping tiles | D01 |
| coverage 90% lines and branches; mutants 26 of 30, 14 of 20 | 99.5%, 98.6%; 30 of 30, 18 of 20 | R08 |
| every scan chain shifts; no control output unknown after reset | 8 chains pass; none unknown | R08 own checks |

Sign-off's report lines are in `runs/excerpts/r08_signoff.txt`, the views'
timing read-back and the IR and electromigration tables in
`runs/excerpts/r08_views.txt`, and the worst paths and clock tree in
`runs/excerpts/r08_timing_record.txt`.

**RTL freeze** is declared at commit 15eb894. The frozen outline is 1,970.40 x
1,515.78 um (die_area_um2 2,986,693), which the locked limits hold as a goal.

Closed since the first signed-off run (R07):

* BIST is seen to fail: the bist run plants a stuck cell, an address fault
  and a coupling fault through the project's SRAM models, in the RTL and in
  both netlists.
* All four mutants that survived R07 are settled. Two are caught, and two are
  proved to change no port (`doc/testplan.rst`, section Mutants). The command
  still counts those two among its survivors, within its bars.
* The scan shift, four-state reset and electromigration checks fail on
  planted faults in every whole run (the grid fault in the release run).
* The hand-off SDC reads with no other file, one per mode and corner, and the
  views read back to sign-off's slacks in every digit.

Open points, none of which the sign-off counts as a miss:

* The kit's extra DRC rules, which a release of this size leaves out, did not
  finish on the whole die in two hours, in deep or in flat mode. `make
  extra-drc` runs them on twenty overlapping tiles instead, and found no
  marker away from the cuts (run D01, 33.5 minutes); a fault reaching over
  8.5 um across a seam would not be seen.
* The block carries no fill, so the kit's density rules, which sign-off does
  not check, fail on every metal layer and on Activ (run D01). Fill is left to
  the chip's fill step, and the block was timed without it.
* No sign-off mode times a change of `scan_en`, which every mode holds by
  case analysis, and the timing models give the reset ports a plain setup arc
  in place of their one-period bound (`doc/integration.rst`).
* The macro clock branch leads the registers' mean arrival by 0.83 ns at the
  slow corner, but the earliest register by only 0.74 ns; the worst hold path
  (+0.069 ns, fast corner) is a macroblock buffer address pin
  (`runs/r07_paths_and_clock.rst`).
* Sign-off's slow and fast extraction is the kit's nominal rule deck with
  capacitance scaled by 1.12 and 0.88, so corner RC is an estimate.

## Using it

| command | does |
|---|---|
| `make ci` | the CI checks: cases, model, bench, mutants, formal proof, synthesis, flow to placement, floorplan, placement and grid checks, equivalence, early sign-off |
| `make formal` | proof that a mutant of the reciprocal memory's capture enable changes nothing that is read, in `build/formal` |
| `make synth` | synthesis into `build/synth` |
| `make finish` | layout to a routed, filled GDS in `build/flow` |
| `make signoff` | rebuilds the layout, runs the whole sign-off command and the project's own checks |
| `make release` | the sign-off command's release bars on the last `make signoff` build, into `build/signoff/release` |
| `make -j2 views` | hand-off views into `build/views`, timed and read back (`doc/integration.rst` lists every file) |
| `make extra-drc` | the kit's extra DRC rules on twenty overlapping tiles of the final GDS, into `build/checks/extra_drc` |
| `make timing-record` | worst paths of each mode and corner, and the clock arrival at every sink, from sign-off's extraction into `build/timing-record` |
| `make cases` | regenerates the testbench cases from the reference model |

The test command is `make ci` (CI runs `.ci/run`, which calls it).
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
