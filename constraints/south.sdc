# branch unit
set_input_delay {*}$core_outside -max 560 [get_ports mispredict_*]
set_input_delay {*}$core_outside -min 0 [get_ports mispredict_*]

# core reset
set_input_delay {*}$core_outside -max 625 [get_ports core_reset]
set_input_delay {*}$core_outside -min 0 [get_ports core_reset]

# register ring
set ring_inputs [get_ports {ring_reset ring_in_*}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# scan chains 0 to 15
set scan_inputs {scan_enable}
set scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_inputs "scan_in\[$chain\]"
  lappend scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 625 [get_ports $scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $scan_inputs]
set_output_delay {*}$core_outside -max 625 [get_ports $scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $scan_outputs]

# scan chain 16
set_input_delay {*}$ring_outside -max 5000 [get_ports {scan_in[16]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[16]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[16]}]
