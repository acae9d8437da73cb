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

# STREAMS
source [file join [file dirname [info script]] streams.sdc]

# SCAN INPUTS
# scan_en is 0 here, so scan_in reaches only the deselected SCD pins of each chain's first flop and is
# never captured. The equivalence check with scan_en held at 0 proves that scan_in changes no register.
set_false_path -from [get_ports {scan_in[*]}]
