# Cloquet-MQE top level, scan shift mode

set core_period 10000.0
set ring_period 10000.0
set scan_mode 1

source constraints/mqe_top.sdc
