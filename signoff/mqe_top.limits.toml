# Cloquet-MQE top level: limits from the specification
kind = "block"
kit = "asap7"

# planned 18,000 cells of the top's own logic; the ceiling allows for synthesis settings
cells = 36000

# the top's share of the 3% static drop per rail
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# targets hold at SS; 3 mW for every SRAM macro
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_2048x39 = 3.0

# core clock, 1.09375 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9143
uncertainty_ns = [0.008, 0.027]

# configuration ring, 100 MHz
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# scan shift, 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# ingest from the MAC
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# acknowledgement to the MAC
[[timing.port]]
name = "ack_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# replacement streams to the book shards
[[timing.port]]
name = "rep*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# configuration ring
[[timing.port]]
name = "ring_rx_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_tx_*"
modes = ["func"]
output_ns = [0.0, 5.0]

# sustained ingest, 128 bits a cycle at 1.09375 GHz is 140 Gb/s
[[goal]]
figure = "bench_ingest_gbps"
min = 138.6

# latency without contention, in core cycles
[[goal]]
figure = "bench_entry_latency_cycles"
max = 14

[[goal]]
figure = "bench_ack_latency_cycles"
max = 17

# outline at RTL freeze: the box of three slices and two 12 um channels wide, two slices and
# one channel tall (131,794 um2 as built), within 2%
[[goal]]
figure = "die_area_um2"
max = 134400
