# Cloquet-MQE top level, timing views for the chip

set core_period 914.286
set ring_period 10000.0
set scan_mode 0
set block_view 1

source constraints/mqe_top.sdc
