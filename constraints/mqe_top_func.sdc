# Cloquet-MQE top level, functional mode

set core_period 914.286
set ring_period 10000.0
set scan_mode 0

source constraints/mqe_top.sdc
