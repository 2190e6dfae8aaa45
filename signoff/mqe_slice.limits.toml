# Cloquet-MQE slice partition: limits from the specification
kind = "block"
kit = "asap7"

# planned 28,000 cells; the ceiling allows for synthesis settings
cells = 56000

# the slice's share of the 3% static drop per rail
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# targets hold at SS; 3 mW for every SRAM macro
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 3.0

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

# outline at RTL freeze: the slice at 52% starting utilization (19,873 um2 as built), within 2%
[[goal]]
figure = "die_area_um2"
max = 20300
