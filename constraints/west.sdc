# reinsertion bus
set reinsert_outputs [get_ports -filter "direction == output" reinsert_*]
set_output_delay {*}$core_outside -max 560 $reinsert_outputs
set_output_delay {*}$core_outside -min 0 $reinsert_outputs
set_input_delay {*}$core_outside -max 625 [get_ports reinsert_credit*]
set_input_delay {*}$core_outside -min 0 [get_ports reinsert_credit*]

# released tags
set_output_delay {*}$core_outside -max 500 [get_ports release_*]
set_output_delay {*}$core_outside -min 0 [get_ports release_*]

# allocations and free tags
set rename_inputs [get_ports -filter "direction == input" {allocate_* free_*}]
set_input_delay {*}$core_outside -max 440 $rename_inputs
set_input_delay {*}$core_outside -min 0 $rename_inputs
set credit_outputs [get_ports {free_credit* free_sq_credit*}]
set_output_delay {*}$core_outside -max 500 $credit_outputs
set_output_delay {*}$core_outside -min 0 $credit_outputs
