set core_period 1250
set ring_period 10000
source constraints/clocks.sdc
source constraints/ports.sdc

source constraints/north.sdc
source constraints/west.sdc
source constraints/east.sdc
source constraints/south.sdc
source constraints/crossings.sdc
