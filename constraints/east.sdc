# misses and returns
set_input_delay {*}$core_outside -max 625 [get_ports miss_*]
set_input_delay {*}$core_outside -min 0 [get_ports miss_*]
