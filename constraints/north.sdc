# drain bus
set drain_inputs [get_ports -filter "direction == input" drain_*]
set_input_delay {*}$core_outside -max 500 $drain_inputs
set_input_delay {*}$core_outside -min 0 $drain_inputs
set_output_delay {*}$core_outside -max 625 [get_ports drain_ready]
set_output_delay {*}$core_outside -min 0 [get_ports drain_ready]

# poison lookup
set_input_delay {*}$core_outside -max 440 [get_ports lookup_tag*]
set_input_delay {*}$core_outside -min 0 [get_ports lookup_tag*]
set lookup_outputs [get_ports {lookup_poisoned* lookup_epoch*}]
set_output_delay {*}$core_outside -max 375 $lookup_outputs
set_output_delay {*}$core_outside -min 0 $lookup_outputs
