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

## Release 4.0

Release 4.0 adds a compact derivative for the encoder's cost-down chip: the
same RTL and synthesized netlist in 1,812.96 x 1,394.82 um (2,528,753 um2,
15.3% under release 3.4), with the monitor's 488.81 um keep-out in its place.
It keeps release 3.4's arrangement with the buffer channels, the north pins'
pitch and the reciprocal macros derived again from the outline (run R55),
and has its own grid, sign-off configuration (`signoff/mauke_dct_compact.toml`)
and views. Release 3.4 stays the block at its frozen outline, with run
R52's DEF and figures.

**Both signed off; open items below.** Clean clones of commit 3de366d with
empty build folders (run R57) went through `make signoff
SIGNOFF_FLAGS=--record` to `SIGNOFF PASS mauke_dct: 31 passed`, after
rebuilding release 3.2 and its ECO and matching release 3.4's DEF, and
through `make compact-signoff SIGNOFF_FLAGS=--record` to `SIGNOFF PASS
mauke_dct_compact: 30 passed`, with its limits and outline goal, four modes at
three corners. `runs/signoff.csv` holds both and came out unchanged. The own
checks passed on both but one listed miss each: release 3.4's check on
sign-off's currents (tool) and the derivative's chain 7 capture test. BIST
passed on both final netlists. `make release` and `make compact-release`
ended in SIGNOFF PASS (32 and 31 passed), and both view sets were built,
timed and read back. CI (`.ci/run`, clean clone, empty HOME) passed at
cdbeef7 and at c7a44a7 (12 minutes each); commits after 3de366d hold records
and documents only.

| target (requirements and issue) | release 3.4 | derivative | runs |
|---|---|---|---|
| outline 1.3:1; frozen, or at most 2,540,000 um2 | 1,970.40 x 1,515.78 um | 1,812.96 x 1,394.82 um | R52, R56 |
| keep-out 488.81 um, a third in, 40% up, no strap across | yes | yes, supply shapes 0.82 um clear | R55 |
| 53% starting utilization | 54.90% | **65.92%** (open) | R55 |
| setup at least +0.352 ns, slow, func, bist, capture | +0.949 ns; +0.7225 with fill | +0.662 ns; +0.458 with fill | R52, R46, R56 |
| hold at least +0.069 ns, fast, every mode | +0.0928 ns; +0.0781 with fill | +0.1023 ns; +0.0953 with fill | R52, R46, R56 |
| 142 MHz core clock, 20 MHz shift and ring clock | four modes, three corners | same | R52, R56 |
| power at the workload | 52.99 mW | 52.12 mW | R52, R56 |
| static drop 2% per rail at 1.49x (sign-off's `ir`; balanced bound); largest pad, 29.6 mA | 0.63%, 0.80% (0.85%, 1.08%); 26.09 mA | 0.68%, 0.75% (0.85%, 0.94%); 25.14 mA | R52, R54, R56 |
| electromigration 60% at 1.49x (70% at 1.25x) | 40.6% balanced; sign-off's 77.6% (**open**, tool) | 37.7% balanced; sign-off's 58.6% | R52, R56 |
| DRC, LVS, antenna; density; extra rules | clean; TopMetal2 only; no marker | same | R52, D12, D13, R56, D14, D15 |
| clock gates tested by capture | 50 of 50 at 0, 33 of 50 at 1, 17 proved | same | R44, R48, R56 |
| chain 7 capture test | 400 of 400 | **399 of 400** (open) | R51, R56 |
| BIST, scan shift, reset X, equivalence | pass | pass | R52, R56 |
| glitch share at most 12% | **16.3%** (open) | not measured | R34 |
| throughput 277,000 macroblocks/s; read-out 4 cycles | 277,344 macroblocks/s; 3 cycles | same | R52, R56 |
| cells about 32,000 (ceiling 64,000) | 36,553 in synthesis | same netlist | R52 |
| coverage 90%; mutants 26 of 30, 14 of 20 | 99.5%, 97.0%; 29 of 30, 18 of 20 | same RTL | R52 |

## Open

* tool: sign-off's grid network bridges each cell's rail through its
  terminal node (run R49), so the electromigration check on its currents
  reads 77.6% on release 3.4 and `make signoff` ends in that listed error;
  `make check-em-balanced` stands in (40.6%). The row is in
  `signoff/pending`. On the derivative the same check reads 58.6%.
* Derivative: chain 7's capture test misses one of 400 drawn faults at 64
  and at 128 patterns (run R56); not proved redundant.
* Derivative: 65.92% utilization against the requirements' 53%, which its
  area cannot hold (design review, F9).
* The glitch share is 16.3% against 12% (run R34), and TopMetal2 holds 0%
  (the chip's layer, both configurations); both are in `signoff/pending`.
* Sign-off's timing leaves the fill out (runs R46, R56 give it). The grid
  basis assumes glitch current spreads as the rest does.
* The balanced network's drops exceed sign-off's by its 1 mOhm terminal
  joins (runs R54, R56); the IR row gives sign-off's, and the balanced
  network models shapes as centre lines and via arrays as points.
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
