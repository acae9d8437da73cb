kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000

[limits]
ir_drop_pct = 1.6                  # 2% at 1.25 times peak power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]                   # core clock, 142 MHz
name = ["clk"]
modes = ["func", "bist"]
period_ns = 7.042
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]                   # scan shift, 20 MHz
name = ["clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]                   # register ring, 20 MHz, asynchronous to clk
name = ["ring_clk"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.21]

# PORTS
[[timing.port]]                    # preprocessor stream, west, next door
name = ["pp_*"]
modes = ["func", "bist"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]                    # packer stream, east, across the encoder
name = ["lvl_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]                    # ring, BIST status and test ports; every port in scan shift
name = ["*"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# THROUGHPUT
[[goal]]                           # 512 cycles a macroblock at 142 MHz
figure = "macroblocks_per_s"
value = "142.0e6 / bench_cycles_per_mb"
min = 277000

# OUTLINE
[[goal]]                           # compact derivative: at most 2,540,000 um2 (release 3.4 less 15%), 1.3:1
figure = "die_area_um2"
max = 2540000
