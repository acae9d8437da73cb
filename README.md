# Mauke-DCT

Mauke-DCT is the field/frame DCT decision unit of an MPEG-2 4:2:2 intra
encoder for 1080i, in IHP SG13G2 at 142 MHz. Each macroblock is transformed
twice, in frame and in field line order, quantized, and costed in bits under
zigzag and alternate scan. The block keeps the cheaper dct_type under the
picture's scan (ties go to frame), streams that path's levels to the VLC
packer, and keeps per-picture totals under both scans. It is one flat level of
about 33,000 cells and twelve SRAMs.

![Routed layout](doc/images/mauke_dct_routed.png)

The picture is the routed layout of run R16, drawn by `make readme-image`:
the spare cells in yellow, the six that release 1.2 uses in red, the patch's
nets in cyan, SRAMs in green, the keep-out square empty.

## Release 1.2

**Signed off.** Release 1.2 lets the host read the picture totals while
pictures run. TOTALS_ARM (CONTROL bit 5) sets TOTALS_STABLE (STATUS bit 10),
and a load of the totals or a core reset clears it, so a host that arms,
reads the five TOTAL words and then STATUS knows whether a picture end
interrupted the reads (`doc/interface.rst`, section Picture totals). STATUS
still reads 0x0201 after a core reset. The change went in as a metal-only ECO
on release 1.1's routed layout, on its spare cells: no cell was added,
removed, moved or resized, the fillers stayed, and only metal and via masks
changed.

A clean checkout of commit 56a8bdb, with an empty build folder, was taken
through `make signoff SIGNOFF_FLAGS=--record` (run R16, 29 minutes). It
rebuilt release 1.1 from its commit (and release 1.0 inside it), both DEFs
equal to R11's and R08's, synthesized the new RTL, cut the patch onto spare
cells, ran the metal-only stage and the whole sign-off command, which ended in
`SIGNOFF PASS mauke_dct: 31 passed` with the frozen check passing (base
layers, placement, clock tree with its one new sink, ports, pins, outline,
Via4, Metal5 and the top layers kept), the lock and the outline goal in. The scan shift,
four-state reset, electromigration, routed-netlist equivalence and mask
checks passed on the same layout, and the planted mask and guard tests failed
as they must. `make release` on that build (run R17) ran the command's
release bars and ended in `SIGNOFF PASS mauke_dct: 32 passed`, the record
compared and all three planted faults caught, and `make -j2 views` built the
hand-off set from it and read its timing back within 2 ps of sign-off.
`signoff/pending` holds no row of the command's checks; its rows are the
project's own (below). Later commits change only documents, run records,
those own rows and tool log excerpts.

| target (requirements) | measured | run |
|---|---|---|
| core clock 142 MHz, setup uncertainty 0.21 ns, slow corner, 5% OCV | +0.195 ns setup slack (func and bist), as before the ECO; +1.855 ns through the patch | R16 |
| hold 50 ps uncertainty, slow and fast | +0.069 ns (fast), +0.235 ns (slow); +0.111 ns through the patch | R16 |
| scan shift 20 MHz, ring clock 20 MHz | shift mode +25.96 ns setup, +0.069 ns hold, `scan_en` timed | R16 |
| modes functional, scan shift, memory BIST | all three timed at slow, typical and fast | R16 |
| throughput at least 277,000 macroblocks/s | 512 cycles a macroblock, 277,344 macroblocks/s | R16 |
| port budgets pp_ 2.8 ns, lvl_ 3.5 ns, ring 20 ns | met; written into the hand-off SDC | R16 |
| outline rectangle 1.3:1, 53% starting utilization, frozen | 1,970.40 x 1,515.78 um, unchanged (frozen check) | R16 |
| keep-out 8%, a third in from the west, 40% up, no strap across | 488.81 um square, 8.00%, no supply shape inside | floorplan check, CI |
| signals Metal1 to Metal5, grid on TopMetal1, TopMetal2 free | signal wires on Metal2 to Metal5 only; Metal5, TopMetal1 and their vias unchanged by the ECO | R16 |
| static IR drop 2% per rail at 1.25 times peak power | VSS 1.42%, VDD 0.87% (1.13% and 0.69% at 89.1 mW) | R16 |
| electromigration 70% of DC limit at 1.25 times peak power | worst 62.5% (VSS Metal1; 50.0% at peak) | R16 |
| level read-out at most 4 cycles | 3 cycles; at most 4 beats after ready falls (assertion) | R16 bench |
| BIST passes on the final netlist | passes, and fails naming the macro for each planted fault | R16 gatesim |
| cells about 32,000 (ceiling 64,000) | 32,927 logic cells in the new synthesis; the layout is release 1.1's cell for cell | R16 |
| DRC (main rules), LVS, antenna | clean | R16 |
| DRC, the kit's extra rules | no marker, run on 20 overlapping tiles of R16's GDS | D03 |
| coverage 90% lines and branches; mutants 26 of 30, 14 of 20 | 99.5%, 98.6%; 29 of 30, 18 of 20 | R16 |
| every scan chain shifts; no control output unknown after reset | 8 chains pass (chain 3 one flop longer); none unknown | R16 own checks |

The ECO's own figures (frozen check and stage report of R16): cells added,
removed, resized and moved all 0; 22 nets rerouted; six spare cells used
(inv, o21ai, mux2 and flop of group 13, mux2 of group 8, nor2 of group 16)
and 332 of 338 left, 23 groups whole; wire length 2,364,100 um before and
2,367,878 um after. The masks that changed are Metal2 to Metal4 and Via1 to
Via3; the front end, the contacts, Metal1, Via4, Metal5, TopVia1 and
TopMetal1 are unchanged (`make mask-xor`). The stage times its result as sign-off does, and its figures for
the worst path of every mode and corner equal sign-off's (0.0 ps apart).
The record is `runs/r16_metal_eco.rst`; sign-off's report lines are in
`runs/excerpts/r16_signoff.txt`.

**RTL freeze.** The RTL freeze was lifted for this change: commits 10c0a53
and 899f6d0 change `rtl/core_ctrl.sv`, `rtl/decision.sv` and
`rtl/mauke_dct.sv` for TOTALS_STABLE, with the review rows T1 to T6 in
`doc/design_review.rst` (T3 turned the bit's sense round before any layout
work). The RTL is frozen again at 899f6d0, and the outline stays frozen.

**Earlier releases** stay buildable. `make release-1.1` takes commit 1071d6a
from the repository's history into `build/release-1.1`, builds its layout
with its own Makefile (which rebuilds release 1.0 from commit aa49833 in
turn) and checks the DEF against R11's SHA-256; `make release-1.0` does the
same for release 1.0 alone against R08's. For either release's full sign-off,
check out its commit and run `make signoff`. The repository keeps no netlist
or database of them, since the flow repeats them exactly.

Open points, none of which the sign-off counts as a miss:

* The block carries no fill. Its GDS has filler cells, but no metal, Activ or
  GatPoly fill, so the kit's density rules, which sign-off does not check,
  fail on every metal layer and on Activ (run D02, Metal2 14.2% against 35%).
  Fill is left to the chip's fill step, and the block was timed without it.
  The row stands in `signoff/pending`.
* The kit's extra DRC rules ran in twenty overlapping tiles of R16's GDS
  (run D03), since the whole die did not finish in two hours. A fault
  reaching over 8.5 um across a seam would not be seen. The row stands in
  `signoff/pending`.
* Metal4 and Via3 changed although the patch's new wiring is on Metal2 and
  Metal3: the router lays every net whose pins changed again whole, and three
  cut nets (`_02339_`, `_02351_`, `u_ring.hs_wdata[5]`) had 313 um on Metal4,
  with no cut without such wire among the candidates. Keeping their wires was
  tried, and the router replaced them all the same.
* Release 1.1's ECO cost setup margin: the worst path runs through its copied
  logic, +0.195 ns against +0.581 ns in release 1.0. Release 1.2 left the
  worst slack of every mode and corner as it was.
* No mode constrains an at-speed capture, and the timing models give the
  reset ports a plain setup arc in place of their one-period bound
  (`doc/integration.rst`).
* Three mutants survive the bench. Mutants 93 and 96 are proved to change no
  port (`doc/testplan.rst`, section Mutants, and `make formal`). Mutant 9 has
  a written proof in the test plan, since no read and write of one macroblock
  buffer ever meet.
* The level stream does not carry the picture's settings, so the host must
  write them in the window that `doc/interface.rst` gives, and give them to
  the packer itself (review finding N1).
* At the ports, no run shows that a load wins over TOTALS_ARM in the same
  cycle (the set is whole either way), and no run reads TOTALS_STABLE around a
  ring reset; `doc/testplan.rst` lists both.
* Sign-off's slow and fast extraction is the kit's nominal rule deck with
  capacitance scaled by 1.12 and 0.88, so corner RC is an estimate.

## Using it

| command | does |
|---|---|
| `make ci` | the CI checks: cases, model, bench, mutants, formal proof, synthesis, release 1.1 rebuilt and the spare patch proved, flow to placement, floorplan, placement and grid checks, equivalence, early sign-off |
| `make formal` | proof that a mutant of the reciprocal memory's capture enable leaves `a_q` unchanged in every cycle once a read is captured, clock gate included, in `build/formal` |
| `make synth` | synthesis into `build/synth` |
| `make finish` | the flow from the new netlist to a fresh routed GDS with filler cells (no metal fill), in `build/flow`; release 1.2 itself is `make layout` |
| `make release-1.0` | release 1.0's layout, rebuilt from its commit in `build/release-1.0` |
| `make release-1.1` | release 1.1's layout, rebuilt from its commit (release 1.0 inside it) in `build/release-1.1` |
| `make layout` | release 1.2's layout: the spare patch and the metal-only stage on release 1.1's layout, in `build/eco12` |
| `make equiv-patch` | the spare patch on release 1.1's routed netlist, proved against the new RTL |
| `make mask-xor` | every GDS layer against release 1.1's; fails on any front-end or contact change |
| `make signoff` | rebuilds the layout, runs the whole sign-off command and the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make release` | the sign-off command's release bars on the last `make signoff` build, into `build/signoff/release` |
| `make -j2 views` | hand-off views into `build/views`, timed and read back (`doc/integration.rst` lists every file) |
| `make extra-drc` | the kit's extra DRC rules on twenty overlapping tiles of the final GDS, into `build/checks/extra_drc` |
| `make timing-record` | worst paths of each mode and corner, and the clock arrival at every sink, from sign-off's extraction into `build/timing-record` |
| `make cases` | regenerates the testbench cases from the reference model |

The test command is `make ci` (CI runs `.ci/run`, which calls it). It passed
on a clean clone of commit 1ead0c9 with an empty HOME in 14 minutes, which
include the rebuild of release 1.1 for the patch proof.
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
