# Mauke-DCT

Mauke-DCT is the field/frame DCT decision unit of an MPEG-2 4:2:2 intra
encoder for 1080i, in IHP SG13G2 at 142 MHz. Each macroblock is transformed
in frame and in field line order, quantized and costed in bits under both
scans. The block keeps the cheaper dct_type (ties go to frame), streams that
path's levels to the VLC packer and keeps per-picture totals. It is one flat
level of about 36,600 cells and twelve SRAMs.

![Routed layout](doc/images/mauke_dct_routed.png)

The routed layout of run R33 (`make readme-image`), whose wires every later
release keeps: SRAMs in green, the keep-out square empty. Release 3.2's rows
are pictured in `runs/images/r39_rows.png`.

## Release 3.2

Release 3.2 is release 3.1's routed database with the rows' filler cells
swapped for decap cells, and fill_1 or fill_2 where fewer than four sites
are left, in the same sites (plan, section Row filler cells). The netlist,
every logic cell, pin, wire and via stay, and fill is drawn again on the
result. The block now meets the kit's Activ density rules on its own.

**Signed off, with the electromigration check on sign-off's currents open.**
A clean clone of commit f9edc6b with an empty build folder went through `make
signoff SIGNOFF_FLAGS=--record` (run R41, 49 minutes) to `SIGNOFF PASS
mauke_dct: 31 passed`, with the lock, the outline goal and the frozen hold on
release 3.1's DEF. Its layout step matched run R33's DEF before the row
filler ECO and release 3.2's DEF (236913aa...8499005) after it. The scan
shift, four-state reset, routed-netlist equivalence and grid path checks
passed; the electromigration check on sign-off's currents failed, and on the
grid model passed (Open). BIST passed on the final netlist. On the same build
`make release` ended in `SIGNOFF PASS mauke_dct: 32 passed`, and `make -j2
views` read back the hand-off set. The kit's density rules passed but for TopMetal2 (run D10),
and its extra rules found nothing on the whole filled die (run D11). CI
(`.ci/run`, clean clone, empty HOME) passed at 003aaad and again at 9863c84,
9 minutes each; later commits change documents only. `make release-3.1` rebuilds
release 3.1 and matched run R38's DEF and filled GDS.

| target (requirements, and release 3.2) | measured | run |
|---|---|---|
| 3.2: AFil.g, global Activ at least 35% | 37.16% (release 3.1: 30.22%) | D10 |
| 3.2: AFil.g2, every 800 um Activ window at least 25% | lowest 26.98% at (400, 400) (release 3.1: 20.96%) | D10 |
| 3.2: every density rule that release 3.1 met | met; Metal1 38.76% (43.91%), lowest window 28.14%; TopMetal2 0% stays the chip's | D10 |
| 3.2: nothing but the rows' fillers changes | frozen check passes against release 3.1's DEF; netlist equal byte for byte | R39, R41 |
| DRC (main rules), LVS, antenna, on the filled GDS | clean | R41 |
| 3.2: the kit's extra rules on the whole filled die | no marker, main rules clean | D11 |
| setup at least +0.352 ns, slow corner, func and bist | +0.949 ns; +0.7225 ns with the fill extracted as grounded | R41, R40 |
| hold at least +0.069 ns, fast corner | +0.0928 ns; +0.0781 ns with the fill | R41, R40 |
| core clock 142 MHz, shift and ring clock 20 MHz, three modes at three corners | met everywhere; shift +26.40 ns | R41 |
| 3.2: sign-off power beside release 3.1's 52.93 mW | 52.99 mW (the decaps' 0.062 mW of leakage) | R41 |
| electromigration at most 60% of the DC limit at 1.49 times peak | **open**: 77.6% on sign-off's currents; 43.6% on the grid model without the decaps' pin shapes | R39, R41 |
| static drop 2% per rail at 1.49 times peak; every pad at most 29.6 mA | VDD 0.63%, VSS 0.80%; largest pad 23.81 mA | R41 |
| 3.2: decoupling that the rows carry | 2.79 nF at typical (2.66 slow, 2.90 fast), simulated per cell without layout parasitics | integration notes |
| 3.0: glitch share at most 12% in each window | **open**: 16.3% and 16.2% | R34 |
| throughput 277,000 macroblocks/s; read-out at most 4 cycles | 277,344 macroblocks/s; 3 cycles | R41 |
| outline 1.3:1, frozen; keep-out 8%, no strap across | 1,970.40 x 1,515.78 um; 488.81 um square, empty | R41 |
| cells about 32,000 (ceiling 64,000) | 36,582 in synthesis; 5,717 flops, 50 clock gates | R41 |
| BIST on the final netlist; scan chains shift; no unknown control output after reset | pass; 8 chains; none | R41 |
| coverage 90% lines and branches; mutants 26 of 30, 14 of 20 | 99.5%, 97.0%; 30 of 30, 18 of 20 | R41 |

## Open

* Electromigration on sign-off's grid currents reads 77.6% of the DC limit
  at 1.49 times peak (36 Metal1 VSS rail segments over 60%), against 45.0%
  on the unchanged grid of release 3.1. The solver behind sign-off's IR
  check meshes each rectangle of a decap's supply pin as its own conductor
  where it overlaps the rail, so that metal counts twice. The same solver on
  the rows refilled with fill cells alone (`make em-model`) reads 43.6%. The
  check on the signed-off layout stays in `make signoff`, which therefore
  fails at its end (run R39).
* The glitch share is 16.3% against the 12% aimed at (run R34), and the
  simulator drops pulses shorter than a cell path. Registered partial sums
  were not built; an estimate in run R32 puts their flops at about 3.3 mW
  against at most 6.8 mW of accumulator glitch. It stands in
  `signoff/pending`.
* TopMetal2 holds no shape (0% against 25%), as the chip's layer
  (`signoff/pending`).
* Sign-off's timing, power and SPEF leave the fill out. Run R40 measures it
  as grounded metal, an upper bound; hold keeps 9.1 ps at the fast corner.
* The grid basis assumes glitch current spreads as the rest does. The north
  VSS pad at 1/2 carries 36% of its rail (integration notes, section Supply).
* The netlist fills the outline to 54.87% against the 53% it was sized for.
* Scan capture never tests a clock gate enable, and mutants 93 and 96
  survive the main bench, with proofs in the test plan.
* No mode constrains an at-speed capture, corner RC is the nominal
  extraction scaled by 1.12 and 0.88, and a picture's settings must be
  written in the window that the interface description gives (N1).
* No limit in the lock was found to misstate the requirements, and no item
  is pending on the sign-off command itself.

## Building

| command | does |
|---|---|
| `make ci` | the CI checks: model, benches, mutants, formal proof, synthesis, placement checks, equivalence, early sign-off |
| `make layout` | synthesis, the flow, release 3.0's DEF check, the row filler ECO (`make rows`), release 3.2's DEF check, the fill stage |
| `make signoff` | the layout, the whole sign-off command and the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make release` | the sign-off command's release bars on the last `make signoff` build |
| `make -j2 views` | the hand-off views, timed and read back |
| `signoff run signoff/mauke_dct_density.toml --only drc` | the kit's density rules on the filled GDS |
| `signoff run signoff/mauke_dct_whole_die.toml --only drc` | the kit's extra rules on the whole filled die (hours) |
| `make em-model`, `fill-timing`, `row-filler-record`, `decap-trial`, `decap-cap` | the grid model without decap pins, timing with the fill, the filler record, the decap trial, the decaps' capacitance |
| `make release-1.0` to `release-3.1` | an earlier release, rebuilt from its commit and checked against its record |

The test command is `make ci` (CI runs `.ci/run`). `build/` may be a link to
a cache folder. The project needs the machine's `signoff` command (the
sign-off itself), OpenROAD-flow-scripts, OpenROAD, OpenSTA, Verilator,
Yosys, SymbiYosys with Z3, KLayout with its Python module, ngspice, the IHP
SG13G2 kit and Python 3 with NumPy. Synthesis, simulation, equivalence and
place and route run on the team's tools, which `tools/README.rst` names.
The documents are in `doc/` (plan, interface, units, test plan, design
review, integration notes, release notes) and the run records in `runs/`.
