# Mauke-DCT

Mauke-DCT is the field/frame DCT decision unit of an MPEG-2 4:2:2 intra
encoder for 1080i, in IHP SG13G2 at 142 MHz. Each macroblock is transformed
in frame and in field line order, quantized and costed in bits under both
scans. The block keeps the cheaper dct_type (ties go to frame), streams that
path's levels to the VLC packer and keeps per-picture totals. It is one flat
level of about 36,100 cells and twelve SRAMs.

![Routed layout](doc/images/mauke_dct_routed.png)

The routed layout of release 3.5 (run R62, `make readme-image`): SRAMs in
green, the keep-out square empty. The derivative's is
`doc/images/mauke_dct_compact_routed.png`.

## Releases 3.5 and 4.2

Releases 3.5 (the frozen outline, 1,970.40 x 1,515.78 um) and 4.2 (the
compact derivative, 1,812.96 x 1,394.82 um) mend three faults at the
block's ports and lay both outlines out again from the RTL (runs R61, R62).

* The input framed its beats behind a skid buffer whose `pp_ready` followed
  only the skid's room, so two beats moved behind two full buffers, at a
  stop and after a core reset, and a core reset in the drained state lost
  them. Each beat is now framed as it moves, and `pp_ready` is low in every
  cycle in which the beat could not be taken.
* RELEASE in the same CONTROL write as BIST_START left the drained state and
  wedged the core. It is now dropped with ERR_MATRIX, as the interface note's
  rule for several bits of one write says.
* After a failing BIST run a core reset alone made the pins read done 1,
  fail 0 for two `ring_clk` edges. The fail flag is now copied once and both
  pins fall together.

The second testbench has a run for each (`input_hold`, `combined_write`,
`bist_pins`, and `stop_gap` for a mutant that the first check left), each
failing on the RTL before the change. Release 3.4's layout was a metal ECO
on release 3.2's, so release 3.5 is a new layout by this checkout's flow,
which has laid out the derivative since release 4.0. The interface note and
the plan close ten gaps that a reader had to guess at, among them the rule
for several bits of one CONTROL write. The derivative's shift links that
sign-off found under +0.09 ns of hold get delay cells by a scripted ECO on
its routed database (`flow/hold_eco.tcl`, list from `make
compact-hold-links`).

**Both signed off; open items below.** Clean clones of commit 9306a67 with
empty build folders (run R62) went through `make signoff
SIGNOFF_FLAGS=--record` to `SIGNOFF PASS mauke_dct: 30 passed` and through
`make compact-signoff SIGNOFF_FLAGS=--record` to `SIGNOFF PASS
mauke_dct_compact: 30 passed`, with the locked limits, their outline goals
and four modes at three corners. `runs/signoff.csv` holds both. BIST passed
on both final netlists. Every own check passed but three listed ones: the
check on sign-off's currents for release 3.5 and the grid model for the
derivative (both `tool:`), and the balanced check on release 3.5, which
stopped on an antenna diode's negative power and passed once that was
mended (commit 31ddf15, rerun on the same build). `make release` and `make
compact-release` ended in SIGNOFF PASS (31 and 31 passed), both view sets were built, timed and read back, and CI (`.ci/run`,
clean clone, empty HOME) passed at 5e04e90 (16 minutes). Commits after
9306a67 hold records, documents, the pending list's text and the balanced
check's fix.

| target (requirements and limits) | release 3.5 | release 4.2 (derivative) | runs |
|---|---|---|---|
| outline 1.3:1; frozen, or at most 2,540,000 um2 | 1,970.40 x 1,515.78 um | 1,812.96 x 1,394.82 um | R62 |
| keep-out 488.81 um, a third in, 40% up, no strap across | yes | yes, supply shapes 0.82 um clear | R62 |
| 53% starting utilization | 54.54% | **65.49%** (open) | R62 |
| setup at least +0.352 ns, slow, func, bist, capture | +0.479 ns; **+0.230 with fill** (open) | +0.489 ns; +0.379 with fill | R62 |
| hold at least +0.069 ns, fast, every mode | +0.0756 ns; +0.1315 with fill | +0.0903 ns; +0.0769 with fill | R62 |
| registers' clock skew, slow corner, aim at most 0.34 ns | **0.343 ns** (open) | **0.423 ns** (open) | R62 |
| 142 MHz core clock, 20 MHz shift and ring clock | four modes, three corners | same | R62 |
| power at the workload | 51.63 mW | 51.25 mW | R62 |
| static drop 2% per rail at 1.49x (sign-off's `ir`; balanced bound); largest pad, 29.6 mA | 0.59%, 0.79% (0.81%, 1.06%); 25.49 mA | 0.63%, 0.72% (0.85%, 0.92%); 25.36 mA | R62 |
| electromigration 60% at 1.49x (70% at 1.25x) | 43.2% balanced; sign-off's 84.9% (**open**, tool) | 39.2% balanced; sign-off's 57.2%; grid model 61.7% (**open**, tool) | R62 |
| DRC, LVS, antenna; density; extra rules | clean; TopMetal2 only; no marker | same; no marker | R62 |
| clock gates tested by capture | 48 of 48 at 0, 33 of 48 at 1, 15 proved | same | R62 |
| chain 7 capture test | 400 of 400 | 400 of 400 | R62 |
| BIST, scan shift, reset X, equivalence | pass | pass | R62 |
| glitch share at most 12% | **16.3%** on release 3.0 (open) | not measured | R34 |
| throughput 277,000 macroblocks/s; read-out 4 cycles | 277,344 macroblocks/s; 3 cycles | same | R62 |
| cells about 32,000 (ceiling 64,000) | 36,144 in synthesis | same netlist | R61 |
| coverage 90%; mutants 26 of 30, 14 of 20 | 99.5%, 98.8%; 29 of 30, 18 of 20 | same RTL | R61, R62 |

Release 3.4 (run R52) and release 4.1 (run R60) are rebuilt at commit
b9c1666 by `make signoff` and `make compact-signoff`. The test enable ECO
that release 3.4's layout needs (`make release-3.2 synth && make
test-enable`), its equivalence with release 3.2 (`make equiv-release-3.2`)
and the mask comparison (`make mask-xor`) stay in the tree outside the
layout, the own checks and CI, and run at that commit.

## Open

* tool: sign-off's grid network bridges each cell's rail through its
  terminal node (run R49), so the electromigration check on its currents
  reads 84.9% on release 3.5, and the grid model, which runs the same
  network on rows of fill cells, reads 61.7% on the derivative, where the
  balanced network gives 31.7% on the same rail. `make signoff` and `make
  compact-signoff` end in those listed errors; `make check-em-balanced`
  stands in (43.2% and 39.2%). Both rows are in `signoff/pending`.
* The registers' clock spread is over the 0.34 ns aimed at: 0.343 ns on
  release 3.5 and 0.423 ns on the derivative, whose latest sinks are the
  frame counter's DC registers in the north-east, 5.6 mm of route from the
  clock port behind the frame path's gate (run R62). The same registers
  held the derivative's short shift links, and its worst register clock pin
  slew is 112.6 ps at the slow corner (97.9 ps in release 4.1). The tree was
  not changed in this release.
* Release 3.5's setup with the fill is +0.230 ns, under the +0.352 ns aimed
  at though positive, on the core's register read path from
  `u_ctrl.hs_state[1]` through the read multiplexer, whose long wires take
  most of the fill's coupling (16.8% more capacitance). Sign-off's timing
  leaves the fill out and gives +0.479 ns (run R62). The path was not
  reworked in this release.
* Derivative: 65.49% utilization against the requirements' 53%, which its
  area cannot hold (design review, F9).
* The glitch share is 16.3% against 12% (run R34, release 3.0's RTL), and
  TopMetal2 holds 0% (the chip's layer, both configurations); both are in
  `signoff/pending`. The glitch share was not measured on this RTL.
* Sign-off's timing leaves the fill out (run R62 gives it, and the
  derivative stays above the targets with it). The grid basis assumes glitch
  current spreads as the rest does.
* The balanced network's drops exceed sign-off's by its 1 mOhm terminal
  joins (runs R54, R56); the IR row gives sign-off's, and the balanced
  network models shapes as centre lines and via arrays as points. The drop
  trace was not run on these layouts.
* Weaknesses found by reasoning (run R61): a first beat in mid-macroblock
  moves before the input sees it, so it starts a macroblock even with a stop
  pending; beats are discarded every other cycle while the input holds after
  a core reset; a core reset in the two `ring_clk` cycles before the
  synchronized done flag rises can give done 1 with fail 0 for two edges.
  No run measures how soon a waiting beat moves after a buffer frees.
* The frozen grid has eight TopMetal1 strap ends 0.37 um from the keep-out
  (integration notes). One gate's enable starts at a synchronizer (Q4).
  Mutants 93 and 96 survive the main bench, with proofs in the test plan.
  Corner RC is the nominal extraction scaled by 1.12 and 0.88.
* No limit in the lock was found to misstate the requirements.

## Building

| command | does |
|---|---|
| `make ci` | the CI checks: model, benches, mutants, formal proof, synthesis, placement checks, equivalence, short capture tests, early sign-off, and the derivative's floorplan, placement and early checks |
| `make layout` | synthesis, the flow, the derivative's hold ECO, the row filler ECO and the fill stage |
| `make signoff` | the layout, the whole sign-off command and the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make release` | the sign-off command's release bars on the last `make signoff` build |
| `make -j2 views` | the hand-off views, timed and read back |
| `make compact-TARGET` | any target for the compact derivative, under `build/compact` (`compact-signoff`, `compact-release`, `-j2 compact-views`, `compact-check-floorplan`, `compact-region-density`, `compact-hold-links HOLD_LINKS=`) |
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
