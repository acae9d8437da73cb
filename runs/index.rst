Runs
====

One row per run that decided something. Slack is at the slow corner in the
functional mode unless noted; hold is the worst over corners. Area is the
standard-cell area, macros excluded.

======  =====================  ==============  ========  =========  =========  ========  ===========  ===================================
run     stage reached          setup WNS (ns)  TNS (ns)  hold (ns)  overflow   DRC       area (um2)   outcome
======  =====================  ==============  ========  =========  =========  ========  ===========  ===================================
R01     synthesis              +0.17 (est.)    --        --         --         --        556,000      ROW_BITS 13 chosen by cell count
R02     detailed placement     -14.54          --        -0.46      43 tracks  --        683,927      scan_in false in func; quantizer
                                                                                                      regions needed
R03     routed GDS             +0.38           0         +0.06      3 tracks   0         683,983      channels widened; routed clean
R04     whole sign-off         met             0         met        --         0 (main)  --           five checks failed, each mended
R05     whole sign-off         +0.626          0         +0.054     --         0         671,718      all pass but record; EM fails
R06     whole sign-off         +0.581          0         +0.069     --         0         666,527      grid fixed; EM passes; recorded
R07     whole sign-off         +0.581          0         +0.069     --         0         666,527      SIGNOFF PASS (commit c9c9de9)
R08     clean make signoff     +0.581          0         +0.069     --         0         666,527      SIGNOFF PASS, 31 checks, own checks
                                                                                                      pass (commit aa49833)
R09     release bars           +0.581          0         +0.069     --         0         666,527      SIGNOFF PASS at --release, 3 of 3
                                                                                                      faults caught (commit aa49833)
R10     release bars           +0.581          0         +0.069     --         0         666,527      SIGNOFF PASS at --release on commit
                                                                                                      fafe659, with the density row
D01     kit's extra DRC rules  --              --        --         --         0 extra   --           whole die stopped at 2 h; 20 tiles
                                                                                                      pass; density fails (no fill)
R11     ECO, clean signoff     +0.195          0         +0.069     --         0         675,490      release 1.1: SIGNOFF PASS with the
                                                                                                      frozen check, own checks pass
                                                                                                      (commit 019333b); recorded
R12     release bars           +0.195          0         +0.069     --         0         675,490      SIGNOFF PASS at --release, 3 of 3
                                                                                                      faults caught; views built
D02     kit's extra DRC rules  --              --        --         --         0 extra   --           release 1.1's GDS: 20 tiles pass;
                                                                                                      density fails (no fill)
R13     metal ECO, clean       +0.195          0         +0.069     --         0         675,490      release 1.2 first pass: SIGNOFF PASS
        signoff                                                                                       (commit c985953); spares 400 um apart
R14     metal ECO, clean       +0.195          0         +0.069     --         0         675,490      release 1.2: SIGNOFF PASS, frozen
        signoff                                                                                       with base layers, own checks pass
                                                                                                      (commit 7039e37); recorded
R15     release bars, views    +0.195          0         +0.069     --         0         675,490      SIGNOFF PASS at --release, 3 of 3
                                                                                                      faults caught; views read back
R16     metal ECO, clean       +0.195          0         +0.069     --         0         675,490      release 1.2: SIGNOFF PASS, Metal5
        signoff                                                                                       and Via4 kept too (commit 56a8bdb);
                                                                                                      recorded
R17     release bars, views    +0.195          0         +0.069     --         0         675,490      SIGNOFF PASS at --release, 3 of 3
                                                                                                      faults caught; views read back
D03     kit's extra DRC rules  --              --        --         --         0 extra   --           release 1.2's GDS: 20 tiles pass
R18     power breakdown        +0.195          0         +0.069     --         --        675,490      release 1.2 at 89.08 mW; plan of
                                                                                                      reductions at their causes
R19     layout steps           +0.802          0         +0.099     --         --        --           power 89.28 to 64.79 mW in six
                                                                                                      steps; closure settings
R20     clean signoff          +0.802          0         +0.099     --         0         728,080      29 pass; RTL check stopped on two
                                                                                                      inferred memories
R21     clean signoff          +0.620          0         +0.107     --         0         721,800      SIGNOFF PASS, 30 checks; own EM
                                                                                                      check fails at 56.04% of 56%
R22     clean signoff          +0.841          0         +0.087     --         0         719,814      release 2.0: SIGNOFF PASS, 30 checks,
                                                                                                      own checks pass, 63.22 mW (commit
                                                                                                      8351e64); recorded
R23     release bars           +0.841          0         +0.087     --         0         719,814      30 pass; planted grid fault not
                                                                                                      caught at the new peak
R24     release bars, views    +0.841          0         +0.087     --         0         719,814      SIGNOFF PASS at --release, 3 of 3
                                                                                                      faults caught (commit ff9c436);
                                                                                                      views read back
D04     kit's extra DRC rules  --              --        --         --         0 extra   --           release 2.0's GDS: 20 tiles pass
R25     grid current paths     +0.841          0         +0.087     --         --        719,814      transpose macros fed through the
                                                                                                      core rows; bar and bridges planned
R26     glitch power           --              --        --         --         --        719,814      +24.8% with delays over 1024
                                                                                                      cycles, +15.66 mW on 63.22 mW
R27     grid ECO, clean        +0.841          0         +0.087     --         0         719,814      27 pass; four checks could not run
        signoff                                                                                       on the configuration's old paths
R28     grid ECO, clean        +0.841          0         +0.087     --         0         719,814      release 2.1: SIGNOFF PASS, 31 checks,
        signoff                                                                                       frozen, own checks pass, EM 43.7%
                                                                                                      (commit 2a7c78d); recorded
R29     release bars, views    +0.841          0         +0.087     --         0         719,814      SIGNOFF PASS at --release, 32 checks,
                                                                                                      3 of 3 faults caught; views read back
D05     kit's extra DRC rules  --              --        --         --         0 extra   --           release 2.1's GDS: 20 tiles pass
R30     glitch sources         --              --        --         --         --        719,814      accumulators +12.19 of +17.98 mW,
                                                                                                      product operand 1 ns late at adders
R31     glitch method          --              --        --         --         --        719,814      release 2.1 +24.8% in both windows;
                                                                                                      before layout +18.5%, up to +40.4%
                                                                                                      with every short pulse passed
R32     glitch steps           --              --        --         --         --        --           window 1: 90.77 to 69.69 mW with
                                                                                                      delays; share 16.0 to 16.6% in three
                                                                                                      attempts, 12% missed
R33     clean make signoff     +0.949          0         +0.093     --         0         745,762      release 3.0: SIGNOFF PASS, 30 checks,
                                                                                                      own checks pass (commit b7c1160);
                                                                                                      52.93 mW; recorded
R34     glitch, both windows   --              --        --         --         --        745,762      with delays -21.6% and -21.5%; share
                                                                                                      16.3% and 16.2%; grid at 1.454x peak:
                                                                                                      EM 43.9%, pad 22.98 mA
D06     kit's extra DRC rules  --              --        --         --         0 extra   --           release 3.0's GDS: 20 tiles pass
R35     clean signoff,         +0.949          0         +0.093     --         0         745,762      release 3.0 at the 1.454x grid basis:
        release bars, views                                                                           SIGNOFF PASS (commit d1df4b5), DEF as
                                                                                                      R33's; release bars pass; views
                                                                                                      read back
R36     fill timing            +0.711          0         +0.0785    --         --        745,762      fill extracted as grounded: setup
                                                                                                      -238 ps, hold -14 ps, power +2.48%;
                                                                                                      every target held
R37     clean make signoff     +0.949          0         +0.093     --         0         745,762      release 3.1 candidate (commit
                                                                                                      a33a97c): SIGNOFF PASS; gap fill
                                                                                                      later found too narrow (F2)
D07     density                --              --        --         --         0 main    --           metal and TopMetal1 density met;
                                                                                                      Activ global and windows, TopMetal2
                                                                                                      open (pending)
R38     clean signoff,         +0.949          0         +0.093     --         0         745,762      release 3.1: SIGNOFF PASS (commit
        release bars, views                                                                           c331f34) on the filled GDS, DEF as
                                                                                                      R33's; release bars pass; views
D08     kit's extra DRC rules  --              --        --         --         0 extra   --           the whole filled die in 84 minutes:
                                                                                                      no marker (the first attempt found
                                                                                                      F2's fill width markers)
D09     filler record, decap   --              --        --         --         0 main    --           filler cells hold Activ; decaps would
        trial                                                                                         meet AFil.g and AFil.g2; decaps pass
                                                                                                      the main rules beside every cell
R39     row filler ECO,        +0.949          0         +0.093     --         0         745,762      94,078 decaps placed; SIGNOFF PASS on
        working sign-off                                                                              the working build; EM 77.6% on
                                                                                                      sign-off's currents, 43.6% on the model
D10     density                --              --        --         --         0 main    --           Activ 37.16%, lowest window 26.98%;
                                                                                                      AFil.g and AFil.g2 pass; TM2.c open
R40     fill timing            +0.7225         0         +0.0781    --         --        745,762      release 3.2's fill extracted as
                                                                                                      grounded: targets hold; 54.26 mW
R41     clean signoff,         +0.949          0         +0.093     --         0         745,762      release 3.2: SIGNOFF PASS (commit
        release bars, views                                                                           f9edc6b); EM on sign-off's currents
                                                                                                      fails, on the model passes
D11     kit's extra DRC rules  --              --        --         --         0 extra   --           the whole filled die of release 3.2
                                                                                                      in 30 minutes: no marker
R42     test enable record     --              --        --         --         --        745,762      one OR feeds all 50 SCE pins;
                                                                                                      test_mode also holds the reset
                                                                                                      bypass and chain outputs
R43     EM network evidence    --              --        --         --         --        745,762      worst EM segment: 0.229 mA between
                                                                                                      two pin edges, fed by connections
                                                                                                      the current file omits; model 0.115
R44     capture test           --              --        --         --         --        --           release 3.2: 0 of 100 enable
                                                                                                      faults; ECO copy: 83 detected, 17
                                                                                                      waived
R45     equivalence            --              --        --         --         --        --           ECO netlist equal to the new RTL in
                                                                                                      function and capture, and to 3.2
                                                                                                      with scan_en free
R46     test enable ECO,       +0.949          0         +0.093     --         0         745,762      two nets rerouted; frozen 13 of 13;
        working signoff                                                                               capture mode met; record and
                                                                                                      bench fail (known causes)
R47     clean signoff,         +0.949          0         +0.093     --         0         745,762      release 3.3: SIGNOFF PASS (commit
        release bars, views                                                                           4599441); release bars pass; EM on
                                                                                                      sign-off's currents fails as in R41
R48     capture waiver proof   --              --        --         --         --        --           17 of 17 waived faults proved
                                                                                                      redundant; fails on a detected one
D12     density                --              --        --         --         0 main    --           release 3.3: every rule but TM2.c
                                                                                                      (the chip's); figures as D10
D13     kit's extra DRC rules  --              --        --         --         0 extra   --           the whole filled die of release 3.3
                                                                                                      in 32 minutes: no marker
R49     EM solver network      --              --        --         --         --        745,762      solver joins each terminal at 1 mOhm
                                                                                                      to its pin rectangles; listed
                                                                                                      currents exact for that network
R50     EM balanced currents   --              --        --         --         --        745,762      every element under 60% at 1.49x,
                                                                                                      worst 40.4% (VDD Metal1); 4 of 4
                                                                                                      planted failures caught
R51     chain 7 capture test   --              --        --         --         --        --           400 of 400 drawn stuck-at faults
                                                                                                      detected (668 of 668 in a run of
                                                                                                      all); fails on a planted fault
R52     clean signoff,         +0.949          0         +0.0928    --         0         745,762      release 3.4: SIGNOFF PASS (commit
        release bars, views                                                                           79d38ec); balanced EM 40.6%; EM on
                                                                                                      sign-off's currents fails (tool)
R53     EM evidence rerun      --              --        --         --         --        745,762      R43's span fixed: vias from the
                                                                                                      DEF's cuts, 1078.96 to 1138.96,
                                                                                                      cells 0.050 mA; fails on a planted
                                                                                                      missing via
R54     static drop trace      --              --        --         --         --        745,762      balanced drop above sign-off's by
                                                                                                      its 1 mOhm terminal joins: SRAMs
                                                                                                      1.2 to 2.5 mV, cells 0.6 to 1.4;
                                                                                                      same sheet and cut values
R55     global route, eight    +0.19 (flow)    0         --         339        0         709,367      compact derivative: stacked buffers,
        arrangements                                                tracks                            55.95 um channel, reciprocal macros
                                                                                                      flush east; 60 um channel 2,165
                                                                                                      tracks
R56     derivative signoff     +0.662          0         +0.1023    --         0         742,648      SIGNOFF PASS mauke_dct_compact, 30
                                                                                                      (working checkout, commit 85e9ffd);
                                                                                                      EM 37.7%; chain 7 test 399 of 400
D14     derivative density     --              --        --         --         0 main    --           every rule but TopMetal2 (pending)
D15     derivative extra       --              --        --         --         0 extra   --           whole filled die, no marker
        rules, whole die
R57     clean signoff of       +0.949,         0         +0.0928,   --         0         745,762,     release 4.0 (commit 3de366d): SIGNOFF
        both, release bars,    +0.662                    +0.1023                         742,648      PASS 31 and 30, records unchanged;
        views                                                                                         release bars pass; views read back
R58     chain 7 fault proof    --              --        --         --         --        --           derivative's fault 379 detectable;
                                                                                                      bench sends the held request on:
                                                                                                      400 of 400 on both, 668 of 668
R59     derivative clock tree  +0.747          0         +0.0927    --         0         741,190      tree from placement, evened by skew:
                                                                                                      skew 0.400 -> 0.303 ns
D16     derivative density     --              --        --         --         0 main    --           every rule but TopMetal2 (pending)
D17     derivative extra       --              --        --         --         0 extra   --           whole filled die, no marker
        rules, whole die
R60     clean signoff of       +0.949,         0         +0.0928,   --         0         745,762,     release 4.1 (commit a8ae748): SIGNOFF
        both, release bars     +0.747                    +0.0927                         741,190      PASS 31 and 30; release bars pass
R61     RTL: input holds,      --              --        --         --         --        --           three port faults mended; new runs
        combined write, BIST                                                                          fail on the old RTL, pass on the new;
        pins                                                                                          mutant 104 caught by stop_gap
R62     new layouts of both,   +0.479,         0         +0.0756,   --         0         732,916,     releases 3.5 and 4.2 (commit
        hold ECO, clean                                  +0.0903                         731,399      9306a67): SIGNOFF PASS 30 and 30;
        signoff, release bars  +0.489                                                                 derivative's hold ECO +0.0627 ->
                                                                                                      +0.0903 ns; release bars pass 31
                                                                                                      and 31
R63     RTL: BIST result       --              --        --         --         --        --           passed and failed flags, each
        flags                                                                                         synchronized; reset sweep fails 31
                                                                                                      of 94 on the old RTL, 0 on the new
R64     new layouts of both,   +0.826,         0         +0.0850,   --         0         734,407,     releases 3.6 (commit db7a922) and
        clean signoff,         +0.391                    +0.1045                         737,281      4.3 (commit b2411f4): SIGNOFF PASS
        release bars                                                                                  30 and 30; no hold ECO needed;
                                                                                                      release bars pass 31 and 31
======  =====================  ==============  ========  =========  =========  ========  ===========  ===================================

Records: R01 first synthesis, R02 first placement, R03 first routed layout,
R04 first whole sign-off run, R05 second whole sign-off run, R06 grid for
electromigration and the recorded run. R07 repeated R06's run on the same
layout with the stale pending row removed and passed; its report lines are
in ``excerpts/r07_signoff.txt``. R07 paths and clock tree: the worst paths of
each mode and the clock tree of R07's layout, timed again from sign-off's
extraction (``r07_paths_and_clock.rst``). The hand-off views were built from
R07's layout and sign-off outputs; ``excerpts/r07_views.txt`` gives their
timing read-back, the IR drop and electromigration figures, and the checks
seen to fail.

R08 (``r08_closure_run.rst``) rebuilt everything from a clean checkout with
``make signoff`` and passed with the planted faults and the outline goal in.
R09 (``r09_release.rst``) ran the release bars on R08's build, and the
hand-off views were built from it. R10 repeated the release bars on the same
build at commit fafe659, with the project's own density row in
``signoff/pending`` (``excerpts/r10_release.txt``). D01 (``d01_extra_drc.rst``) ran the kit's
extra DRC rules and density rules on the signed-off GDS.

R11 (``r11_eco.rst``) is release 1.1: the ``frame_pred_frame_dct`` change
put into release 1.0's routed layout by a functional ECO with spare cells,
from a clean checkout with ``make signoff``, and its figures recorded in
``signoff.csv``. R12 (``r12_release.rst``) ran the release bars on R11's
build and built the hand-off views from it. D02
(``d02_extra_drc.rst``) ran the kit's extra DRC rules and density rules on
R11's GDS.

R13, R14 and R16 (``r16_metal_eco.rst``) are release 1.2: TOTALS_STABLE
made in metal alone on release 1.1's spare cells, each from a clean checkout
with ``make signoff``. R14 has the spare assignment's fix, R16 also keeps
Metal5 and Via4, and R16's figures are recorded in ``signoff.csv``. R15
(``r15_release.rst``) ran the release bars on R14's build and built the
hand-off views from it, and R17 (``r17_release.rst``) did the same for R16's. ``r13_stage_timing_notes.txt`` finds why release
1.1's ECO stage read timing 0.2 ns better than sign-off, and shows the new
stage procs equal to sign-off on release 1.1's layout.
D03 (``d03_extra_drc.rst``) ran the kit's extra DRC rules on R16's GDS.
``exceptions.rst`` counts the endpoints that each timing exception covers on
R16's layout, by mode, and explains why sign-off's figure rose from 514 to
11,240 after release 1.0.

Release 2.0 is a new layout from the RTL, made for peak power. R18
(``r18_power_before.rst``) splits release 1.2's power at the workload by group
and unit, counts each SRAM's accesses and the flops behind clock gates, and
sets the plan. R19 (``r19_power_steps.rst``) gives power and timing at each
step of the respin and the closure settings that followed from the paths.
R20 (``r20_rtl_check.rst``) and R21 (``r21_em.rst``) are clean sign-off runs
that stopped on the RTL check and on the project's electromigration check.
R22 (``r22_release_2_0.rst``) is the signed-off run of release 2.0, R23 and
R24 (``r23_release.rst``) ran the release bars on its build, and D04
(``d04_extra_drc.rst``) ran the kit's extra DRC rules on its GDS. R26
(``r26_glitch_power.rst``) measured the glitch power that sign-off's
zero-delay figure leaves out, from a run of R22's routed netlist with delays
from its typical extraction.

Release 2.1 is a metal-only grid change on release 2.0's routed database. R25
(``r25_grid_paths.rst``) follows the grid current into the macros on R22's
layout and sets the plan. R27 was the first clean sign-off of the change and failed on the
configuration; R28 (``r28_release_2_1.rst``) is the signed-off run of release
2.1, with the grid before and after, the masks changed and the grid pictures,
and R29 (``r29_release.rst``) ran the release bars and built the views on its
build. D05 (``d05_extra_drc.rst``) ran the kit's extra DRC rules on its GDS.

R30 (``r30_glitch_sources.rst``) traces R26's glitch power to its
structures in R22's routed netlist, splits the accumulator lanes into adder
and operand select, and gives the arrival times behind them, as the basis for
the next release's RTL changes.

Release 3.0 changes the RTL to take out glitch power. R31
(``r31_glitch_method.rst``) adds a measurement of a synthesized netlist, with
a wire load model and an ideal clock network, and a second window, gives
release 2.1's glitch power in both windows as the release's starting point
and the synthesized baseline that each RTL change is compared with, and
bounds what the simulator's rejection of short pulses leaves out.

R32 (``r32_glitch_steps.rst``) measures each step of the transforms' change
in R26's window, on its own layout, and two further attempts at the 12% glitch
share. R33 (``r33_release_3_0.rst``) is the signed-off run of release 3.0. R34
(``r34_glitch_release_3_0.rst``) measures its glitch power in both windows
beside release 2.1's and checks the grid at the power with delays, and D06
(``d06_extra_drc.rst``) runs the kit's extra DRC rules on its GDS. R35
(``r35_release.rst``) signs it off again at the grid basis of its own glitch
share, with the release bars and the views on the same build.

Release 3.1 adds fill to release 3.0's GDS. R36 (``r36_fill_timing.rst``)
measures timing, the clock tree and power with the fill extracted in, beside
sign-off's. R37 was a first clean sign-off of the fill stage, whose gap fill
the review and D08's first attempt then found too narrow in places, so it has
a row here and no record of its own. D07 (``d07_density.rst``) records the
fill and runs the kit's density rules through sign-off's density
configuration. R38 (``r38_release_3_1.rst``) is the signed-off run of release
3.1, with the release bars and the views on the same build, and D08
(``d08_extra_drc_whole_die.rst``) runs the kit's extra rules on the whole
filled die.

Release 3.2 refills the rows. D09 (``d09_row_filler.rst``) measures the
library's fill and decap cells from the kit's GDS, works out what each choice
of filler would give, and runs the kit's main DRC rules on every decap beside
every row cell. R39 (``r39_row_filler_eco.rst``) records the row filler ECO,
a sign-off run of the working build and the electromigration finding, D10
(``d10_density.rst``) the kit's density rules on the result, and R40
(``r40_fill_timing.rst``) its timing and power with the fill. R41
(``r41_release_3_2.rst``) is the signed-off run of release 3.2, and D11
(``d11_extra_drc_whole_die.rst``) runs the kit's extra rules on its whole
filled die.

Release 3.3 gives the clock gates ``scan_en`` alone as test enable, in metal.
R42 (``r42_test_enable_record.rst``) finds by query what makes the test enable
and what ``test_mode`` still does. R43 (``r43_em_network.rst``) lists the grid
solver's network at the worst electromigration segment. R44
(``r44_capture_test.rst``) is the capture test before and after, R45
(``r45_equivalence.rst``) the equivalence of the routed netlist, and R48
(``r48_capture_waiver_proof.rst``) the proof of the capture test's waivers.
R46 (``r46_test_enable_eco.rst``) records the ECO stage, its masks and a
working sign-off, with the capture mode's paths in ``r46_capture_paths.txt``.
R47 (``r47_release_3_3.rst``) is the signed-off run of release 3.3, and D12
(``d12_density.rst``) and D13 (``d13_extra_drc_whole_die.rst``) run the kit's
density and extra rules on its filled GDS.

Release 3.4 gives the grid's electromigration a figure from currents that
balance, and tests chain 7's capture. R49 (``r49_em_solver_network.rst``)
rebuilds the grid solver's network from sign-off's own settings and finds
why its currents do not balance. R50 (``r50_em_balanced.rst``) is the first
run of the balanced check on release 3.3's layout, with its comparison
against sign-off's currents and the grid model's. R51
(``r51_ring_capture_test.rst``) is the gate-level test of chain 7's capture,
and R52 (``r52_release_3_4.rst``) the signed-off run of release 3.4.

Release 4.0 takes up findings of the release 3.4 review. R53
(``r53_em_evidence_rerun.txt``, with a dated note at the end of R43's record)
reruns R43's evidence with the rail's vias taken from the DEF. R54
(``r54_drop_trace.rst``) traces the balanced network's higher static drop
to the terminal connections of sign-off's network.

R55 (``r55_compact_floorplan.rst``) judges eight arrangements of the compact
derivative at placement and global route, R56 (``r56_compact_signoff.rst``)
is its grid, closure and sign-off in the working checkout, and D14 and D15
its density and whole-die runs.
R57 (``r57_release_4_0.rst``) signs off both configurations from clean clones.

Release 4.1 closes two open items of the derivative. R58
(``r58_chain7_proof.rst``) proves the derivative's chain 7 miss
detectable, and the bench gains the frame that shows it. R59
(``r59_clock_tree.rst``) traces the derivative's clock spread and setup
loss to the tree builder's timing-driven choices and the global route
repair, and builds the tree from placement, evened out by skew. D16
(``d16_compact_density.rst``) and D17 (``d17_compact_whole_die.rst``) run
the kit's density and extra rules on the new filled GDS, and R60
(``r60_release_4_1.rst``) signs off both configurations from clean clones.

Releases 3.5 and 4.2 mend three faults at the block's ports. R61
(``r61_input_hold.rst``) records the causes, the fixes and the new runs of
the second testbench, each shown failing on the RTL before the change. R62
(``r62_release_3_5_4_2.rst``) lays both outlines out again, develops the
derivative's hold ECO on the trial layout and signs off both configurations
from clean clones, with their density, whole-die, fill timing, release bar
and view runs.

R63 (``r63_bist_result_flags.rst``) gives the core's BIST result to the
ring node as two flags, each on its own synchronizer, so that no core reset
makes a failing run read as passed, and sweeps a core reset across their
crossing in the second testbench. R64 (``r64_release_3_6_4_3.rst``) lays
both outlines out again, finds that the derivative needs no hold ECO, and
signs off both configurations from clean clones, with their capture test
reruns, density, whole-die, fill timing, release bar and view runs.
