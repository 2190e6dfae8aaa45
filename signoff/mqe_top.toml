include = "signoff/mqe_top.limits.toml"
design = "design.json"

[files]
synth = "build/mqe_top/results/asap7/mqe_top/base/1_2_yosys.v"
odb = "build/mqe_top/results/asap7/mqe_top/base/6_final.odb"
gds = "build/mqe_top/results/asap7/mqe_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mqe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mqe_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# The slice's views are cut from its own database, one corner a session
[[macro]]
name = "mqe_slice"
lef = "build/mqe_top/slice/mqe_slice.lef"
gds = "build/mqe_slice/results/asap7/mqe_slice/base/6_final.gds"
lib = { slow = "build/mqe_top/slice/mqe_slice_slow.lib", typical = "build/mqe_top/slice/mqe_slice_typical.lib", fast = "build/mqe_top/slice/mqe_slice_fast.lib" }

# Scan flops and chains are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# func mode: clocks, resets and scan, beyond the specification's port budgets
[[timing.port]]
name = "core_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# the core reset is a synchronous input with the ingest budget
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.32]

# the ring reset is a synchronous input with the ring budget
[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.0, 5.0]

# ring_clk chains: 30% of the ring period
[[timing.port]]
name = ["scan_in[4]", "scan_out[4]", "scan_in[9]", "scan_out[9]", "scan_in[14]", "scan_out[14]", "scan_in[19]", "scan_out[19]", "scan_in[24]", "scan_out[24]"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# core_clk chains: 30% of the core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2743]
output_ns = [0.0, 0.2743]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# shift mode: both clocks at 100 MHz, the functional budgets kept, scan at 30% of the period
[[timing.port]]
name = "core_clk"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["in_*", "ack_*", "core_rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = "rep*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
