# CLOCKS
set core_period 7.042
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# MODE
# At-speed capture after a shift at the tester's 50 ns cycle: with scan_en low, the tester gives a launch
# and a capture pulse of clk one core period apart while ring_clk stays low. Chain 7's registers capture
# in a procedure of their own on ring_clk pulses at 50 ns, with clk stopped, so the two clocks never
# launch and capture across each other here. The scan muxes stay on their functional inputs and every
# clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]
# Reset bypass on, so the resets come straight from their ports.
set_case_analysis 1 [get_ports test_mode]
# The chip's test controller holds the core reset off through capture.
set_case_analysis 1 [get_ports rst_n]
# The chip's test controller holds the ring reset off through capture.
set_case_analysis 1 [get_ports ring_rst_n]

source [file join [file dirname [info script]] common.sdc]

# PREPROCESSOR AND PACKER STREAMS
# The tester drives and strobes these ports on its own cycle, so they get the tester's budget.
set stream_inputs [get_ports -filter "direction == input" {pp_* lvl_*}]
set stream_outputs [get_ports -filter "direction == output" {pp_* lvl_*}]
set_input_delay {*}$core_outside -max 20.0 $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max 20.0 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# TESTER CYCLE
# The tester changes the inputs at most 20 ns after the last shift edge and gives the launch pulse 100 ns
# after that edge, and strobes no output sooner than 90 ns after the capture pulse. These paths therefore
# get seven core periods (49.3 ns) for setup and keep the hold check of the launching edge. The capture
# testbench asserts eight core periods (56.3 ns) of quiet inputs before the launch and capture pulses,
# and of no output compare after the capture pulse.
set_multicycle_path 7 -setup -from $stream_inputs
set_multicycle_path 6 -hold -from $stream_inputs
set_multicycle_path 7 -setup -to $stream_outputs
set_multicycle_path 6 -hold -to $stream_outputs
# The chain outputs of the clk chains pass their last flop through with test_mode high, and the tester
# strobes them in shift alone, on the same terms.
set_multicycle_path 7 -setup -to [get_ports {scan_out[6:0]}]
set_multicycle_path 6 -hold -to [get_ports {scan_out[6:0]}]

# SCAN INPUTS
# scan_en is 0 here, so scan_in reaches only the deselected SCD pins of each chain's first flop and is
# never captured. The equivalence check with scan_en held at 0 proves that scan_in changes no register.
set_false_path -from [get_ports {scan_in[*]}]
