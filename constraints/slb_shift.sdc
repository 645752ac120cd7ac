set core_period 10000
set ring_period 10000
source constraints/clocks.sdc

# every scan mux selects its scan input
set_case_analysis 1 [get_ports scan_enable]

source constraints/ports.sdc

# scan ports at half the period, chain 16 on ring_clk
set scan_inputs {scan_enable}
set scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_inputs "scan_in\[$chain\]"
  lappend scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 5000 [get_ports $scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $scan_inputs]
set_output_delay {*}$core_outside -max 5000 [get_ports $scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $scan_outputs]
set_input_delay {*}$ring_outside -max 5000 [get_ports {scan_in[16]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[16]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[16]}]

# other ports at 40% of the period
set ring_inputs [get_ports {ring_reset ring_in_*}]
set core_inputs [get_ports -filter "direction == input" {drain_* lookup_* reinsert_* allocate_* free_* miss_* mispredict_* core_reset}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set core_outputs [get_ports -filter "direction == output" {drain_* lookup_* reinsert_* release_* free_*}]
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

source constraints/crossings.sdc
