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

## Release 3.4

Release 3.4 keeps release 3.3's layout (clock gates tested by scan, runs R42
to R48) and gives its grid an electromigration figure from currents that
balance at every node. Sign-off's grid solver joins each cell's supply
terminal to its pin rectangles at 1 mOhm, so every cell bridges its rail and
a row's whole current shows up in the rail pieces between cells (run R49).
`make check-em-balanced` solves the merged supply shapes of the final DEF
itself, and chain 7's capture procedure has a gate-level test (run R51).

**Signed off, with the electromigration check on sign-off's own currents open
as a tool item.** A clean clone of commit 79d38ec with an empty build folder
went through `make signoff SIGNOFF_FLAGS=--record` (run R52, 67 minutes) to
`SIGNOFF PASS mauke_dct: 31 passed`, with the lock, the outline goal, the
frozen hold on release 3.2's DEF and four modes at three corners. The layout
step rebuilt release 3.2 from its commit and the ECO, and matched both DEFs.
The own checks passed but the check on sign-off's currents (listed): scan
shift, capture test, chain 7 capture test, capture waiver proof, reset, grid
model, balanced electromigration, equivalence, mask comparison, grid paths.
BIST passed on the final netlist. On the same build `make release` ended in
`SIGNOFF PASS mauke_dct: 32 passed`, and `make -j2 views` read back the
hand-off set with the new EM report. CI (`.ci/run`, clean clone, empty HOME)
passed at 79d38ec and at 839b541 (11 minutes each); commits after 79d38ec add
records and documents only.

| target (requirements, and release 3.4) | measured | run |
|---|---|---|
| electromigration: 70% of the DC limit at 1.25 times peak (taken at 1.49), and the block's own 60% | 40.6% on balanced currents (VDD Metal1 at 990.08, 1512.00), none over 60%, the block's figure; beside it the grid model 43.6% and sign-off's own 77.6% (**open**, tool) | R49, R50, R52 |
| 3.4: chain 7 capture tested on the final netlist | 400 of 400 drawn stuck-at faults detected, 64 patterns | R51, R52 |
| 3.3: every clock gate's enable tested by capture | 50 of 50 stuck-at-0, 33 of 50 stuck-at-1, 17 proved redundant | R44, R48 |
| DRC (main rules), LVS, antenna, on the filled GDS | clean | R52 |
| density rules; the kit's extra rules on the whole filled die | every rule but TopMetal2 (the chip's); no marker | D12, D13 |
| setup at least +0.352 ns, slow corner, func, bist and capture | +0.949 ns; +0.7225 ns with the fill | R52, R46 |
| hold at least +0.069 ns, fast corner, every mode | +0.0928 ns; +0.0781 ns with the fill | R52, R46 |
| core clock 142 MHz, shift and ring clock 20 MHz | met in four modes at three corners | R52 |
| sign-off power | 52.99 mW | R52 |
| static drop 2% per rail at 1.49 times peak; every pad at most 29.6 mA | VDD 0.63%, VSS 0.80%; largest pad 26.09 mA balanced, 23.81 on sign-off's currents | R52 |
| 3.0: glitch share at most 12% in each window | **open**: 16.3% and 16.2% | R34 |
| throughput 277,000 macroblocks/s; read-out at most 4 cycles | 277,344 macroblocks/s; 3 cycles | R52 |
| outline 1.3:1, frozen; keep-out 8%, no strap across | 1,970.40 x 1,515.78 um; 488.81 um square, empty | R52 |
| cells about 32,000 (ceiling 64,000) | 36,553 in synthesis; 5,717 flops, 50 clock gates | R52 |
| BIST on the final netlist; scan chains shift; no unknown control output after reset | pass; 8 chains; none | R52 |
| coverage 90% lines and branches; mutants 26 of 30, 14 of 20 | 99.5%, 97.0%; 29 of 30, 18 of 20 | R52 |

## Open

* tool: sign-off's grid analysis bridges each cell's rail through its
  terminal node (run R49), so the electromigration check on its currents
  reads 77.6% at 1.49 times peak (36 rail pieces over 60%) and `make
  signoff` ends in that listed error. `make check-em-balanced` stands in
  (40.6%); the row is in `signoff/pending`.
* The glitch share is 16.3% against 12% (run R34), and TopMetal2 holds 0%
  (the chip's layer); both stand in `signoff/pending`.
* Sign-off's timing, power and SPEF leave the fill out; as grounded metal
  (run R46) hold keeps 9.1 ps. The grid basis assumes glitch current spreads
  as the rest does.
* The balanced network reads higher drops than sign-off's (8.72 against
  6.44 mV on VSS, untraced), and it models each shape as one centre line and
  a via array as a point (design review, E1 to E10).
* The netlist fills the outline to 54.87% against 53%. One gate's enable
  starts at a synchronizer (design review, Q4). Mutants 93 and 96 survive the
  main bench, with proofs in the test plan.
* Corner RC is the nominal extraction scaled by 1.12 and 0.88, and a
  picture's settings must be written in the window that the interface
  description gives (N1).
* No limit in the lock was found to misstate the requirements.

## Building

| command | does |
|---|---|
| `make ci` | the CI checks: model, benches, mutants, formal proof, synthesis, placement checks, equivalence, short capture test, early sign-off |
| `make layout` | synthesis, release 3.2 rebuilt from its commit and its DEF checked, the test enable ECO (`make test-enable`) and its DEF check, the fill stage |
| `make signoff` | the layout, the whole sign-off command and the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make release` | the sign-off command's release bars on the last `make signoff` build |
| `make -j2 views` | the hand-off views, timed and read back |
| `signoff run signoff/mauke_dct_density.toml --only drc` | the kit's density rules on the filled GDS |
| `signoff run signoff/mauke_dct_whole_die.toml --only drc` | the kit's extra rules on the whole filled die (hours) |
| `make capture-test`, `ring-capture-test`, `capture-waiver-proof`, `em-model`, `em-cause`, `check-em-balanced`, `em-compare` | the capture tests, the waivers' proof, the grid model, the solver's network, the balanced check and its comparison |
| `make release-1.0` to `release-3.2` | an earlier release, rebuilt from its commit and checked against its record |

The test command is `make ci` (CI runs `.ci/run`). `build/` may be a link to
a cache folder. The project needs the machine's `signoff` command (the
sign-off itself), OpenROAD-flow-scripts, OpenROAD, OpenSTA, Verilator,
Yosys, SymbiYosys with Z3, KLayout with its Python module, ngspice, the IHP
SG13G2 kit and Python 3 with NumPy and SciPy. Synthesis, simulation, equivalence and
place and route run on the team's tools, which `tools/README.rst` names.
The documents are in `doc/` (plan, interface, units, test plan, design
review, integration notes, release notes) and the run records in `runs/`.
