# Mauke-DCT

Mauke-DCT is the field/frame DCT decision unit of an MPEG-2 4:2:2 intra
encoder for 1080i, in IHP SG13G2 at 142 MHz. Each macroblock is transformed
twice, in frame and in field line order, quantized, and costed in bits under
zigzag and alternate scan. The block keeps the cheaper dct_type under the
picture's scan (ties go to frame), streams that path's levels to the VLC
packer, and keeps per-picture totals under both scans. It is one flat level of
about 36,600 cells and twelve SRAMs.

![Routed layout](doc/images/mauke_dct_routed.png)

The picture is the routed layout of run R33, which release 3.1 keeps, drawn
by `make readme-image`: SRAMs in green, the keep-out square empty. The fill
is pictured in `runs/images/d07_fill.png`.

## Release 3.1

Release 3.1 is release 3.0's routed layout, unchanged, with fill added to its
GDS: the kit's own fill generators and a gap pass in the kit's fill rules, on
Activ, GatPoly, Metal1 to Metal5 and TopMetal1 (plan, section Fill).

**Signed off, with three density rules and the glitch share open.** A clean
clone of commit c331f34 with an empty build folder went through `make signoff
SIGNOFF_FLAGS=--record` (run R38, 32 minutes) to `SIGNOFF PASS mauke_dct: 30
passed` on the filled GDS, with the lock (limits, bench and cases) and the
outline goal in. Its layout step rebuilt release 3.0's DEF and found it equal
to run R33's by SHA-256 before the fill stage ran. The scan shift, four-state
reset, electromigration and routed-netlist equivalence checks passed, and BIST
passed on the final netlist (sign-off's gatesim). `make release` on that build
ended in `SIGNOFF PASS mauke_dct: 31 passed`, and `make -j2 views` built and
read back the hand-off set (run R38). The kit's density rules ran through
sign-off's density configuration (run D07), and its extra rules on the whole
filled die through a configuration of their own (run D08). The extra rules
found nothing on the whole die, in 84 minutes. Sign-off extracts from the DEF,
which has no fill, so run R36 measures the fill's effect on timing and power
beside it, with the fill taken as grounded, an upper bound. CI (`.ci/run` on a
clean clone with an empty HOME) passed on the tree of commit 13bad5a and again
at 24b5d68, in 8 minutes each; later commits change documents only. `make
release-3.0` rebuilds release 3.0 from commit 0d618f1 and checks run R33's
DEF, which it matched at commit 13bad5a (2 minutes).

| target (requirements, and release 3.1) | measured | run |
|---|---|---|
| 3.1: fill on the layers that the block fills; none in the keep-out, on TopMetal2, in macros or at pins | Activ 1.1%, GatPoly 0.7%, Metal1 to Metal5 19.1 to 37.2%, TopMetal1 16.5% of the die | D07 |
| 3.1: no cell, signal or supply wire of release 3.0 moves | DEF SHA-256 equal to run R33's (e37c4959...0914aa); the filled GDS less its fill equals the routed GDS | R38 |
| 3.1: the kit's density rules on every layer that the block fills | met on Metal1 to Metal5 (37.8 to 54.8%, lowest window 26.4%), TopMetal1 (28.9%), GatPoly (18.0%); **open**: Activ 30.2% (35%), four Activ windows at the keep-out (25%), TopMetal2 0% (the chip's) | D07 |
| 3.1: the kit's extra DRC rules on the whole filled die | no marker on the whole die; the main rules clean too | D08 |
| DRC (main rules), LVS, antenna | clean, on the filled GDS | R38 |
| setup at least +0.352 ns, slow corner, func and bist (3.1: with the fill) | +0.711 ns with the fill (upper bound); sign-off +0.949 ns | R36, R38 |
| hold at least +0.069 ns, fast corner (3.1: with the fill) | +0.0785 ns with the fill; sign-off +0.093 ns | R36, R38 |
| core clock 142 MHz, scan shift and ring clock 20 MHz, three modes at three corners | met everywhere; shift +26.16 ns setup with the fill (+26.40 sign-off) | R36, R38 |
| 3.1: clock-pin slew and skew beside release 3.0's | register skew 0.289, 0.225, 0.192 ns at slow, typical, fast (0.308, 0.223, 0.168 without fill); clock-pin slew 95.0 ps (90.8) | R36 |
| 3.1: sign-off power beside release 3.0's 52.93 mW | 52.93 mW; 54.25 mW with the fill (+2.48%) | R38, R36 |
| electromigration 70% of the DC limit at 1.25 times peak (3.1: 60% at 1.454 times or more) | 45.0% at 1.49 times peak (1.25 x 1.163 for glitch x 1.025 for the fill) | R38 |
| static IR drop 2% per rail at 1.25 times peak (3.1: at 1.49 times); every pad at most 29.6 mA | VDD 0.63%, VSS 0.81%; largest pad 23.55 mA, the north VSS pad at 1/2 | R38 |
| 3.0: glitch share at most 12% in each window; power with delays 8% below release 2.1's | **open**: 16.3% and 16.2% (release 2.1: 24.8%, 24.7%); -21.6% and -21.5% | R34 |
| throughput at least 277,000 macroblocks/s; level read-out at most 4 cycles | 512 cycles a macroblock, 277,344 macroblocks/s; 3 cycles | R38 |
| port budgets pp_ 2.8 ns, lvl_ 3.5 ns, ring 20 ns | met; written into the hand-off SDC | R38 |
| outline 1.3:1 at 53% starting utilization, frozen; keep-out 8%, no strap across | 1,970.40 x 1,515.78 um (goal met), filled to 54.87%; 488.81 um square, no supply shape or fill inside | R38, D07 |
| signals Metal1 to Metal5, grid on TopMetal1, TopMetal2 free | signal wires on Metal2 to Metal5, no TopMetal2 shape | R38 |
| cells about 32,000 (ceiling 64,000) | 36,582 in synthesis, 35,169 logic cells; 5,717 flops, 50 clock gates | R38 |
| BIST on the final netlist; scan chains shift; no control output unknown after reset | every bench run passes on the final netlist; 8 chains pass; none unknown | R38 |
| coverage 90% lines and branches; mutants 26 of 30, 14 of 20 | 99.5%, 97.0%; 30 of 30, 18 of 20 with the main bench alone | R38 release |

## Open

* Three of the kit's density rules fail on the block alone (run D07): global
  Activ 30.2% against 35%, because cells and filler cells without Activ cover
  every row; four Activ windows under 25% only because the keep-out is empty;
  and TopMetal2 at 0%, the chip's layer. They stand in `signoff/pending`, and
  the integration notes (section Fill) tell the chip's fill step what to do.
* Sign-off's timing, power and routing trace and the hand-off SPEF read the
  DEF and leave the fill out. Run R36 measures timing and power with the fill
  as grounded metal, an upper bound (no floating-fill extraction was run);
  hold keeps 9.5 ps at the fast corner. Shorts to fill are left to LVS and
  the kit's fill-to-metal rules, which found none.
* The glitch share is 16.3% and 16.2% against the 12% aimed at (run R34), and
  the simulator drops pulses shorter than a cell path, so the true share is
  higher (run R31). The row stands in `signoff/pending`. Registered partial
  sums were not built. An estimate, not measured: carry-save accumulators
  double the 416 sum flops of each path, 832 flops in all, about 3.3 mW at
  release 3.0's 3.9 uW a flop (22.54 mW over 5,717 flops, run R33), against
  at most the accumulators' part of the 9.97 mW of glitch in window 1, about
  6.8 mW at release 2.1's two thirds (12.19 of 17.98 mW, run R30), less the
  glitch of the adder each accumulator still needs. The step could save a
  few mW or nothing; only a layout would tell.
* The grid basis assumes that glitch current spreads as the rest does. The
  north VSS pad at 1/2 carries 36% of its rail, 23.55 mA at 1.49 times peak,
  so the chip's tap and ring must be checked there (`doc/integration.rst`,
  section Supply).
* The netlist fills the frozen outline to 54.87% against the 53% it was sized
  for.
* Scan capture never tests a clock gate enable, since `test_mode` opens every
  gate, and the transforms' gates are transparent only while the test
  enables stay steady (review finding P1). Mutants 93 and 96 survive the main
  bench at the release bars, with written proofs in `doc/testplan.rst`.
* No mode constrains an at-speed capture, and corner RC is the kit's nominal
  extraction scaled by 1.12 and 0.88. The host must write a picture's
  settings in the window that `doc/interface.rst` gives (review finding N1).
* The fill stage writes the same layout in every run, but the GDS file
  carries the time it was written, so two runs' files differ in their bytes.
* No limit in the lock was found to misstate the requirements, and no item
  is pending on the sign-off command itself.

## Building

| command | does |
|---|---|
| `make ci` | the CI checks: cases, model, unit benches, bench, second bench, mutants, formal proof, synthesis, flow to placement, floorplan, placement and grid checks, equivalence, early sign-off |
| `make layout` | synthesis, the flow to a routed GDS, the check of release 3.0's DEF and the fill stage (`make fill`), into `build/flow` and `build/fill` |
| `make signoff` | rebuilds the layout, runs the whole sign-off command and the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make release` | the sign-off command's release bars on the last `make signoff` build |
| `make -j2 views` | hand-off views into `build/views`, timed and read back (`doc/integration.rst` lists every file) |
| `signoff run signoff/mauke_dct_density.toml --only drc` | the main DRC rules and the kit's density rules on the filled GDS |
| `signoff run signoff/mauke_dct_whole_die.toml --only drc` | the main DRC rules and the kit's extra rules on the whole filled die (hours) |
| `make fill-timing` | the timing record and the workload's power with the fill extracted in, beside sign-off's |
| `make timing-record`, `exception-record`, `power-breakdown`, `glitch-power`, `grid-paths`, `extra-drc`, `bench-more` | the project's records beside sign-off: paths and clock tree, timing exceptions, power by unit, glitch power, grid currents, the extra rules on tiles, the second testbench |
| `make release-1.0` to `release-3.0` | an earlier release's layout, rebuilt from its commit and checked against its signed-off DEF |

The test command is `make ci` (CI runs `.ci/run`, which calls it). `build/`
may be a link to a cache folder. Each earlier release is rebuilt from this
repository's history into `build/release-*`, and `doc/release_notes.rst`
gives its commit, its run and what changed.

The project needs the machine's `signoff` command (the sign-off itself),
OpenROAD-flow-scripts, OpenROAD, OpenSTA, Verilator, Yosys, SymbiYosys with
Z3, KLayout with its Python module, the IHP SG13G2 kit and Python 3 with
NumPy. Synthesis, simulation, equivalence and place and route run on the
team's tools, which `tools/README.rst` names with their versions.

The documents are `doc/plan.rst` (the specification, with floorplan, clocking,
clock gating, power, grid and fill), `doc/interface.rst` (ports and
registers), `doc/units.rst`, `doc/testplan.rst`, `doc/design_review.rst`,
`doc/integration.rst`, `doc/release_notes.rst` and `runs/index.rst`.
