# Cloquet-MQE slice, timing views for the top level

set core_period 914.286
set ring_period 10000.0
set scan_mode 0
set block_view 1

source constraints/mqe_slice.sdc

# The top's trunk reaches the clock pin, so a view counts from the pin itself.
set_clock_latency -source 0 [get_clocks core_clk]
