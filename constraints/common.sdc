# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DESIGN RULES
set_max_fanout 8 [current_design]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports -filter "direction == output" lvl_*]

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Every path between them ends on a two-flop synchronizer, or on held
# handshake data that is sampled two or more destination cycles after its request has been synchronized.
# Bound them to one core period without clock latency, so that they stay short in layout.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]
# The clk to ring_clk crossings have no phase relation, so no hold check applies.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound for the ring_clk to clk crossings (request, held address and write data).
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]
# The ring_clk to clk crossings have no phase relation, so no hold check applies.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# RESETS
# rst_n is asynchronous. With test_mode low it reaches only the clear pins of its two synchronizer
# flops, and it must get there within one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# The synchronizer releases the core reset on its own clock, so the port needs no hold check.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous in the same way and gets the same bound.
set_max_delay -ignore_clock_latency $core_period -from [get_ports ring_rst_n]
# The ring's synchronizer releases its reset, so the port needs no hold check.
set_false_path -hold -from [get_ports ring_rst_n]

# PORT REFERENCE
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# REGISTER RING AND BIST STATUS
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] bist_done bist_fail}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# SCAN AND TEST
# Chains 0 to 6 shift on clk, chain 7 on ring_clk.
set core_test_inputs [get_ports {scan_en test_mode scan_in[6:0]}]
set_input_delay {*}$core_outside -max 20.0 $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_input_delay {*}$ring_outside -max 20.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_outside -max 20.0 [get_ports {scan_out[6:0]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[6:0]}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]
