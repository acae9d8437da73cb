include = "signoff/mauke_dct_compact.limits.toml"
design = "design.json"

# The compact derivative: the same RTL and synthesized netlist as release 3.4, laid out by this checkout's
# flow in the compact outline (make compact-layout, under build/compact).

[vars]
layout = "build/compact/rows/flow/results/ihp-sg13g2/mauke_dct/rows/6_final.def"
layout_gds = "build/compact/fill/mauke_dct.gds"

[files]
synth = "build/synth/mauke_dct.v"
def = "$layout"
gds = "$layout_gds"

# SUPPLY PADS
# Centres of the ten TopMetal1 pads, on the TopMetal1 straps nearest to a sixth, a half and five sixths of
# the width on the north edge and a sixth and two thirds on the south edge.
[power]
sources.VDD = [["TopMetal1", 328.96, 1389.82], ["TopMetal1", 928.96, 1389.82], ["TopMetal1", 1528.96, 1389.82],
               ["TopMetal1", 328.96, 5.0], ["TopMetal1", 1228.96, 5.0]]
sources.VSS = [["TopMetal1", 298.96, 1389.82], ["TopMetal1", 898.96, 1389.82], ["TopMetal1", 1498.96, 1389.82],
               ["TopMetal1", 298.96, 5.0], ["TopMetal1", 1198.96, 5.0]]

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
# The project's own netlist checks are shown failing on a copy of the derivative's netlist with one
# planted fault.
[[fault]]
name = "scan_enable_tied"
build = "python3 tests/faults/plant.py scan-enable build/compact/rows/flow/results/ihp-sg13g2/mauke_dct/rows/6_final.v"
command = "make scan-shift OUTLINE=compact BUILD=build/compact"
says = "SCAN SHIFT FAIL"
needs = ["build/compact/rows/flow/results/ihp-sg13g2/mauke_dct/rows/6_final.v"]

[[fault]]
name = "reset_dropped"
build = "python3 tests/faults/plant.py reset-pin build/compact/rows/flow/results/ihp-sg13g2/mauke_dct/rows/6_final.v"
command = "make reset-x OUTLINE=compact BUILD=build/compact"
says = "RESET X FAIL"
needs = ["build/compact/rows/flow/results/ihp-sg13g2/mauke_dct/rows/6_final.v"]
