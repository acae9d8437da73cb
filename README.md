# Mauke-DCT

Mauke-DCT is the field/frame DCT decision unit of an MPEG-2 4:2:2 intra
encoder for 1080i, in IHP SG13G2 at 142 MHz. Each macroblock is transformed
in frame and in field line order, quantized and costed in bits under both
scans. The block keeps the cheaper dct_type (ties go to frame), streams that
path's levels to the VLC packer and keeps per-picture totals. It is one flat
level of about 36,600 cells and twelve SRAMs.

![Routed layout](doc/images/mauke_dct_routed.png)

The routed layout of run R33 (`make readme-image`), whose wires later releases
keep but for two nets of release 3.3: SRAMs in green, the keep-out square empty.

## Release 4.1

Release 4.1 closes two open items of the compact derivative, which release
4.0 added for the encoder's cost-down chip: the same RTL and synthesized
netlist in 1,812.96 x 1,394.82 um (2,528,753 um2, 15.3% under release 3.4),
with the monitor's 488.81 um keep-out in its place, its own grid, sign-off
configuration (`signoff/mauke_dct_compact.toml`) and views (runs R55, R56).
Release 3.4 stays the block at its frozen outline, with run R52's DEF and
figures.

* Chain 7's capture test missed one of 400 drawn faults on the derivative.
  A proof on the final netlist (`make ring-fault-proof`, run R58) found it
  detectable by a frame for another node that matches the held request, a
  case no pattern group sent. The bench now sends it, and the test detects
  400 of 400 on both netlists and all 668 of the derivative's faults.
* The derivative's registers spread 0.400 ns at the slow corner, 0.092 ns
  more than release 3.4's. The trace (`make compact-clock-trace`, run R59)
  put most of it on one branch that the tree builder, weighing the data
  paths, fed from a size 1 leaf and took 240 um out of the way. The tree is
  now built from placement alone and evened out by skew before the macro
  branch joins it: 0.303 ns, and setup +0.747 ns where release 4.0 had
  +0.662 ns. The accumulator's lost 0.29 ns came from the repair after
  global route, which took back its upsizing (`make path-compare`).

**Both signed off; open items below.** Clean clones of commit a8ae748 with
empty build folders (run R60) went through `make signoff
SIGNOFF_FLAGS=--record` to `SIGNOFF PASS mauke_dct: 31 passed`, after
rebuilding release 3.2 and its ECO and matching release 3.4's DEF, and
through `make compact-signoff SIGNOFF_FLAGS=--record` to `SIGNOFF PASS
mauke_dct_compact: 30 passed`, with its limits and outline goal, four modes
at three corners. `runs/signoff.csv` holds both (release 3.4's rows
unchanged). Every own check of the derivative passed; release 3.4's passed
but its listed check on sign-off's currents (tool). BIST passed on both
final netlists. `make release` and `make compact-release` ended in SIGNOFF
PASS (32 and 31 passed), and the derivative's views were built, timed and
read back. CI (`.ci/run`, clean clone, empty HOME) passed at 625fc67 and
8355432 (14 and 9 minutes); commits after a8ae748 hold records and
documents only.

| target (requirements and limits) | release 3.4 | derivative | runs |
|---|---|---|---|
| outline 1.3:1; frozen, or at most 2,540,000 um2 | 1,970.40 x 1,515.78 um | 1,812.96 x 1,394.82 um | R52, R56 |
| keep-out 488.81 um, a third in, 40% up, no strap across | yes | yes, supply shapes 0.82 um clear | R55 |
| 53% starting utilization | 54.90% | **65.92%** (open) | R55 |
| setup at least +0.352 ns, slow, func, bist, capture | +0.949 ns; +0.7225 with fill | +0.747 ns; +0.572 with fill | R52, R46, R60 |
| hold at least +0.069 ns, fast, every mode | +0.0928 ns; +0.0781 with fill | +0.0927 ns; +0.0896 with fill | R52, R46, R60 |
| registers' clock skew, slow corner, aim at most 0.34 ns | 0.308 ns | 0.303 ns (0.400 in release 4.0) | R52, R59, R60 |
| 142 MHz core clock, 20 MHz shift and ring clock | four modes, three corners | same | R52, R60 |
| power at the workload | 52.99 mW | 51.36 mW | R52, R60 |
| static drop 2% per rail at 1.49x (sign-off's `ir`; balanced bound); largest pad, 29.6 mA | 0.63%, 0.80% (0.85%, 1.08%); 26.09 mA | 0.67%, 0.73% (bound not run again); 24.76 mA | R52, R54, R60 |
| electromigration 60% at 1.49x (70% at 1.25x) | 40.6% balanced; sign-off's 77.6% (**open**, tool) | 37.9% balanced; sign-off's 58.9% | R52, R60 |
| DRC, LVS, antenna; density; extra rules | clean; TopMetal2 only; no marker | same | R52, D12, D13, R60, D16, D17 |
| clock gates tested by capture | 50 of 50 at 0, 33 of 50 at 1, 17 proved | same | R44, R48, R60 |
| chain 7 capture test | 400 of 400 | 400 of 400; all 668 faults | R58, R60 |
| BIST, scan shift, reset X, equivalence | pass | pass | R52, R60 |
| glitch share at most 12% | **16.3%** (open) | not measured | R34 |
| throughput 277,000 macroblocks/s; read-out 4 cycles | 277,344 macroblocks/s; 3 cycles | same | R52, R60 |
| cells about 32,000 (ceiling 64,000) | 36,553 in synthesis | same netlist | R52 |
| coverage 90%; mutants 26 of 30, 14 of 20 | 99.5%, 97.0%; 29 of 30, 18 of 20 | same RTL | R52 |

## Open

* tool: sign-off's grid network bridges each cell's rail through its
  terminal node (run R49), so the electromigration check on its currents
  reads 77.6% on release 3.4 and `make signoff` ends in that listed error;
  `make check-em-balanced` stands in (40.6%). The row is in
  `signoff/pending`. On the derivative the same check reads 58.9%, within
  1.1 points of the limit.
* Derivative: 65.92% utilization against the requirements' 53%, which its
  area cannot hold (design review, F9).
* The glitch share is 16.3% against 12% (run R34), and TopMetal2 holds 0%
  (the chip's layer, both configurations); both are in `signoff/pending`.
* Sign-off's timing leaves the fill out (runs R46, R60 give it). The grid
  basis assumes glitch current spreads as the rest does.
* The balanced network's drops exceed sign-off's by its 1 mOhm terminal
  joins (runs R54, R56); the IR row gives sign-off's, and the balanced
  network models shapes as centre lines and via arrays as points. The
  derivative's drop trace was not run again on release 4.1's layout.
* Derivative: its latest registers are still the frame reciprocal
  wrapper's, 0.05 ns after the next group, and its tree drives the clock
  pins a little softer (worst register pin 97.9 ps, macro pin 125.2 ps at
  the slow corner; run R60).
* Release 3.4's frozen grid has eight TopMetal1 strap ends 0.37 um from the
  keep-out (integration notes). One gate's enable starts at a synchronizer
  (Q4). Mutants 93 and 96 survive the main bench, with proofs in the test
  plan. Corner RC is the nominal extraction scaled by 1.12 and 0.88.
* No limit in the lock was found to misstate the requirements.

## Building

| command | does |
|---|---|
| `make ci` | the CI checks: model, benches, mutants, formal proof, synthesis, placement checks, equivalence, short capture tests, early sign-off, and the derivative's floorplan, placement and early checks |
| `make layout` | synthesis, release 3.2 rebuilt from its commit and its DEF checked, the test enable ECO (`make test-enable`) and its DEF check, the fill stage |
| `make signoff` | the layout, the whole sign-off command and the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make release` | the sign-off command's release bars on the last `make signoff` build |
| `make -j2 views` | the hand-off views, timed and read back |
| `make compact-TARGET` | any target for the compact derivative, under `build/compact` (`compact-signoff`, `compact-release`, `-j2 compact-views`, `compact-check-floorplan`, `compact-region-density`) |
| `signoff run signoff/mauke_dct_density.toml --only drc` | the kit's density rules on the filled GDS (`mauke_dct_compact_density` for the derivative) |
| `signoff run signoff/mauke_dct_whole_die.toml --only drc` | the kit's extra rules on the whole filled die (`mauke_dct_compact_whole_die`) |
| `make capture-test`, `ring-capture-test`, `capture-waiver-proof`, `em-model`, `em-cause`, `check-em-balanced`, `em-compare`, `drop-trace` | the capture tests, the waivers' proof, the grid model, the solver's network, the balanced check, its comparison and the drop trace |
| `make release-1.0` to `release-3.2` | an earlier release, rebuilt from its commit and checked against its record |

The test command is `make ci` (CI runs `.ci/run`). `build/` may be a link to
a cache folder. The project needs the machine's `signoff` command (the
sign-off itself), OpenROAD-flow-scripts, OpenROAD, OpenSTA, Verilator,
Yosys, SymbiYosys with Z3, KLayout with its Python module, ngspice, the IHP
SG13G2 kit and Python 3 with NumPy and SciPy. Synthesis, simulation, equivalence and
place and route run on the team's tools, which `tools/README.rst` names.
The documents are in `doc/` (plan, interface, units, test plan, design
review, integration notes, release notes) and the run records in `runs/`.
