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
