include = "signoff/mauke_dct.limits.toml"
design = "design.json"

[vars]
layout = "build/flow/results/ihp-sg13g2/mauke_dct/base/6_final.def"

[files]
synth = "build/synth/mauke_dct.v"
def = "$layout"
gds = "build/flow/results/ihp-sg13g2/mauke_dct/base/6_final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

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

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains by the layout flow"
