# Mauke-DCT

Mauke-DCT is the field/frame DCT decision unit of an MPEG-2 4:2:2 intra
encoder for 1080i, in IHP SG13G2 at 142 MHz. Each macroblock is transformed
in frame and in field line order, quantized and costed in bits under both
scans. The block keeps the cheaper dct_type (ties go to frame), streams that
path's levels to the VLC packer and keeps per-picture totals. It is one flat
level of about 36,100 cells and twelve SRAMs.

![Routed layout](doc/images/mauke_dct_routed.png)

The routed layout of release 3.6 (run R64, `make readme-image`): SRAMs in
green, the keep-out square empty. The derivative's is
`doc/images/mauke_dct_compact_routed.png`.

## Releases 3.6 and 4.3

Releases 3.6 (the frozen outline, 1,970.40 x 1,515.78 um) and 4.3 (the
compact derivative, 1,812.96 x 1,394.82 um) mend the BIST status pins and
lay both outlines out again from the RTL (runs R63, R64).

* After a failing BIST run, a core reset alone in the two `ring_clk` edges
  before the ring node copied the core's fail flag made the pins read done 1,
  fail 0. The core now keeps the run's result as a passed and a failed flag,
  each crossing on a synchronizer of its own, and the pins are registered
  from them (`bist_done` their OR, `bist_fail` the failed flag). Every event
  changes one flag, so no reset moment makes a failing run read as passed.
* The second testbench's `bist_pins` run sweeps a core reset across that
  crossing (94 failing runs, offsets 3.3 ns apart). On the RTL before the
  change 31 of the 94 resets left the pins reading a pass; now none does.
* The interface note and the plan say how the input holds at a macroblock
  boundary: a picture-start first beat in the middle of a macroblock moves
  before the input can hold it, and while the input holds, `pp_ready` rises
  only in the cycle after a beat is offered.

The derivative's new layout has no shift link under +0.09 ns of hold, so
its hold ECO is not run. Release 4.2's list and the ECO's scripts stay in
the tree; `make compact-signoff` at commit 015851f applies them, and `make
signoff` there rebuilds release 3.5.

**Both signed off; open items below.** Clean clones with empty build
folders went through `make signoff SIGNOFF_FLAGS=--record` at commit
db7a922 to `SIGNOFF PASS mauke_dct: 30 passed`, and through `make
compact-signoff SIGNOFF_FLAGS=--record` at commit b2411f4 (the same RTL,
with the derivative's hold ECO off) to `SIGNOFF PASS mauke_dct_compact: 30
passed`, with the locked limits, their outline goals and four modes at
three corners (run R64). No later commit changes an input of either layout.
`runs/signoff.csv` holds both. BIST passed on both final netlists. Every
own check passed but the two capture tests. The clock gates' test left one
stuck-at-1 fault on each layout with its 96 random patterns; it now runs 192
(the first 96 the same) and passes on both. The chain 7 test left one answer
bit's fault on release 3.6 (the derivative's run inside `make` was stopped);
its bench now sends every answer bit as 0 and as 1, and it passes on both
(400 of 400). Both reruns used the scripts of the
later commits on the same builds. The checks on sign-off's grid currents now
pass on both layouts, so their `tool:` rows left the pending list (the
network's fault stays, below). `make release` and `make compact-release`
ended in SIGNOFF PASS (31 and 31 passed), both view sets were built, timed and
read back, and CI (`.ci/run`, clean clone, only PATH set and an empty HOME)
passed at d676570 (21 minutes). Commits after d676570 hold
documents and records.

| target (requirements and limits) | release 3.6 | release 4.3 (derivative) | runs |
|---|---|---|---|
| outline 1.3:1; frozen, or at most 2,540,000 um2 | 1,970.40 x 1,515.78 um | 1,812.96 x 1,394.82 um | R64 |
| keep-out 488.81 um, a third in, 40% up, no strap across | yes | yes, supply shapes 0.82 um clear | R64 |
| 53% starting utilization | 54.62% | **65.59%** (open) | R64 |
| setup at least +0.352 ns, slow, func, bist, capture | +0.826 ns; +0.592 with fill | +0.391 ns; **+0.350 with fill** (open) | R64 |
| hold at least +0.069 ns, fast, every mode | +0.0850 ns; +0.0964 with fill | +0.1045 ns; +0.1126 with fill | R64 |
| registers' clock skew, slow corner, aim at most 0.34 ns | 0.298 ns | **0.443 ns** (open) | R64 |
| 142 MHz core clock, 20 MHz shift and ring clock | four modes, three corners | same | R64 |
| power at the workload | 51.60 mW | 51.87 mW | R64 |
| static drop 2% per rail at 1.49x (sign-off's `ir`; balanced bound); largest pad, 29.6 mA | 0.59%, 0.78% (0.80%, 1.05%); 25.82 mA | 0.63%, 0.78% (0.86%, 0.95%); 24.82 mA | R64 |
| electromigration 60% at 1.49x (70% at 1.25x) | 38.4% balanced; sign-off's 57.2%; grid model 40.0% | 38.5% balanced; sign-off's 56.0%; grid model 60.0% | R64 |
| DRC, LVS, antenna; density; extra rules | clean; TopMetal2 only; no marker | clean; TopMetal2 only; no marker | R64 |
| clock gates tested by capture | 48 of 48 at 0, 33 of 48 at 1, 15 proved | same | R64 |
| chain 7 capture test | 400 of 400 | 400 of 400 | R64 |
| BIST, scan shift, reset X, equivalence | pass | pass | R64 |
| glitch share at most 12% | **16.3%** on release 3.0 (open) | not measured | R34 |
| throughput 277,000 macroblocks/s; read-out 4 cycles | 277,344 macroblocks/s; 3 cycles | same | R64 |
| cells about 32,000 (ceiling 64,000) | 36,304 in synthesis | same netlist | R64 |
| coverage 90%; mutants 26 of 30, 14 of 20 | 99.5%, 98.8%; 29 of 30, 18 of 20 | same RTL | R64 |

Release 3.5 and release 4.2 (run R62) are rebuilt at commit 015851f by
`make signoff` and `make compact-signoff`, the derivative's with its hold
ECO (`flow/hold_eco.tcl` and `flow/compact_hold_links.txt`, which stay in
the tree outside the layout, the own checks and CI). Release 3.4 (run R52)
and release 4.1 (run R60) are rebuilt at commit
b9c1666 by `make signoff` and `make compact-signoff`. The test enable ECO
that release 3.4's layout needs (`make release-3.2 synth && make
test-enable`), its equivalence with release 3.2 (`make equiv-release-3.2`)
and the mask comparison (`make mask-xor`) stay in the tree outside the
layout, the own checks and CI, and run at that commit.

## Open

* The registers' clock spread on the derivative is 0.443 ns, over the 0.34
  ns aimed at (0.423 ns in release 4.2); its latest sink is
  `u_frame.u_quant.element_count[2]` behind the frame path's gate. Release
  3.6's is 0.298 ns (run R64, clock trace). The tree was not changed in this
  release.
* Release 4.3's setup with the fill is +0.350 ns, 1.6 ps under the +0.352
  ns aimed at though positive, on the field column transform's sums
  (`u_field.u_col.shared_negate` to `sum_q[4][27]`). Sign-off's timing
  leaves the fill out and gives +0.391 ns (run R64). The path was not
  reworked in this release. Release 3.6 keeps +0.592 ns with the fill.
* Derivative: 65.59% utilization against the requirements' 53%, which its
  area cannot hold (design review, F9).
* The glitch share is 16.3% against 12% (run R34, release 3.0's RTL), and
  TopMetal2 holds 0% (the chip's layer, both configurations); both are in
  `signoff/pending`. The glitch share was not measured on this RTL.
* Sign-off's grid network bridges each cell's rail through its terminal node
  (run R49). The checks on its currents pass on both layouts now (57.2% and
  56.0%; the grid model 40.0% and 60.0%, the derivative's at the limit), but
  they read high against the balanced network (38.4% and 38.5%), which stays
  the figure of record.
* The capture test of the clock gates draws random patterns, and a
  stuck-at-1 fault is seen only where a pattern closes the gate and loads a
  flop behind it that one more edge would change. On the new layouts 96
  patterns left one such fault each, and 192 detect them with one and two
  patterns (run R64). A new chain order can leave one again.
* Sign-off's timing leaves the fill out (run R64 gives it). The grid basis
  assumes glitch current spreads as the rest does.
* The balanced network's drops exceed sign-off's by its 1 mOhm terminal
  joins (runs R54, R56); the IR row gives sign-off's, and the balanced
  network models shapes as centre lines and via arrays as points. The drop
  trace was not run on these layouts.
* No run measures how soon a waiting beat moves after a buffer frees (run
  R61). The BIST pin sweep holds each core reset for the minimum 200 ns, and
  the `hs_abort` argument of the crossing waiver needs that length (run R63).
* The frozen grid has eight TopMetal1 strap ends 0.37 um from the keep-out
  (integration notes). One gate's enable starts at a synchronizer (Q4).
  Mutants 94 and 97 (93 and 96 of earlier draws) survive the main bench,
  with proofs in the test plan. Corner RC is the nominal extraction scaled
  by 1.12 and 0.88.
* No limit in the lock was found to misstate the requirements.

## Building

| command | does |
|---|---|
| `make ci` | the CI checks: model, benches, mutants, formal proof, synthesis, placement checks, equivalence, short capture tests, early sign-off, and the derivative's floorplan, placement and early checks |
| `make layout` | synthesis, the flow, the row filler ECO and the fill stage (and the hold ECO where `HOLD_LINKS` names a list, as at release 4.2's commit) |
| `make signoff` | the layout, the whole sign-off command and the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make release` | the sign-off command's release bars on the last `make signoff` build |
| `make -j2 views` | the hand-off views, timed and read back |
| `make compact-TARGET` | any target for the compact derivative, under `build/compact` (`compact-signoff`, `compact-release`, `-j2 compact-views`, `compact-check-floorplan`, `compact-region-density`, `compact-hold-links`) |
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
