# CLOCKS
set core_period 7.042
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# MODE
# Scan muxes stay on their functional inputs.
set_case_analysis 0 [get_ports scan_en]
# Reset bypass off, and every clock gate follows its own enable.
set_case_analysis 0 [get_ports test_mode]
# The BIST engine is idle, so the macros work through their functional ports. The enable is a register
# inside the engine, held here at its output pin.
set_case_analysis 0 [get_pins {u_mbist.bist_en$*/Q}]

source [file join [file dirname [info script]] common.sdc]

# PREPROCESSOR STREAM
set preprocessor_inputs [get_ports -filter "direction == input" pp_*]
set_input_delay {*}$core_outside -max 2.8 $preprocessor_inputs
set_input_delay {*}$core_outside -min 0.0 $preprocessor_inputs
set_output_delay {*}$core_outside -max 2.8 [get_ports pp_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports pp_ready]

# PACKER STREAM
set packer_outputs [get_ports -filter "direction == output" lvl_*]
set_input_delay {*}$core_outside -max 3.5 [get_ports lvl_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports lvl_ready]
set_output_delay {*}$core_outside -max 3.5 $packer_outputs
set_output_delay {*}$core_outside -min 0.0 $packer_outputs
