set core_period 1250
set ring_period 10000
source constraints/clocks.sdc

# functional mode: every scan mux selects its data input and the clock gates' test enable is low
set_case_analysis 0 [get_ports scan_enable]
source constraints/ports.sdc

source constraints/north.sdc
source constraints/west.sdc
source constraints/east.sdc
source constraints/south.sdc
source constraints/crossings.sdc
