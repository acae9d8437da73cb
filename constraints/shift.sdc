# CLOCKS
set core_period 50.0
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# MODE
# scan_en is left free, so that its own paths to the SCE pin of every scan flop are timed at the
# tester's period, together with the capture (D) and shift (SCD) paths.
# The resets come straight from their ports.
set_case_analysis 1 [get_ports test_mode]
# The chip's test controller holds the core reset off during shift.
set_case_analysis 1 [get_ports rst_n]
# The chip's test controller holds the ring reset off during shift.
set_case_analysis 1 [get_ports ring_rst_n]

source [file join [file dirname [info script]] common.sdc]

# SCAN ENABLE
# The SCAN AND TEST budget counts scan_en from clk alone, which makes its paths to the ring_clk flops of
# chain 7 a bounded crossing without a hold check. The same budget against ring_clk times them for setup
# and hold. Each budget also reaches the other clock's flops, as a crossing within the one-period bound.
# The clock gates' test enable is scan_en alone, so the same budgets time it to every gate's SCE pin.
set_input_delay {*}$ring_outside -max 20.0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0.0 -add_delay [get_ports scan_en]

# PREPROCESSOR AND PACKER STREAMS
# Shift runs at the ring's rate, so these ports get the ring's budget.
set stream_inputs [get_ports -filter "direction == input" {pp_* lvl_*}]
set stream_outputs [get_ports -filter "direction == output" {pp_* lvl_*}]
set_input_delay {*}$core_outside -max 20.0 $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max 20.0 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs
