# CLOCKS
set core_period 7.042
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# MODE
# The layout is built against the functional budgets with scan_en, test_mode and the BIST enable left
# free, so that shift, bist and functional paths are all repaired for setup and hold. Sign-off then
# times each mode with its own case analysis.

source [file join [file dirname [info script]] common.sdc]

# SLEW
# Nets of a few hundred microns behind a small driver reached 1.7 ns of slew, which the Liberty limit
# (2.5 ns) allows but which costs up to a nanosecond at sign-off. The layout buffers them below 0.8 ns.
set_max_transition 0.8 [current_design]

# STREAMS
source [file join [file dirname [info script]] streams.sdc]

# SCAN AND TEST
# In shift these ports have 20 ns of a 50 ns period. The layout is built at the functional period, so
# they get 40% of it instead, which keeps the scan enable tree and the chain ends timed and buffered.
set_input_delay {*}$core_outside -max 2.8 [get_ports {scan_en test_mode scan_in[6:0]}]
set_output_delay {*}$core_outside -max 2.8 [get_ports {scan_out[6:0]}]

# test_mode reaches scan_out only through the gate at each chain end, and it is constant in every mode
# (0 in func and bist, 1 in shift), so this path never carries a transition.
set_false_path -from [get_ports test_mode] -to [get_ports {scan_out[*]}]
