include = "signoff/mauke_dct.limits.toml"
design = "design.json"

[vars]
layout = "build/rows/flow/results/ihp-sg13g2/mauke_dct/rows/6_final.def"
layout_gds = "build/fill/mauke_dct.gds"

[files]
synth = "build/synth/mauke_dct.v"
def = "$layout"
gds = "$layout_gds"

# Release 3.5 is a new layout from the RTL, not a change to an earlier one, so there is no start layout to
# hold it to and no [frozen] table. The outline stays the frozen one (the limits' outline goal).

# SUPPLY PADS
# Centres of the ten TopMetal1 pads, which the floorplan sets from the frozen die width.
[power]
sources.VDD = [["TopMetal1", 328.96, 1510.78], ["TopMetal1", 988.96, 1510.78], ["TopMetal1", 1648.96, 1510.78],
               ["TopMetal1", 328.96, 5.0], ["TopMetal1", 1288.96, 5.0]]
sources.VSS = [["TopMetal1", 298.96, 1510.78], ["TopMetal1", 958.96, 1510.78], ["TopMetal1", 1618.96, 1510.78],
               ["TopMetal1", 298.96, 5.0], ["TopMetal1", 1318.96, 5.0]]

# MACROS
# Our own SRAM models behave as the kit's at the pins and take faults from the testbench's package.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = "tb/sram_models.sv"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = "tb/sram_models.sv"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = "tb/sram_models.sv"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = "tb/sram_models.sv"

# SECOND TESTBENCH
# Races of the totals read at the ports, and the points where idle units stop and start: back-pressure,
# settings and matrices between pictures, BIST between pictures and both resets in mid-traffic. The gates
# run counts each clock gate's edges at full rate, with the test enables high and on the idle block.
# The last three hold beats at the input behind full buffers, the stop and a core reset, write RELEASE
# with BIST_START, and watch the BIST pins through a core reset after a failing run.
[[extra_bench]]
top = "mauke_dct_more_tb"
files = ["tb/sram_fault_pkg.sv", "tests/top/mauke_dct_more_tb.sv"]
plusargs = ["+test=arm_load", "+test=ring_reset", "+test=ready_points", "+test=settings_change", "+test=bist_between",
            "+test=reset_mid_mb", "+test=gates", "+test=input_hold", "+test=combined_write",
            "+test=bist_pins", "+test=stop_gap"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# AT-SPEED CAPTURE
# The launch and capture pulses come one core period apart, with the function's uncertainty.
[[timing.clock]]
name = ["clk"]
modes = ["capture"]
period_ns = 7.042
uncertainty_ns = [0.05, 0.21]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains by the layout flow"

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.core_bist_passed", "u_ctrl.core_bist_failed", "u_ctrl.hs_ack", "u_ring.hs_req"]
reason = "handshake request and acknowledge, and the BIST result flags passed and failed, each enter the other domain through a two-flop synchronizer; one result flag rises as a run ends and both fall at BIST_START or a core reset, so no event changes both"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_rst_ring.stage1", "u_rst_ring.stage2"]
reason = "the ring reset is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.stage1", "u_rst_core.stage2"]
reason = "the core reset is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hs_addr", "u_ring.hs_wdata", "u_ring.hs_write"]
reason = "held by the ring node while hs_req is high, and read by the core only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.hs_rdata", "u_ctrl.hs_abort"]
reason = "held by the core while hs_ack is high, and read by the ring node only after the synchronized acknowledge rises; they have no reset, and after a core reset, which drops hs_ack at once, they change at the earliest four clk cycles after a reset of at least 200 ns ends, while the node reads them at most two ring_clk cycles (100 ns) after the edge at which it saw the acknowledge"


# FAULTS
# Each of the project's own netlist and grid checks is shown failing on a copy of the layout with one
# planted fault.
[[fault]]
name = "scan_enable_tied"
build = "python3 tests/faults/plant.py scan-enable build/rows/flow/results/ihp-sg13g2/mauke_dct/rows/6_final.v"
command = "make scan-shift"
says = "SCAN SHIFT FAIL"
needs = ["build/rows/flow/results/ihp-sg13g2/mauke_dct/rows/6_final.v"]

[[fault]]
name = "reset_dropped"
build = "python3 tests/faults/plant.py reset-pin build/rows/flow/results/ihp-sg13g2/mauke_dct/rows/6_final.v"
command = "make reset-x"
says = "RESET X FAIL"
needs = ["build/rows/flow/results/ihp-sg13g2/mauke_dct/rows/6_final.v"]

# The grid fault needs the currents of a sign-off run on the same layout, so it is planted only in the
# release run that follows make signoff. It narrows a strap in the grid model of make em-model, whose
# currents pass the electromigration check, since the signed-off layout's own currents fail it (README,
# Open), and a fault planted there would be caught whether the check worked or not.
[[fault]]
name = "strap_narrowed"
build = "python3 tests/faults/plant.py narrow-strap build/checks/em-model/rows.def"
command = "make check-em EM_DIR=build/checks/em-model/em EM_IR_DIR=build/checks/em-model/em EM_DEF=build/checks/em-model/rows.def"
says = "EM FAIL"
needs = ["build/checks/em-model/rows.def", "build/checks/em-model/em/VDD.current.csv",
         "build/checks/em-model/em/VSS.current.csv"]
release = true
