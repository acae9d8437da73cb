Design review
=============

The plan was reviewed twice by reviewers who had only the requirements and
the plan, and its change for release 1.1 once more by a reviewer who had only
the requirements, the specification and the change. Each finding below has a failing case, the fix that the plan took
(or the reason for none), and the test or run that covers it. Runs named
``test=...`` are runs of the top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Macro clocks on the path's gated clock stop while the path is idle, so
       matrix loads, the first write after a pause, the last read-out and a
       BIST run on an idle block hit a stopped macro and are lost silently.
     - Macro clock pins are never gated. MEN alone keeps an idle macro
       quiet; only datapath flops sit behind the path gates.
     - ``test=bist`` (matrix load and BIST on an idle block, then a coded
       picture checked against the model)
   * - R2
     - high
     - Settings and matrices had no instant at which they could switch, and
       a picture's totals were final only after the next picture started.
     - Settings are double-buffered and each macroblock carries its bank
       index. The stop halts the input at a picture boundary, drains, freezes
       the totals and raises DRAINED. Matrix writes are accepted only then.
     - ``test=pictures`` (settings and matrices changed through the stop,
       totals per picture; matrix write outside the drained state sets
       ERR_MATRIX)
   * - R3
     - high
     - A reset of one domain left the ring and the core disagreeing, so half
       a matrix was applied or zeros were written.
     - One owning domain per register, held data without reset, each side
       waits for the other's handshake line after its reset, and the core
       answers a request that survives its reset with an abort. The core
       leaves reset stopped.
     - ``test=reset_core``, ``test=reset_ring``, ``test=reset_both``,
       ``test=reset_cdc``
   * - R4
     - high
     - The reciprocal macros fitted in neither band and the south-west pair
       blocked the south band.
     - Transposes in the edge rows, reciprocals east of the keep-out, a
       72 um buffer channel, 320 um of the north edge left for pins. The
       floorplan script stops when a row does not fit.
     - The CI floorplan check and the first placement's picture and
       congestion map in the run records
   * - R5
     - medium
     - Write-side hold into the macros (0.85 to 1.03 ns at the slow corner)
       would need 1,000 to 3,000 delay cells.
     - Macro clock pins hang on a branch about 0.8 ns ahead of the register
       sinks, and hold is repaired at every corner.
     - Routed timing at every corner, with a run record of the macro paths
   * - R6
     - medium
     - The packer could not place slice headers or reset its DC predictor.
     - ``lvl_slice_first`` and ``lvl_pic_first`` go with the first beat of
       each macroblock.
     - Every testbench run compares both flags with the model
   * - R7
     - medium
     - A BIST start in mid-macroblock changed BIST_EN under live accesses and
       left every reciprocal at 0 without an error.
     - BIST starts only in the drained state, MEN and BIST_MEN are low for
       two cycles around each BIST_EN change, and the matrices-valid bit
       blocks admission until a reload.
     - ``test=pictures`` (BIST_START outside the drained state sets
       ERR_BIST), ``test=bist`` (a picture after BIST without reload is not
       admitted)
   * - R8
     - medium
     - Reset synchronizers on scan chains reset every core flop during shift.
     - With ``test_mode`` high the flops take their resets from the ports,
       and the shift mode holds both resets inactive by case analysis.
     - The scan shift simulation through every chain
   * - R9
     - low
     - One bubble at admission, or a drain inside the measurement, fails the
       throughput goal, which allows 0.64 cycles over 512.
     - The figure is measured within one picture after the pipeline has
       filled, with ``lvl_ready`` high, and admission adds no bubble.
     - ``test=workload`` and its ``FIGURE cycles_per_mb`` line
   * - R10
     - low
     - An interleaved input word layout breaks the reader's rate.
     - The input is block-planar, four samples of one component and line a
       word.
     - The model and the testbench stimulus
   * - R11
     - low
     - The stock grid gave about 38 mV at 1.25 times peak power against
       24 mV allowed, and the power estimate was low.
     - A first grid of TopMetal1 4 um at 60 um and Metal5 2 um at 40 um per
       rail; 80 to 90 mW estimated.
     - Sign-off's IR check fed at the ten pads, and the project's
       electromigration script
   * - U1
     - none
     - ``ROW_BITS`` could be set to reach a size.
     - Not changed. It is chosen by cell count within 13 to 16, every value
       meets the stated DCT accuracy, and no logic is added for size.
     - The accuracy table of the plan and the synthesis run records
   * - U2
     - none
     - The IR limit might depend on the corner of the power run.
     - Not changed. In percent of the supply the drop hardly depends on the
       corner; the limit stays 1.6% at sign-off's power run.
     - Sign-off's IR check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - With a stop pending, macroblocks of the next picture were already in
       the macroblock buffers when drained was raised, and a BIST run
       overwrote them. After the reload they were coded from BIST data.
     - The input takes no picture-start first beat while a stop is pending,
       and no first beat after a picture-end macroblock. The drained state
       requires both macroblock buffers to be empty.
     - ``test=bist`` (stop while the next picture waits, BIST, reload,
       release, next picture checked against the model)
   * - S2
     - high
     - The block order on ``lvl_*`` was open, and processing order would swap
       Cb1 and Cr0 against MPEG-2's 4:2:2 order.
     - Both paths process and the read-out sends Y0, Y1, Y2, Y3, Cb0, Cr0,
       Cb1, Cr1, and the plan defines the 0 and 1 chroma blocks for both
       dct_types.
     - Every testbench run (the model uses the same order)
   * - S3
     - medium
     - After a core reset in mid-picture, the rest of the picture was coded
       with reset settings and a misaligned macroblock.
     - After a core reset the input discards beats until a picture-start
       first beat, which waits for release.
     - ``test=reset_core``
   * - S4
     - medium
     - A stop never completed after the last picture of a sequence.
     - A picture-end flag (``pp_pic_last``) on the first beat of the last
       macroblock parks the input, so the stop completes once that picture
       has been read out.
     - ``test=stop_last``
   * - S5
     - medium
     - Two readings of the per-scan totals gave opposite advice.
     - Each total adds the cheaper path under that scan, ties to frame, with
       the predictors of the path actually chosen.
     - Every picture's totals compared with the model in ``test=pictures``

Closure
-------

After the first signed-off run (R07), a read of the constraints, floorplan,
grid scripts and run records found the gaps C1 to C7 below in verification
and record, none in the design. A read of release 1.0 found C8 and C9. Each
is closed by the run or check named.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - low
     - The frozen outline stood only in the floorplan script and the README,
       so a later run could change the die unnoticed.
     - The locked limits carry the outline as a goal on ``die_area_um2``
       (2,986,000 to 2,987,400 um2).
     - The goals check of every whole sign-off run
   * - C2
     - high
     - No run ever saw BIST fail. A BIST that skipped one macro's compare
       still passed (mutant 12, the field reciprocal memory's BIST read
       enable stuck at 0).
     - The simulations use the project's SRAM models, which take a planted
       stuck cell, address-decoder or coupling fault. The bist run plants
       faults in each of the twelve macros in turn and checks BIST_FAIL, the
       status and the pins, then a fault-free pass.
     - ``test=bist`` on the RTL and on the synthesized and final netlists
       (gatesim); ``make sim-models`` compares the models with the kit's
   * - C3
     - medium
     - Two more survivors were not analysed. One (the field reader's idle
       flag) admits back-to-back macroblocks 513 cycles apart, which the
       workload run printed but did not judge.
     - The workload run fails unless macroblocks 2 to 95 are exactly 512
       cycles apart. The frame transpose's context mutant and the
       reciprocal capture mutant are proved to change no port.
     - ``test=workload``; the test plan's Mutants section and ``make
       formal``
   * - C4
     - medium
     - The scan shift simulation, the four-state reset simulation and the
       electromigration script had never been seen to fail.
     - Planted faults in copies of the layout: a scan enable tied low, a
       fill count without reset, a VSS strap at half width.
     - The faults check of every sign-off run (the grid fault at the
       release, since it reads the currents of the run before)
   * - C5
     - low
     - No worst path or clock tree figure of the signed-off layout was on
       record, and sign-off's clock figures count the registers alone.
     - ``make timing-record`` times each mode and corner with sign-off's
       extraction and measures insertion, skew and the macro branch's lead.
     - ``runs/r07_paths_and_clock.rst``
   * - C6
     - low
     - The kit's extra DRC rules had not run on any layout.
     - One run of the full deck on the signed-off GDS.
     - The DRC record in ``runs/``
   * - C7
     - low
     - ``make ci`` ended with a fixed "9 passed" line whatever it ran.
     - It prints the steps that ran, and the one that failed.
     - CI log
   * - C8
     - medium
     - Every mode held ``scan_en`` by case analysis, so its own net, from the
       port to every scan flop's scan enable, was never timed, and chain 7
       had no budget for it on ``ring_clk``.
     - The shift mode leaves ``scan_en`` free, so shift, capture at 50 ns and
       the scan enable net are all timed, with its 20 ns budget against both
       clocks. The hand-off SDC and the integration notes follow.
     - Sign-off's timing of the shift mode (run R11), the views' read-back
       (run R12)
   * - C9
     - low
     - The README called the layout "routed, filled", but the block carries
       filler cells only and no metal fill.
     - The README and the tools notes say filler cells, no metal fill.
     - README

Release 1.1 review
------------------

The change that adds ``frame_pred_frame_dct`` was reviewed with concrete
cases: a write in mid-picture, a picture-start macroblock admitted in the
cycle of the write, a stop pending, BIST after such a picture, and a core
reset between pictures and in mid-picture. All five behave as specified. The
review also found that two settings banks suffice for one-macroblock pictures
with the bit alternating, since a bank is overwritten only after the
macroblock two before it has been read out. The RTL took no change from the
findings below; the specification did.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - N1
     - high
     - The level stream does not say whether a picture was coded with
       ``frame_pred_frame_dct``, and admission is invisible at the ports, so
       a host that writes the bit at the wrong moment (a STOP while the next
       picture's first macroblock is already buffered) and a packer that
       writes the picture header from it disagree with the block.
     - No port is added, since the ECO keeps the ports of release 1.0. The
       interface note gives the port-level window in which a write reaches
       picture P, and the drained state as the always-safe case; the packer
       takes the settings from the host, as for the other settings.
     - ``test=pictures`` (writes inside the window in mid-picture, and in
       the drained state, each picture checked against the model)
   * - N2
     - medium
     - "After the write completes" was undefined at the ports: the core
       performs the write several ``ring_clk`` cycles before the host sees
       the response.
     - Defined as the cycle in which the core performs the write, with the
       window of N1 stated in port terms and one set of settings for every
       macroblock of a picture.
     - ``test=pictures``
   * - N3
     - medium
     - TOTAL_* can't be paired with the setting that produced them, since
       ACTIVE_SETTINGS already shows the next picture when they change.
     - No register is added (smallest change). The interface note states
       that the host pairs the totals with the settings it wrote for the
       picture, and how to read them consistently.
     - ``test=pictures`` (totals of pictures with the bit set and clear,
       read in the drained state and checked against the model)
   * - N4
     - medium
     - The change had no model or bench part, and a settings vector held in
       five bits anywhere would drop the new bit without an error.
     - The model, the cases and the bench follow the specification. Every
       unit carries the settings as the package's structure type, so no
       width is written out.
     - ``test=pictures`` (macroblocks where field would win, coded with the
       bit set and clear), ``make test-model``
   * - N5
     - low
     - After a core reset NEXT_SETTINGS reads 0, so a host that only
       rewrites MATRIX_VALID codes the next film picture with field DCT
       allowed.
     - The plan states that the host writes NEXT_SETTINGS again after a core
       reset.
     - ``test=reset_core`` (NEXT_SETTINGS reads 0 after the reset)
   * - N6
     - low
     - Release 1.0 ignored bit 5, and no rule said what unlisted bits read or
       what writes to read-only registers do.
     - Unlisted bits read 0 and must be written 0; writes to read-only
       registers do nothing; the compatibility note for bit 5 is in the
       interface note.
     - ``test=pictures`` (0xFFFF written to NEXT_SETTINGS reads back 0x003F)
   * - N7
     - low
     - A read of ACTIVE_SETTINGS in the cycle of a picture-start admission
       had no stated result.
     - The interface note states that it returns the settings from before
       the admission (the read value is taken from the bank index of that
       cycle).
     - Not tested at the ports, since admission is not visible there; the
       statement rests on the read path of the control unit
   * - N8
     - low
     - Older than the change: the halves of a total can come from two
       pictures, and a macroblock without the picture-start flag after a
       picture end keeps the previous bank.
     - The interface note states both, and how the host reads the totals
       consistently.
     - Not tested; both follow from the register and bank rules that the
       other runs cover

Release 1.2 review
------------------

The change that lets the host read the totals while pictures run was reviewed
with the requirements, the specification and the change alone, with concrete
cases: a picture end between the first and the last total read, in the cycle
of the arm, and in the cycle of the STATUS read or of a total read; a core
reset between the reads and during a transfer; a ring reset during the
sequence; reads in the drained state, a stop that completes with a picture
open, BIST, and a picture without macroblocks. The flag caught every set of
reads that a load or a core reset interrupted in all of them. The load strobe
equals the load enable of the totals, including the test for a non-zero
macroblock count, so the ECO can take that enable from the routed netlist.
The first version of the change named the bit TOTALS_UPDATED, set by the
load and by a core reset; T3 turned its sense round before any layout work.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - T1
     - medium
     - A stop that completes with a picture open closes it in the first
       cycle in which DRAINED reads 1. A STATUS read performed in that cycle
       returns DRAINED 1 before the load, so a host that takes the drained
       state as final reads the previous picture's totals.
     - The interface note states that the totals are final for every access
       after the one that returned DRAINED 1, and that the host starts the
       sequence after such a read.
     - ``test=pictures`` (sequence after a completed stop, checked against
       the model)
   * - T2
     - low
     - The plan put the picture end at the decision of a picture-end
       macroblock and before that of a picture-start macroblock, while the
       totals load six and two cycles after those decisions.
     - The plan gives the three instants at which a picture is closed.
     - ``test=pictures`` (reads placed around each load)
   * - T3
     - medium
     - STATUS read 0x0601 after a core reset, and bit 10 stayed 1 for host
       code that never writes CONTROL[5], so a release 1.1 check of
       ``STATUS == 0x0201`` failed.
     - The bit's sense is turned round: TOTALS_STABLE is set by TOTALS_ARM
       and cleared by a load or a core reset, and the host repeats on 0.
       STATUS reads 0x0201 after a core reset as before, and the register
       still resets to 0, as the spare flops do.
     - ``test=reset_core`` (STATUS after a core reset)
   * - T4
     - low
     - "A second pass nearly always succeeds" gave no rule that a bench
       could check, and one-macroblock pictures load faster than a pass.
     - The interface note states the rule (two passes shorter than the
       shortest time between loads) and the drained state for streams of
       very short pictures.
     - ``test=pictures`` (full-rate pictures, every flagged set repeated)
   * - T5
     - low
     - After a core reset the sequence accepts all-zero totals.
     - The interface note states that TOTAL_MBS is 0 until the first load
       after a core reset.
     - ``test=reset_core``
   * - T6
     - low
     - The text did not say which picture accepted totals belong to.
     - The interface note states that they belong to the last picture with a
       macroblock closed before TOTALS_ARM was performed, and that a core
       reset also clears the flag.
     - ``test=pictures`` (every accepted set equals one picture of the
       model)

Release 2.0 review
------------------

The power changes of release 2.0 were reviewed with the requirements, the
specification and a description of the change alone: the reciprocal memory
read once for four coefficients, the level buffers written once for two
levels, and clock gates in front of the units that ran on the free clock.
The cases worked were back-pressure from the packer at each gated point,
settings and matrices changing between pictures, BIST after a run and a run
after BIST, a core reset in mid-macroblock, a ring reset alone, MATRIX reads
and writes between pictures, the first macroblock after a reset, and the
enable timing of a gate at 142 MHz at the slow corner. The memory changes
passed every case: each group of four coefficients shares one word and the
capture register holds it until the fourth has used it, and every level word
is written whole no later than before. The four findings are all on the
clock gates.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - high
     - With the request synchronizer behind the control unit's gate, an idle
       core never sees a ring request, since only the synchronizer's own
       output could open the gate, and every access is retried for ever. A
       ring reset alone while ``hs_ack`` is high leaves it high in the same
       way, and a reset term taken from the raw ``rst_n`` stops the reset
       synchronizer.
     - Synchronizers, and every register that samples a port or the other
       clock every cycle, stay on the free clock. The control gate opens with
       the synchronized request, any handshake state but idle, a command
       pulse and ``in_reset``, a flop set by the synchronized core reset.
     - ``test=reset_ring``, ``reset_cdc``, ``reset_core``; gate unit bench
       (all outputs against an all-open copy); second bench, ``ring_reset``
       (ring resets alone in mid-traffic); every run's matrix loads in the
       drained state, where the control gate is closed until a request
   * - P2
     - medium
     - A register that is assigned every cycle, such as ``lvl_valid``, also
       changes when it clears. An enable built from the incoming beat alone
       leaves ``lvl_valid`` high after ``lvl_ready`` falls, and the packer
       sees more than four beats.
     - A register's own clearing counts as a load condition (the read-out's
       enable includes ``lvl_valid``). The plan's gate table gives every
       gate's enable terms and why they cover each load.
     - ``test=backpressure``; gate unit bench (outputs compared in every
       cycle through stalls); second bench, ``ready_points`` (stalls after
       chosen beats of every macroblock)
   * - P3
     - medium
     - Every register keeps its own load enable, so a gate enable stuck at 1
       changes no output and no testbench run can fail on it. In scan capture
       ``test_mode`` opens every gate, so a gate enable stuck at 0 is not
       seen by scan either.
     - Each gate's open share at full rate is given in the plan, and the gate
       unit bench fails if a gate never closes. No observation flop was
       added for the enables: the project has no ATPG of its own, and the
       gap in scan coverage is listed in the integration notes.
     - gate unit bench and the second bench's ``gates`` run (open share of
       every gate against its bound, all gates open with ``test_mode`` or
       ``scan_en``); integration notes, section Test
   * - P4
     - low
     - The change note gave under 7% of cycles for all gated units; at full
       rate the read-out and the level capture load in half of all cycles,
       the input and the buffer ports in a quarter, and the transpose's read
       capture in every cycle.
     - The open shares are measured and listed per gate. The transpose
       wrapper's read capture stays on the free clock, since its gate would
       never close.
     - gate unit bench (open share of every gate)

Release 2.1 review
------------------

The grid change of release 2.1 (the north VSS bar and the Metal5 bridges of
the transpose macros) was reviewed with the requirements, the plan and the
change alone, with the grid current reports before and after it. The cases
worked were both transpose macros net by net, the current around the keep-out,
the south pads and the VDD bus, Metal5 tracks at the macros' pin edges, the
layer rules (TopMetal2 untouched, TM2.bR, TopMetal1 width, spacing and slits,
Metal5 spacing to the other net), the signal nets that the ECO would route
again, and the report's figures. The bar and the bridges touch no other-net
shape and no signal wire, leave nothing floating, and keep the keep-out free.
The five findings are on what the change moves elsewhere and on the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - medium
     - The bar also feeds every VSS strap north of the keep-out from the
       north VSS pad at 1/2, whose current rises from 13.9 to 23.7 mA at 1.25
       times peak, 36% of the rail (the largest pad before carried 23%). The
       block's IR check feeds ideal pads, so the chip's tap and ring at that
       pad see the rise and nothing tells the integrator.
     - The integration notes give every pad's current after the change and
       name that pad's share, for the chip's own IR and electromigration
       check of its taps.
     - integration notes, section Supply (pad table from run R28's grid
       analysis, ``make views``)
   * - G2
     - medium
     - The change came with electromigration figures only; static IR drop
       per rail after the change, and at the cells near the removed via
       stacks, was not shown.
     - IR drop is measured by sign-off on the changed layout and given per
       rail beside release 2.0's, which is the release's target.
     - run R28 (sign-off's IR check); README targets table
   * - G3
     - low
     - The four VDD rail via stacks removed under the bar were the nearest
       feeds of the clock roots ``clkbuf_0_clk`` and ``clk_macro_root`` and
       of ``input6950``, whose rail is now fed from one end over 122 um.
     - None needed: sign-off's grid analysis gives these cells 2.2 mV of VDD
       drop at peak after the change (run R28) against 3.0 to 3.4 mV in
       release 2.0 (run R22).
     - runs R22 and R28 (``ir/VDD.voltage.csv`` of sign-off)
   * - G4
     - low
     - The change note said the transpose macros' supply no longer crosses
       the core rows. The frame macro's VDD bridge carries 2.2 of its 3.8 mA;
       the rest still comes through the rows, where the nearest VDD rail
       reads 39.7% (from 49.6%).
     - The plan says so. No second VDD bridge was added, since that rail is
       well under the 60% aim.
     - plan, section Power grid; run R28 (worst element per layer)
   * - G5
     - low
     - The plan and the grid script's comment quoted run R21's 56.04% at
       peak, while the database changed is R22's, at 69.7% at 1.25 times
       peak.
     - Both quote R22's figure.
     - plan, section Power grid; ``flow/hooks/post_pdn.tcl``

Release 3.0 review
------------------

The transforms' new structure (operand registers, mirrored-input pairs, clock
gates and hold registers) was reviewed with the requirements, the plan and the
change alone. The cases worked were an adder with one operand late, the first
and last element of a row and of a column with rows back to back, the first
row of a macroblock, negative coefficients and every width against the worst
inputs (also at ``ROW_BITS`` 14 and 16), the reciprocal load and the
quantizer, scan capture through the new registers with every gate open, and a
core reset at 24 phases of a row. Levels, ``ROW_BITS``, the 512-cycle
macroblock and the 11-cycle latency hold, and the unit, top and second
testbenches passed on the change. The findings are on gate transparency, two
late adder inputs and the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - medium
     - The accumulators and operand registers keep no load condition of their
       own. A probe raised ``test_en`` after a row's last add and before the
       next row's operands loaded: each accumulator added its held operand
       once more, and 2 to 8 values of that row were wrong in both
       transforms. With ``test_en`` steady at 0 or 1 the outputs were exact.
     - No RTL change: ``test_mode`` and ``scan_en`` change only on a drained
       block, and the next row restarts every accumulator. The plan states
       the condition, and the gate table's accumulator row no longer claims
       a zero operand in every case. A load condition on the accumulators
       would cost about 416 multiplexer bits a path.
     - plan, section Clock gating; gate unit bench (test enables steady);
       second testbench, gates run (test enables on the drained block)
   * - P2
     - low
     - Two adder inputs can still arrive late: frequency 4's sign is applied
       after its register through a buffer tree to 24 or 28 bits, and the
       row start select drives the base multiplexers of all eight
       accumulators and falls on the edge of a row's second add.
     - Kept, since each touches one or two of four adds a row. The comment
       says so, and run R32 compares frequency 4's adder with frequency 0's.
     - run R32 (power by step)
   * - P3
     - low
     - With rows back to back, frequency 4 leaves on exactly the edge where
       the next row's first add overwrites the accumulators, while the
       comment spoke of four spare cycles.
     - The comment says that no stage may be put between the accumulators
       and the output register.
     - DCT unit bench (back-to-back rows, latency 11)
   * - P4
     - low
     - The gate table gave the accumulator gate the pair stage's enable.
     - The row names the operand stage.
     - plan, section Clock gating
   * - P5
     - low
     - A comment still spoke of 2896 times the sum after the shared operand
       was trimmed to 181 times it, and ``dc_negate`` named frequency 4's
       sign.
     - Comment corrected, signal renamed ``shared_negate``.
     - DCT unit bench
   * - P6
     - low
     - The plan's step table mixed flops per path and for both paths and gave
       no figure for the pairs step.
     - Every step is given per path: +35, +127 and -104 flops, the trimmed
       operand -8, in all +50 flops and 10 gates a path.
     - plan, section Glitch power; synthesis (5,717 flops against 5,616)
   * - P7
     - low
     - The unit note did not list the transforms' ``test_en`` or their
       unreset control flops, and the gate table did not say that the new
       gates sit behind the path's gate.
     - Both documents say so.
     - unit note, sections Conventions and the transforms; plan, section
       Clock gating
   * - P8
     - low
     - The RTL commits also changed the second testbench's gate list and
       bounds, a bench that the requirements want from someone other than
       the RTL's author.
     - The review checked the bounds against the bench's own rule (the gate
       unit bench's share plus 15 points, 50% and 12.5% measured) and found
       them right. No other line of that bench changed.
     - gate unit bench (shares); second testbench, gates run

Release 3.1 review
------------------

The fill stage was reviewed once, by a reviewer who had only the
requirements, the plan with its new Fill section, the stage's scripts and the
kit's fill generators and rules, and who worked each case on a trial output of
the stage with its own measurements and the kit's decks: fill beside a
TopMetal1 strap and a via stack over a macro, at an edge pin and at the pads,
a density window half over the keep-out, on Metal5 beside a transpose macro's
pin fanout, a long TopMetal1 fill line, the chip's TopMetal2 across the block
and the spare cells of a later metal-only change. The TopMetal1 fill keeps
3 um from straps and pads (the nearest pad is 7.9 um away), no fill touches a
via, the nearest Metal2 fill to an edge pin is 3.0 um away and no TopMetal1
fill line is longer than 10 um. The findings are below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - high
     - The plan said that the block meets the kit's density rules on its own.
       The kit's deck flags global Activ (30.2% against 35%), four Activ
       windows that take in part of the keep-out (21.0 to 22.8% against 25%)
       and TopMetal2 (0% against 25%).
     - The plan says which rules the block alone does not meet and why; each
       stands in ``signoff/pending`` with its figure, and the integration
       notes tell the chip's fill step what to do.
     - run D07 (the density configuration)
   * - F2
     - high
     - The gap pass drew pieces whose corners touched after the opening, with
       necks under the kit's 1 um fill width (3,337 M2Fil.a1 markers on
       Metal2, 894, 655 and 142 on Metal3 to Metal5).
     - Such pieces are dropped, and the pass fails if any piece breaks the
       fill width, the fill space or the space to metal.
     - run D08 (the kit's extra rules on the whole die); the stage's own
       checks in every run
   * - F3
     - medium
     - Nothing in the flow checked the fill against the kit's fill rules
       other than sign-off's main deck, and the tiled extra rules read the
       unfilled GDS.
     - The gap pass checks its own pieces; the kit's extra rules, which check
       the fill rules, run on the whole filled die through sign-off, and the
       tiled run reads the filled GDS.
     - run D08
   * - F4
     - high
     - Fill is in neither sign-off's timing nor the hand-off SPEF, and the gap
       pass puts fill 0.42 um from signal and clock wires.
     - Run R36 extracts the layout with its fill, taken as grounded, and
       times every mode and corner, the clock tree and the power against the
       release's targets. The grid basis is raised by the fill's power.
     - run R36
   * - F5
     - medium
     - The stage read only the flow's results and required release 3.0's DEF,
       so it could not run after a metal-only change, as the plan said.
     - ``make layout`` checks release 3.0's DEF before the stage runs; the
       stage takes any routed DEF and GDS.
     - ``make fill`` with ``FILL_SOURCE_DEF`` and ``FILL_SOURCE_GDS``
   * - F6
     - low
     - Nothing showed that only fill shapes were added to the GDS.
     - The merge reads its GDS back and fails if, without the fill, it
       differs from the routed GDS.
     - every run of the stage
   * - F7
     - low
     - Metal2 has little margin in windows near the keep-out.
     - The density table of run D07 gives each layer's lowest window.
     - run D07
   * - F8
     - low
     - The plan gave 3.5 um metal squares for all layers; Metal3 to Metal5
       get 4 um squares.
     - Plan corrected.
     - plan, section Fill
   * - F9
     - low
     - The block's drawn shapes reach the keep-out's edge (cells to 0.08 um,
       TopMetal1 straps to 0.37 um), so the 2 um fill margin is not what
       protects the monitor.
     - The integration notes ask the monitor's layout to keep the kit's
       spacing from the keep-out's edge.
     - integration notes, section Fill
   * - F10
     - low
     - The abstract's obstructions followed the drawn metal with gaps that the
       GDS now fills, so a chip router could route into fill.
     - The abstract blocks Metal1 to TopMetal1 over the whole die except the
       keep-out and 3 um round each pin, and its rule checks that.
     - ``make views``

Release 3.2 review
------------------

The row filler ECO was reviewed once, by a fresh reviewer who had only the
requirements, the plan's sections Fill and Row filler cells, the stage's
script and make rules, and the kit's rules, LEF and Liberty. Each case was
worked on the built result of the ECO (the rows variant's final DEF, netlist
and GDS, its report, and the filled GDS) against release 3.1's final DEF and
GDS. Spacing was measured with KLayout on the filled GDS, with the Metal1 of
both sides cut 0.22 um away from every row boundary as the stage does, and
crops of 14 to 18 um were run through the kit's main deck (without its extra
rules and density). On every crop the markers lie at the cut edges only; a
Metal1 box drawn 0.1 um from a decap finger in one crop gave two M1.b
markers, so the crops do catch a fault. The stage's report was reproduced
exactly by a copy of the stage run on release 3.1's DEF.

The result reviewed is the stage's first run, with the row numbers that R5
corrected. It holds 32,425 ``sg13g2_decap_4`` and 61,653 ``sg13g2_decap_8``,
all in the row's orientation (R0 or MX), and 6,186 ``sg13g2_fill_1`` and
4,530 ``sg13g2_fill_2``. Global Activ is 37.16%, Metal1 with its fill
38.76% and GatPoly with its fill 23.29%.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - LVS with decaps. Each ``sg13g2_decap_4`` holds one NMOS (0.42/1.0 um,
       gate on VDD, source, drain and bulk on VSS) and one PMOS (1.0/1.0 um,
       gate on VSS), and ``sg13g2_decap_8`` holds two fingers of each. The
       layout thus gains 188,156 MOS devices. The routed netlist is the same
       file as release 3.1's (same MD5) and names no decap, so an LVS whose
       schematic comes from it will find 94,078 cells with no counterpart.
       In release 3.1 the omission did no harm, because fill cells hold no
       device. In the DEF every decap and fill cell has its VDD and VSS pins
       on the nets VDD and VSS (all 104,794 checked after reading the DEF,
       for example ``ROWDECAP_322_2057``), but only through the special
       nets' ``( * VDD )`` and ``( * VSS )`` wildcards.
     - Sign-off's LVS compares each instance's pins with the DEF, which
       holds every decap, and takes the kit's cells as right. The hand-off
       netlists ``mauke_dct.v`` and ``mauke_dct.pg.v`` are written from the
       DEF with every cell, and the second with the supply pins, so they hold
       the decaps. The plan and the integration notes now say which netlist
       is for LVS and which for timing and equivalence.
     - sign-off's LVS and the views of run R41
   * - R2
     - low
     - Leakage by corner. From the row filler report and the kit's Liberty,
       the decaps add 0.0616 mW at typical (1.2 V, 25 C), as the plan says,
       but 0.0154 mW at slow (1.08 V, 125 C) and 0.229 mW at fast (1.32 V,
       -40 C). The decaps' Liberty leakage rises with voltage and not with
       temperature (98.6, 395.6 and 1,468.6 pW for ``sg13g2_decap_4``), so
       the slow corner is not their worst case.
     - The integration notes give the leakage at all three corners, the fast
       one as the worst.
     - Liberty sums above
   * - R3
     - low
     - The stage's checks. The run refused no decap place, so its spacing
       check was never seen to refuse one. The area check cannot fail,
       because each run is refilled to its exact width. A copy of the stage
       on release 3.1's DEF gave the same report at 0.22 um, and at 0.24 um
       it refused 187 places and placed 104,793 cells, so the check works.
       Nothing measures the placed decaps afterwards.
     - No change to the stage, whose spacing test is the one that chose the
       places. Run R39 records the stage at 0.5 um (43,546 places refused)
       beside this review's 0.24 um run. The placed decaps are measured by
       sign-off's routing check and the kit's main DRC rules on the whole
       filled die.
     - runs R39 and R41
   * - R4
     - low
     - The start database. The plan says that the stage runs after the DEF
       is checked against run R33's SHA-256. The make rules of the ECO hold
       no such check. They key the stage's stamp on the final database and
       SDC only.
     - The plan says that ``make layout`` makes the check before it runs
       ``make rows``, and that ``make rows`` alone takes the flow's database
       as it stands. ``make layout`` also checks the ECO's own DEF against
       release 3.2's SHA-256.
     - ``make layout`` in run R41
   * - R5
     - low
     - Names and a start that holds decaps. The new cells are named
       ``ROWDECAP_k_s`` and ``ROWFILL_k_s``, with k the row's y over the row
       height. That is one more than the DEF row's number and the flow's own
       filler names (``ROWDECAP_113_852`` sits in ``ROW_112`` where
       ``FILLER_112_852`` was). The plan does not name the new cells. Decaps
       are CORE SPACER cells in the kit's LEF, so a start that holds decaps
       has them removed and placed again, and a spacer without an Activ
       figure stops the stage.
     - Fixed in the stage (commit f9edc6b): rows and sites count from the
       lowest row and the rows' left edge, as the flow names its fillers
       (``ROWDECAP_0_1804`` now takes the place of ``FILLER_0_1804``). The
       plan names the new cells and says that a start's decaps are replaced.
     - run R41
   * - R6
     - low
     - Row ends at the keep-out. ``ROWDECAP_113_852`` (``sg13g2_decap_8``,
       R0, x 408.96 to 412.32 um, y 427.14 um) ends its row 0.08 um west of
       the hard placement blockage at x 412.40 um. Its NWell, drawn 0.24 um
       beyond the cell, reaches 0.16 um into the keep-out, as the fill cell
       there did in release 3.1. Both releases' GDS hold 237 NWell pieces
       (0.16 um deep) and 3 pSD pieces (0.08 um deep) inside the keep-out.
       Rows east of it start 0.23 um away. Crop DRC is clean.
     - No change to the ECO. The integration notes give the 0.16 um by
       which NWell, and the 0.08 um by which pSD, enter the keep-out.
     - layer query of both GDS files inside the blockage
   * - R7
     - low
     - Activ window margin. On the kit's 400 um grid the lowest 800 um window
       is 26.98% at (400, 400) um, as the plan says. Over every position on
       a 20 um step the lowest is 25.43% at (120, 60) um. The chip's density
       windows are not aligned with the block.
     - Run D10 gives the lowest window over every position (25.43%) beside
       the deck's grid.
     - the window scan above
   * - R8
     - low
     - Spare cells in a metal-only change. 169 spare cells abut a decap, with
       516 signal pins. For every Via1 pad position on each pin (cut centre
       on the pin, 5 nm steps, both pad orientations, clear of the cell's
       own other Metal1 by 0.18 um), every pin keeps positions. The nearest
       spare pin is 0.326 um from decap Metal1. One pin, A2 of
       ``spare_19_a22oi_1_0`` (x 1804.32 um, y 627.48 um, beside
       ``ROWDECAP_166_3765``), loses 2 of 15,854 positions, at 0.176 um
       against M1.b. Over all 72,060 pins of the 20,880 logic cells beside a
       decap, 879 lose some positions (at most 12.5%) and none loses all.
       The plan's reason does not hold as written, because a pad stands out
       of a 0.16 um pin by up to 0.065 um, so 0.22 um from the pin leaves
       0.155 um to the pad.
     - The plan's reason is corrected with these figures.
     - the pad position scan above
   * - R9
     - none
     - Logic cell Metal1 beside decap fingers. The smallest distance between
       decap Metal1 and any other Metal1 off the rails is 0.235 um, between
       ``ROWDECAP_356_2815`` (``sg13g2_decap_4``, MX, x 1351.20 um,
       y 1345.68 um) and the pin of ``_34012_`` (``sg13g2_and2_1``), over a
       run of 0.53 um. The nearest routed via pad is 0.26 um away (beside
       ``ROWDECAP_353_2098`` at x 1007.04 um, y 1334.34 um, on a pin of
       ``_41379_``). Both keep M1.b (0.18 um) and M1.e (0.22 um). Decaps
       keep 0.22 um from each other. The only space under 0.22 um is the
       kit's own 0.21 um inside every ``sg13g2_decap_4``, over a 0.335 um
       run, where M1.b applies.
     - no change
     - crop DRC of both places
   * - R10
     - none
     - Metal1 fill beside decaps. The nearest Metal1 fill (datatype 22) to
       any decap Metal1 is 0.42 um, exactly MFil.c, and no fill is nearer
       than 0.42 um to any other Metal1.
     - no change
     - separation check on the filled GDS
   * - R11
     - none
     - Supply via stacks on the rails. 6,819 of the 7,920 Via1 arrays on the
       rails sit over a decap. Their Metal1 pads are 4.00 by 0.44 um, the
       rail itself, so they merge with it. ``ROWDECAP_322_2057``
       (``sg13g2_decap_8``, MX, x 987.36 um, y 1217.16 um) lies under the
       array at x 986.97 to 990.95 um with its Metal5 to TopMetal1 vias and
       the TopMetal1 strap. The crop x 980 to 998 um, y 1208 to 1226 um is
       clean.
     - no change
     - crop DRC
   * - R12
     - none
     - Row ends at macros. Rows end 10.08 to 10.45 um from the macros.
       ``ROWDECAP_2_2612`` (``sg13g2_decap_8``, MX, x 1253.76 to
       1257.12 um, y 7.56 um) ends its row 10.45 um from the field path's
       level buffer. Crop DRC is clean.
     - no change
     - crop DRC
   * - R13
     - none
     - One-site gaps. 2,233 runs are one site long, and each keeps an
       ``sg13g2_fill_1`` (15.7% Activ), for example ``ROWFILL_101_2025`` at
       x 972.00 um, y 381.78 um. Runs of two and three sites take
       ``sg13g2_fill_2`` and ``sg13g2_fill_1`` with ``sg13g2_fill_2``, and
       every run of four sites or more holds a decap. Crop DRC is clean.
     - no change
     - crop DRC

Not checked: the 2.8 nF figure, which netlist sign-off's LVS reads, the
whole die through the kit's deck, and the rows variant's database itself,
which was read here through its DEF.

Release 3.3 review
------------------

The test enable change and the capture mode were reviewed once, by a fresh
reviewer who had only the requirements, the plan (sections Clocks, Clock
gating and Test), the constraints, the ECO stage, the RTL and the capture
test. Each case was worked on the ECO's routed netlist and the working
build's sign-off timing reports (run R46), and one shortened capture test
(24 patterns, five ``u_frame`` gates, 35 s) was run for cases 1 and 7.

Cases worked with no finding:

* An enable from SRAM read data or a synchronizer. Every GATE cone ends on
  ``clk`` scan flops, and no SRAM output lies within two stages of an enable.
  In the shortened run 313 of 137,208 unload bits were X, all in the SRAM
  read registers and the stage after them, and no enable was X at any pulse.
  The one synchronizer behind an enable (the second stage of ``req_sync``, in
  ``u_ctrl.u_cg``'s cone) is set by the scan load for both pulses.
* ``scan_en`` falling 0 to 20 ns after a shift edge. The gate's latch is
  opaque while CLK is high and keeps the 1 taken in shift, turns transparent
  when CLK falls and closes at the launch edge with the enable. The shift mode
  times both pins against the next edge: SCE setup 26.46 ns (slow), SCE hold
  0.552 ns (fast), enable setup 44.56 ns.
* BIST with ``test_mode`` low is release 3.2's. With ``test_mode`` high by
  mistake the gates now follow their enables instead of being forced open.
* The 7-period multicycles keep the hold check at the launching edge and hide
  no clock gating check. X in the fault-free response is masked, so the test
  can miss a detection but never claim a false one.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - Q1
     - medium
     - ``capture.sdc`` said chain 7 takes ring_clk pulses in the capture, and
       an ATPG that follows it pulses ``ring_clk`` inside the ``clk`` window.
       The ring's ``hs_req`` and held registers reach eight gate enables
       (``u_cg_mbist``, ``u_ctrl.u_cg``, ``u_decision.u_cg`` and others)
       through the synchronizer with no phase relation, so captures are
       unstable on a tester.
     - ``ring_clk`` stays low through a capture of ``clk``, and chain 7
       captures in a procedure of its own with ``clk`` stopped (plan, section
       Test; ``capture.sdc``; integration notes). The capture bench asserts no
       ``ring_clk`` edge while ``scan_en`` is low.
     - ``make capture-window-check`` (planted ``ring_clk`` pulse at launch
       caught)
   * - Q2
     - low
     - Four figures for the shift-to-launch interval (50 ns in shift timing,
       49.3 ns in the multicycles, "one 50 ns cycle" in a comment, 56.3 ns
       asserted and 100 ns used by the bench), so the integrator has no single
       rule.
     - The plan gives the sequence once (inputs within 20 ns of the last
       shift edge, launch at 100 ns, first strobe 90 ns after capture), and
       the constraints' comments and the bench follow it, the SDC assuming
       less than the bench asserts and the bench less than the sequence gives.
     - ``make capture-window-check``
   * - Q3
     - low
     - ``rst_n`` released with ``clk`` running and ``test_mode`` high reaches
       about 5,700 reset pins straight from the port, with no recovery
       check in any mode. Not new in this release.
     - Both resets stay high through shift and capture and change only with
       both clocks stopped (plan, section Test; integration notes).
     - none (a rule for the chip's test program)
   * - Q4
     - low
     - The capture table's enable counts include pulses in which an outer
       path gate was closed, so an inner gate (22 sit behind a path gate)
       looks exercised more often than it was. In the shortened run
       ``u_frame.u_col.u_cg_operand`` and ``u_cg_pair`` were never effectively
       open, so their stuck-at-0 faults could not be detected at 24 patterns.
     - No change to the test. The full run's 96 patterns detect every
       stuck-at-0 fault (run R44), and the short form in CI is a smoke test.
       The weakness is listed in the test plan.
     - run R44
   * - Q5
     - low
     - The 17 stuck-at-1 waivers rested on a written argument, so a later RTL
       edit could leave a real fault waived.
     - Each waiver is proved with the equivalence checker: the netlist with
       that gate's enable tied to 1 against the netlist as built, in capture.
     - ``make capture-waiver-proof`` (run R48)

Release 3.4 review
------------------

The electromigration check of release 3.4 was reviewed by a fresh reviewer
who had only the requirements, the plan (section Power grid above all), the
record of run R49 and the new check with its run R50. Each case was looked
for in the final DEF of the release 3.3 build by query, and the check was run
on that build as in run R50 (68 s, worst 40.4%, the same report). For case 3
the check's network was solved three more times with every SRAM's current
moved to one part of its pins.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - none
     - A rail fed from one side, where a via stack is missing under a macro's
       edge or at the keep-out's edge. No rail crosses a TopMetal1 strap of
       its net without a stack (0 of 280 rails on either net). One-sided
       spans end at every macro halo and at the keep-out, for example VSS at
       y 548.10 from the stack at x 358.96 to the keep-out at 412.18 (53.2 um,
       13.2%) and VSS at y 419.58 from 958.96 back to 901.44 (57.5 um, 13.9%).
       The piece next to the last stack carries exactly what the cells beyond
       it draw (checked at three ends to 0.1 uA), and a rail with no stack at
       all fails the check as a node that reaches no pad.
     - None needed.
     - ``make check-em-balanced`` (``elements.csv``)
   * - E2
     - none
     - A decap over a via stack. 8,754 decaps have their rail rectangle over
       a stack, for example ROWDECAP_396_1990 (x 956.16 to 959.52) and
       ROWDECAP_395_1995 (958.56 to 961.92) on both sides of the VSS rail at
       y 1500.66 over the stack at x 958.96, where run R50's places 3 to 7
       start. A decap's rail rectangle is the rail's own 0.44 um band and its
       fingers run into the cell and end there, so it adds no path. The check gives the decap its leakage at its own span and reads
       31.8% (0.094 mA) in the rail beside the stack, the current from the
       pad strap's stack to the next one.
     - None needed.
     - ``make check-em-balanced``
   * - E3
     - low
     - An SRAM that draws its current at one end of its pins. Each transpose
       macro draws 3.07 mA (4.57 mA at 1.49 times) through 16 VDD! pins of
       4.42 by 47 um at its pin edge, 8 VDD! pins of 2.81 um over its full
       height in the centre, 16 VDDARRAY! pins of 4.42 by 83.6 um and 24 VSS!
       pins, and the check shares it by pin length. With all of every SRAM's
       current in the 47 um at its pin edge, in the 47 um at the far edge, or
       on the 2.81 um pins alone, no layer's worst element moved by more than
       0.4 points (Metal4 6.3 to 6.5%, Metal5 35.7 to 36.0%, TopVia1 21.6 to
       22.0%). A single 2.81 um pin would need 74% of a transpose macro's current to
       reach 60%.
     - The plan states the share by length and this bound.
     - plan, section Power grid (the three patterns were run by hand and are
       no target)
   * - E4
     - none
     - A pad's TopMetal1 to strap junction. Every pad box is as wide as its
       4 um strap, so away from the bar (E5) and the bus (E9) the pad current
       leaves through the strap piece just beyond the box. At the north VDD pad at 5/6 the strap carries
       7.50 mA (18.6%) and the 16-cut TopVia1 array at (1648.96, 1494.89)
       3.27 mA (21.7%). The whole pad current in that array would be 49.9%.
       The south VDD pad at 1/6 is case E9.
     - None needed.
     - ``make check-em-balanced``
   * - E5
     - none
     - The north VSS bar and the keep-out bar as centre lines, which cannot
       show current crowding where a 4 um strap meets them. The 15.5 um bar
       carries at most 11.0 mA at (928.96, 1507.03), 7.0% of its limit, and
       the 3 um bar 1.67 mA at (388.96, 359.10), 5.5%. The north VSS pad at
       1/2, whose box lies on the bar's east end, carries 26.1 mA at 1.49
       times, and all of it in 4 um of TopMetal1 would be 43.5%. The check
       joins the bar to that pad through the strap node inside the box, so no
       bar current is lost.
     - None needed.
     - ``make check-em-balanced``
   * - E6
     - none
     - A rail's end beyond its last stack. Of the 1,120 rail ends the worst is
       VSS at y 1432.62 from the stack at x 898.96 to the frame transpose
       macro's halo at 866.88 (32.1 um, 16 cells, 0.0849 mA, 28.7%). The
       longest are the two top VDD rails (y 1504.44 and 1512.00), fed over
       122 um from the stack at 988.96 because the VDD straps end below the
       VSS bar, and they carry 0.6 uA. Cells draw at the middle of their own
       span, so the end piece is exact.
     - None needed.
     - ``make check-em-balanced``
   * - E7
     - none
     - VDD and VSS handled alike. Both nets are built by the same code with
       the same loads, currents are compared as magnitudes against LEF limits
       that do not depend on direction, and VDD! and VDDARRAY! are both VDD in
       the DEF and in the check. All 12 SRAMs are attached on both nets and the
       pads of each net give 44.161 mA. A VDDARRAY! pin without a Via4 array
       would fail the check with nodes that reach no pad.
     - None needed.
     - ``make check-em-balanced``
   * - E8
     - none
     - Three cells' pin rectangles meeting, for example on the VDD rail at
       y 997.92 and x 850.56, where ``_41543_`` and ``_41534_`` (o21ai_1)
       abut and ``u_frame.u_col.hold[7][10]`` spans the point from the next
       row (27,733 such points between logic cells). Every cell's rail
       rectangle is the rail's band and its fingers end inside the cell, so
       the rail is the only conductor there and leaving the rectangles out is
       right. Joining them as conductors is what gives sign-off's figure its
       row current (run R49).
     - None needed.
     - run R49; ``make check-em-balanced``
   * - E9
     - medium
     - The ten TopMetal1 block pins (4 by 10 um at the die edges) lie on the
       ends of the pad straps, and the check made each a conductor of its
       own beside the strap, so 4 um of metal counted as 8 um. At the south
       VDD pad at 1/6 the strap between the pad box and the bus carries the
       whole 14.37 mA (35.7% at 1.49 times), and the check read 20.4% in the
       pin and 15.3% in the strap. At the other nine pads every branch leaves
       the doubled stretch through single metal, so nothing else was hidden.
     - The check leaves out a block pin or wire that lies wholly on other
       metal of its layer (the ten pins here). It now reads 35.2% there
       (14.18 mA at (328.96, 9.00)), the worst element 40.6% and not 40.4%,
       and VDD's other pads take 0.03 to 0.07 mA more. The figure bounds the
       place from above, because the pad box lies inside the 20 um bus,
       whose metal beside the strap the centre lines leave out. A pin so left
       out takes the worst figure of the metal under it, so each of the ten
       pads keeps a figure of its own.
     - ``make check-em-balanced`` and ``make check-em-balanced-planted``
       (all four plants caught), run R52
   * - E10
     - low
     - The plan put the grid basis at 1.454 times peak (release 3.0) while
       the check runs at 1.49 times, which adds release 3.1's fill, and it
       did not say which electromigration figure is the block's.
     - The plan gives the 1.49 basis with its fill share, names the balanced
       check's figure as the block's and sign-off's as the one listed beside
       it, with its cause.
     - plan, section Power grid

Not checked: the pad currents still differ from sign-off's by up to 1.9 mA
(VDD at 1/2 north and 2/3 south) and the balanced drop is higher than
sign-off's (6.88 and 8.72 mV against 5.10 and 6.44 mV), both without a traced
cause. Current crowding in the bus, the bars and the via arrays was bounded
and not solved, no second solver was run, and ``make signoff`` was not run.

Release 4.0 review
------------------

The compact derivative of release 4.0 was reviewed with the requirements, the
plan (section Floorplan with its subsection Compact derivative, and section
Power grid) and the record of run R55 with its picture, beside the kit's LEF
and SRAM Liberty files. Each finding, and the figures of the cases without a
fault, were then checked against the placed DEF of the derivative.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - low
     - The field pair against the keep-out. The pair's top (y 293.51) plus
       the 20 um halo ends at y 313.51, 0.01 um under the keep-out, so the
       window is the halo itself, x 359.91 to 416.64. It holds 48 Metal3
       tracks and 37 Metal5 tracks, since the core VDD strap at y 308.07
       takes 8 and the edge of the VSS strap at y 292.95 takes 3. The plan
       says that only the input stage's writes and the trees cross it,
       because the soft blockage holds the field row transform to the south
       band. That blockage ends at y 557.93, the keep-out's centre, and in
       the placed DEF 174 ``u_field`` instances sit in the west band, among
       them the row transform's ``pair_sum``, ``pair_difference``,
       ``pair_k`` and ``buffer`` flops at x 298 to 358, y 559 to 627, the
       path's port registers (``mb_din``, ``mb_addr``) and flags of the
       ``u_mb0`` wrapper. 53 nets join the west band to the south band or
       the field channel, 62% of the window's 85 tracks, so the window
       holds them, but not for the reason given.
     - The plan now names what crosses the window: 174 field-path cells
       above the blockage and 53 nets, 62% of its tracks. The blockage
       stays where it is, since the window routed without a violation and
       the field path met timing.
     - run R56 (timing and DRC in the window). The net count is this
       review's, from the placed DEF, and no script repeats it.
   * - F2
     - none
     - The north row and its pins. 416.64 + 20 + 419.95 + 20 + 213.54 + 20 +
       702.83 um fills the 1,812.96 um edge exactly. The 90 pins are on
       Metal2 (0.2 by 0.72 um) at x 878.88 to 1,087.68, 79 gaps of 2.40 um
       and 10 of 1.92 um (four Metal2 tracks), between the frame transpose's
       halo edge (876.59) and the level buffer's (1,090.13). The 253.54 um
       between the two macros holds 528 Metal2 and 528 Metal4 tracks. The
       north VSS bar (TopMetal1, y 1,378.31 to 1,393.82, to x 900.96) and the
       pads at x 898.96 and 928.96 share no layer with the pins. No fault.
     - None needed.
     - run R55, ``make compact-check-floorplan``
   * - F3
     - medium
     - The keep-out bar lies at y 304.67 to 313.52, so its top edge is the
       keep-out's south edge along x 359.91 to 840.96. The keep-out is left
       open to the chip's monitor, and a TopMetal1 shape that the monitor
       draws at its own edge would stand 0 um from the bar, against
       TopMetal1's 1.64 um spacing. The plan keeps fill 2 um from the
       keep-out for this reason, the VSS straps above the keep-out start
       2.18 um from it (y 804.51), and release 3.4's 3 um bar left 1.31 um.
     - The bar stops half the TopMetal1 spacing (0.82 um) short of the
       keep-out, as at a block's edge (y 304.67 to 312.70, 8.03 um). The
       floorplan check fails any supply shape of the derivative nearer to
       the keep-out than half its layer's spacing, and failed on the layout
       with the bar at the edge. Release 3.4's frozen grid has eight
       TopMetal1 strap ends 0.37 um above the keep-out, which the check
       reports and the integration notes give the chip.
     - ``make compact-check-floorplan`` (keep-out clearance), run R56
   * - F4
     - medium
     - Tap paths past the keep-out. The eight VDD straps under the keep-out
       (x 388.96 to 808.96) reach a pad below it only through the bus, since
       the bar cuts the south VDD pad's strap at 1/6 from y 303.03 to
       315.16. Above the keep-out the same eight straps reach no pad and draw
       over Metal5 from x 328.96 and 868.96, 540 um apart. The nine VSS
       straps below (358.96 to 838.96) reach the south VSS pad at 1/6 only
       through the bar and the strap at x 298.96, and the seven over the
       frame transpose reach the north VSS pad at 1/2 through the north bar.
       The derivative puts the same power into 85% of the area (core row
       density 52.82% against 40.06%, run R55), so the rails of release
       3.4's worst element (40.6%, run R52) would reach about 54% at the
       same basis. The plan refers the reader to section Power grid for the
       figures, which holds only release 3.4's, so the derivative has no IR
       or electromigration figure.
     - The plan's section Power grid now gives the derivative's figures
       (run R56): drops of 0.68% and 0.75% at 1.49 times peak, the north
       VSS pad at 1/2 with 23.52 mA (25.14 mA balanced), and the worst
       element at 37.7%, a VDD rail beside the north VDD pad at 1/2, with
       Metal5 36.0% and TopMetal1 30.5%. The estimate of about 54% did not
       hold, and why the denser rows do not raise the worst rail was not
       traced.
     - run R56, ``make compact-grid-paths``, ``make
       compact-check-em-balanced``
   * - F5
     - none
     - A level word from the farthest buffer. B_DOUT[31] of frame ``u_lv0``
       leaves at (1,810.77, 1,257.85), and the route runs west along the
       level channel to x 1,020, clear of ``u_lv1`` and ``u_rc``, down to
       the lowest ``lvl_*`` pin (y 518.3) and east to the edge, 2.32 mm. At
       0.45 ns/mm for Metal3 and Metal5 with repeaters at the slow corner,
       with 0.45 ns of clock to Q, 0.5 ns of select and 0.15 ns of setup,
       the path takes 2.14 ns, 2.25 ns with 5% OCV, against 6.83 ns (4.4 ns
       of slack with 0.15 ns of skew). The macro's clock to out is 5.25 to
       5.57 ns (Liberty, slow), so the capture at the macro keeps about
       1.8 ns of its 7.83 ns with the 1.0 ns clock lead. No fault.
     - None needed.
     - run R56 (sign-off timing with 5% OCV)
   * - F6
     - none
     - The reciprocal macros face each other across 398.22 um, frame
       ``u_rc`` with its pins at y 896.52 and field ``u_rc`` at y 498.30.
       The quantizer regions (x 1,028.48 to 1,526.44, y 697.41 to 876.52 and
       x 1,028.48 to 1,515.62, y 518.30 to 697.41) start 20 um from the pin
       edges and cover the address and control pins (x 1,413 to 1,437).
       DOUT[63:39] of the frame macro and DOUT[63:38] of the field one leave
       east of their region, up to 276 um beyond it (about 296 um of wire,
       near the macro's 0.064 pF limit, so a buffer may be added). With
       5.15 to 5.47 ns of clock to out and 0.3 ns for the wire and a buffer,
       the capture keeps at least 1.6 ns with 5% OCV. No fault.
     - None needed.
     - run R56, ``make compact-region-density``
   * - F7
     - none
     - The 84 ``u_ring`` flops lie at x 928.32 to 1,074.72, y 1,122.66 to
       1,383.48, under the north pins (at most 272 um from the edge). With
       20 ns of port delay at 50 ns, a port path of 0.4 mm (0.2 ns) keeps
       about 30 ns. Chain 7, the ring node's chain, stays inside that 146 by
       261 um box. A ``clk``
       chain in the field pair's channel runs about 2.3 mm to its north pins
       through the window (1.2 ns) against the same 30 ns. No fault.
     - None needed.
     - run R56 (shift and capture modes)
   * - F8
     - none
     - Metal5 at the buffer pairs' pin edges, the busiest exits (about 190
       nets a pair through a 55.95 um mouth). Each 30.24 um holds 72 Metal5
       tracks and its two 2.6 um straps take 8 each, which leaves 56. The
       field channel holds four core straps (y 126.63, 141.75, 156.87,
       171.99) and the frame channel three, which leaves 101 and 109 Metal5
       tracks beside 133 Metal3 tracks, so 234 and 242 tracks carry 190 nets
       (81% and 79%). At a TopMetal1 column the via stacks on the seven
       rails of its net take about 37 more, which leaves 197 tracks, 96%. The
       routed layout of run R55 is clean, so no fault.
     - None needed.
     - run R55 (global route), run R56 (detailed route and DRC)
   * - F9
     - low
     - The requirements' 53% starting utilization cannot hold in the
       derivative's area. It needs (699,546 + 799,040) / 0.53 + 238,935 =
       3,066,456 um2 against 2,540,000 um2. The plan gives 65.92% but does
       not say that the requirement is unmet or which limit applies instead.
     - The plan states the departure, its cause and the floorplan check's
       limit of 70%. The README lists it as open against the requirement.
     - ``make compact-check-floorplan`` (utilization at most 70%)
