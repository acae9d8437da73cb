# Mauke-DCT

Mauke-DCT is the field/frame DCT decision unit of an MPEG-2 4:2:2 intra
encoder for 1080i, in IHP SG13G2 at 142 MHz. Each macroblock is transformed
twice, in frame and in field line order, quantized, and costed in bits under
zigzag and alternate scan. The block keeps the cheaper dct_type under the
picture's scan (ties go to frame), streams that path's levels to the VLC
packer, and keeps per-picture totals under both scans. It is one flat level of
about 33,000 cells and twelve SRAMs.

![Routed layout](doc/images/mauke_dct_routed.png)

The picture is the routed layout of run R05 (commit dbdc83c), made by
`make readme-image`: macros in green, the keep-out square empty.

## Status

**Not signed off yet.** The second whole run of the sign-off command passed
every check except `record`, which needs a recorded run, and the project's
electromigration check fails. Both are listed in `signoff/pending`. RTL is
frozen at the commit named below; the outline is fixed.

| target (requirements) | measured | run |
|---|---|---|
| core clock 142 MHz, setup uncertainty 0.21 ns, slow corner, 5% OCV | +0.626 ns setup slack, worst mode | R05 |
| hold 50 ps uncertainty, slow and fast | +0.054 ns (fast) | R05 |
| scan shift 20 MHz, ring clock 20 MHz | +26.0 ns setup, +0.054 ns hold in shift | R05 |
| throughput at least 277,000 MB/s | 512 cycles a macroblock, 277,344 MB/s | R05 |
| port budgets pp_ 2.8 ns, lvl_ 3.5 ns, ring 20 ns | met (sdc, slack and clocks checks) | R05 |
| outline rectangle 1.3:1, 53% starting utilization | 1,970.40 x 1,515.78 um, 53.11% | floorplan log |
| keep-out 8%, one third from west, 40% up | 488.81 um square, 8.00% | floorplan check |
| static IR drop 1.6% at peak power (2% at 1.25x) | 1.49% (17.9 mV) at 88.8 mW | R05 |
| electromigration 56% of DC limit at peak (70% at 1.25x) | **fails**: 463 elements over, worst 105% | R05, own check |
| level read-out at most 4 cycles, four beats after ready falls | 3 cycles; at most 4 beats (assertion) | bench |
| BIST passes on the final netlist | passes (gate-level runs of the bench) | R05 gatesim |
| cells about 32,000 (ceiling 64,000) | 32,974 logic cells at ROW_BITS 13 | R05 |
| DRC, LVS | 0 and clean (kit extra rules not run) | R05 |
| coverage 90% lines and branches | 99.5% and 98.6% | R05 |

Figures come from run R05 at commit dbdc83c unless the table says otherwise.

**RTL freeze** is declared at commit 15eb894. The frozen outline is 1,970.40 x
1,515.78 um (die_area_um2 2,986,693), with 53.11% utilization at the first
floorplan as the floorplan generator measures it. From here on an RTL change
needs a reason from a report, a review or a failing test, recorded in
`runs/`.

## Using it

| command | does |
|---|---|
| `make ci` | the CI checks: cases, model, bench, mutants, synthesis, flow to placement, floorplan, placement and grid checks, equivalence, early sign-off |
| `make synth` | synthesis into `build/synth` |
| `make finish` | layout to a routed, filled GDS in `build/flow` |
| `make signoff` | rebuilds the layout, runs the whole sign-off command and the project's own checks |
| `make views` | hand-off views into `build/views` |
| `make cases` | regenerates the testbench cases from the reference model |

The test command is `make ci` (CI runs `.ci/run`, which calls it).
`build/` may be a link to a cache folder.

## Tools

The project needs the machine's `signoff` command (the sign-off itself),
OpenROAD-flow-scripts, OpenROAD, Verilator, Yosys, KLayout and Python 3 with
NumPy. Synthesis, simulation, equivalence and place and route run on the
team's tools, which `tools/` names together with their versions; see
`tools/README.rst`.

## Documents

* `doc/plan.rst`, the specification with floorplan and clocking
* `doc/interface.rst`, ports and registers
* `doc/units.rst`, unit ports and timing
* `doc/testplan.rst`, the verification plan
* `doc/design_review.rst`, the review table
* `doc/integration.rst`, notes for the chip integrator
* `runs/index.rst`, the run table and records
