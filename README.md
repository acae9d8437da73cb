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

## Release 3.3

Release 3.3 is release 3.2's routed database with the clock gates' test
enable moved from `scan_en` or `test_mode` to `scan_en` alone, in metal: one
OR input goes onto the `scan_en` net of its other input (runs R42, R46). The
gates are open in shift and follow their own enables in capture, so scan
tests their enables. A `capture` mode times an at-speed capture, and a
gate-level capture test covers every gate's enable (plan, section Test).

**Signed off, with the electromigration check on sign-off's currents open.**
A clean clone of commit 4599441 with an empty build folder went through `make
signoff SIGNOFF_FLAGS=--record` (run R47, 63 minutes) to `SIGNOFF PASS mauke_dct: 31
passed`, with the lock, the outline goal, the frozen hold on release 3.2's
DEF and the four modes at three corners. Its layout step rebuilt release 3.2
from its commit, matched its DEF, ran the ECO and matched its DEF
(ec212e45...12c6ce). Scan shift, capture test, capture waiver proof,
four-state reset, equivalence (function, capture, release 3.2), mask
comparison and grid path checks passed; the electromigration check on
sign-off's currents failed as in release 3.2 (Open). BIST passed on the
final netlist. On the same build `make release` ended in `SIGNOFF PASS
mauke_dct: 32 passed`, and `make -j2 views` read back the hand-off set with
the capture constraints at each corner. CI (`.ci/run`, clean clone, empty
HOME) passed at 4599441 and at 654fd5f, 9 and 10 minutes; commits after
4599441 add records, documents and the capture path report.

| target (requirements, and release 3.3) | measured | run |
|---|---|---|
| 3.3: every clock gate's enable tested by capture | 50 of 50 stuck-at-0 and 33 of 50 stuck-at-1 detected, 17 proved redundant; release 3.2: 0 of 100 | R44, R48 |
| 3.3: metal only, on release 3.2's routed database | frozen check passes (base layers, placement, clock tree); Metal2 to Metal4 change | R46, R47 |
| 3.3: routed netlist against the new RTL and release 3.2's | equivalent in function, in capture, and to 3.2 with `scan_en` free | R45, R47 |
| DRC (main rules), LVS, antenna, on the filled GDS | clean | R47 |
| density rules; the kit's extra rules on the whole filled die | every rule but TopMetal2 (the chip's); no marker on the whole die | D12, D13 |
| setup at least +0.352 ns, slow corner, func, bist and capture | +0.949 ns; +0.7225 ns with the fill extracted as grounded | R47, R46 |
| hold at least +0.069 ns, fast corner, every mode | +0.0929 ns; +0.0781 ns with the fill | R47, R46 |
| core clock 142 MHz, shift and ring clock 20 MHz, four modes at three corners | met everywhere; shift +26.40 ns, capture +0.949 ns | R47 |
| sign-off power | 52.99 mW | R47 |
| electromigration: 70% of the DC limit at 1.25 times peak (taken at 1.49), and the block's own 60% | 43.6% on the grid model, the block's figure; **open**: 77.6% on sign-off's own currents (36 over 60%, 9 over 70%) | R41, R43, R47 |
| static drop 2% per rail at 1.49 times peak; every pad at most 29.6 mA | VDD 0.63%, VSS 0.80%; largest pad 23.81 mA | R47 |
| 3.0: glitch share at most 12% in each window | **open**: 16.3% and 16.2% | R34 |
| throughput 277,000 macroblocks/s; read-out at most 4 cycles | 277,344 macroblocks/s; 3 cycles | R47 |
| outline 1.3:1, frozen; keep-out 8%, no strap across | 1,970.40 x 1,515.78 um; 488.81 um square, empty | R47 |
| cells about 32,000 (ceiling 64,000) | 36,553 in synthesis; 5,717 flops, 50 clock gates | R47 |
| BIST on the final netlist; scan chains shift; no unknown control output after reset | pass; 8 chains; none | R47 |
| coverage 90% lines and branches; mutants 26 of 30, 14 of 20 | 99.5%, 97.0%; 29 of 30, 18 of 20 (main bench alone 27 and 17) | R47 |

## Open

* Electromigration on sign-off's grid currents reads 77.6% of the DC limit
  at 1.49 times peak (36 Metal1 rail segments over 60%, 9 over 70%). Run R43
  shows from the solver's network that the worst current flows between the
  edges of two cells' pin rectangles, fed through connections its current
  file does not list. The grid model with fill cells alone in the rows
  (`make em-model`) reads 43.6% and shows the same pattern at half the
  current, so it is the lower of two figures of one solver, not a measured
  bound. The check on the delivered layout stays in `make signoff`, which
  therefore fails at its end.
* The glitch share is 16.3% against the 12% aimed at (run R34); it stands in
  `signoff/pending`, as does TopMetal2 (0%, the chip's layer).
* Sign-off's timing, power and SPEF leave the fill out. Run R46 measures it
  as grounded metal, an upper bound; hold keeps 9.1 ps at the fast corner.
* The grid basis assumes glitch current spreads as the rest does. The north
  VSS pad at 1/2 carries 36% of its rail (integration notes, section Supply).
* The netlist fills the outline to 54.87% against the 53% it was sized for.
* Chain 7 (`ring_clk`) captures in a procedure of its own, which no test of
  the project runs; one gate's enable starts at a synchronizer; the capture
  table counts inner gates' enables where an outer gate was closed (design
  review, Q4). Mutants 93 and 96 survive the main bench, with proofs in the
  test plan.
* Corner RC is the nominal extraction scaled by 1.12 and 0.88, and a
  picture's settings must be written in the window that the interface
  description gives (N1).
* No limit in the lock was found to misstate the requirements, and no item
  is pending on the sign-off command itself.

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
| `make capture-test`, `capture-waiver-proof`, `capture-record`, `test-enable-record`, `em-model`, `em-evidence`, `fill-timing` | the capture test, its waivers' proof, the capture paths, the test enable record, the grid model, its network evidence, timing with the fill |
| `make release-1.0` to `release-3.2` | an earlier release, rebuilt from its commit and checked against its record |

The test command is `make ci` (CI runs `.ci/run`). `build/` may be a link to
a cache folder. The project needs the machine's `signoff` command (the
sign-off itself), OpenROAD-flow-scripts, OpenROAD, OpenSTA, Verilator,
Yosys, SymbiYosys with Z3, KLayout with its Python module, ngspice, the IHP
SG13G2 kit and Python 3 with NumPy. Synthesis, simulation, equivalence and
place and route run on the team's tools, which `tools/README.rst` names.
The documents are in `doc/` (plan, interface, units, test plan, design
review, integration notes, release notes) and the run records in `runs/`.
