# Mauke-DCT

Mauke-DCT is the field/frame DCT decision unit of an MPEG-2 4:2:2 intra
encoder for 1080i, in IHP SG13G2 at 142 MHz. Each macroblock is transformed
twice, in frame and in field line order, quantized, and costed in bits under
zigzag and alternate scan. The block keeps the cheaper dct_type under the
picture's scan (ties go to frame), streams that path's levels to the VLC
packer, and keeps per-picture totals under both scans. It is one flat level of
about 33,000 cells and twelve SRAMs.

![Routed layout](doc/images/mauke_dct_routed.png)

The picture is the routed layout of run R07 (commit c9c9de9), made by
`make readme-image`: macros in green, the keep-out square empty.

## Status

**Signed off.** Run R07 of the sign-off command on commit c9c9de9 ended in
`SIGNOFF PASS mauke_dct: 30 passed`, and the project's own scan shift,
four-state reset and electromigration checks pass on the same layout.
`signoff/pending` is empty. The kit's extra DRC rules were not run (left out
as at a release of a design over 10,000 cells); the main rules are clean.

| target (requirements) | measured | run |
|---|---|---|
| core clock 142 MHz, setup uncertainty 0.21 ns, slow corner, 5% OCV | +0.581 ns setup slack, worst mode | R07 |
| hold 50 ps uncertainty, slow and fast | +0.069 ns (fast) | R07 |
| scan shift 20 MHz, ring clock 20 MHz | met in the shift mode | R07 |
| throughput at least 277,000 MB/s | 512 cycles a macroblock, 277,344 MB/s | R07 |
| port budgets pp_ 2.8 ns, lvl_ 3.5 ns, ring 20 ns | met (sdc, slack and clocks checks) | R07 |
| outline rectangle 1.3:1, 53% starting utilization | 1,970.40 x 1,515.78 um, 53.11% | floorplan log |
| keep-out 8%, one third from west, 40% up, no strap across | 488.81 um square, 8.00%, 0 supply shapes inside | floorplan check |
| static IR drop 1.6% at peak power (2% at 1.25x) | 1.13% VSS, 0.69% VDD, at 88.9 mW | R07 |
| electromigration 56% of DC limit at peak (70% at 1.25x) | worst 50.0% (Metal1), 0 elements over | R07, own check |
| level read-out at most 4 cycles, four beats after ready falls | 3 cycles; at most 4 beats (assertion) | bench |
| BIST passes on the final netlist | passes (gate-level runs of the bench) | R07 gatesim |
| cells about 32,000 (ceiling 64,000) | 32,974 logic cells at ROW_BITS 13 | R07 |
| DRC, LVS, antenna | clean (kit extra rules not run) | R07 |
| coverage 90% lines and branches; mutants | 99.5% and 98.6%; 93% and 85% caught | R07 |
| scan chains flushed; no unknown control output after reset | 8 chains pass; none unknown | own checks, R07 layout |

Figures come from run R07 at commit c9c9de9 (report excerpts in
`runs/excerpts`), which used the same layout as R06.

**RTL freeze** is declared at commit 15eb894. The frozen outline is 1,970.40 x
1,515.78 um (die_area_um2 2,986,693), with 53.11% utilization at the first
floorplan as the floorplan generator measures it. From here on an RTL change
needs a reason from a report, a review or a failing test, recorded in
`runs/`.

Open points, none of which the sign-off counts as a miss:

* Of the four mutants that survived run R07, the bist run's planted memory
  faults and the workload run's spacing check now catch two, and two are
  proved to change no port (`doc/testplan.rst`, section Mutants).
* The macro clock branch leads the registers' mean arrival by 0.83 ns at the
  slow corner (0.74 ns to the earliest register), against the plan's 0.8 ns;
  hold is met at every corner, by 0.069 ns at the fast one
  (`runs/r07_paths_and_clock.rst`).
* No sign-off mode times a change of `scan_en`, which every mode holds by
  case analysis, and the timing models give the reset ports a plain setup arc
  in place of their one-period bound (`doc/integration.rst`).

## Using it

| command | does |
|---|---|
| `make ci` | the CI checks: cases, model, bench, mutants, formal proof, synthesis, flow to placement, floorplan, placement and grid checks, equivalence, early sign-off |
| `make formal` | proof that a mutant of the reciprocal memory's capture enable changes nothing that is read, in `build/formal` |
| `make synth` | synthesis into `build/synth` |
| `make finish` | layout to a routed, filled GDS in `build/flow` |
| `make signoff` | rebuilds the layout, runs the whole sign-off command and the project's own checks |
| `make -j2 views` | hand-off views into `build/views`, timed and read back (`doc/integration.rst`) |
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
