include = "signoff/mqe_slice.limits.toml"
design = "designs/mqe_slice.json"

[files]
synth = "build/mqe_slice/results/asap7/mqe_slice/base/1_2_yosys.v"
odb = "build/mqe_slice/results/asap7/mqe_slice/base/6_final.odb"
gds = "build/mqe_slice/results/asap7/mqe_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mqe_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mqe_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# the top's class table, which the testbench simulates around the slice
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

# Scan flops and chains are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# func mode: clock drivers
[[timing.port]]
name = "core_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# func mode: scan ports, wired straight to top ports
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.04, 0.4114]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.04, 0.4114]
load_ff = 3

# func mode: ring ports, meeting the next node's register
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [-0.017, 4.5]
output_ns = [-0.051, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# func mode: replacement stream, the top's 500 ps port budget and 180 ps of top wire
[[timing.port]]
name = "rep_*"
modes = ["func"]
input_ns = [-0.017, 0.68]
output_ns = [-0.051, 0.68]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# func mode: boundary ports, 45% of the period to the top's register and wire
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.017, 0.4114]
output_ns = [-0.051, 0.4114]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# shift mode: clock drivers
[[timing.port]]
name = "core_clk"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"

# shift mode: scan ports, wired straight to top ports
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.04, 4.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.04, 4.5]
load_ff = 3

# shift mode: ring ports, meeting the next node's register
[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [-0.017, 4.5]
output_ns = [-0.051, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# shift mode: boundary ports, 45% of the period to the top's register and wire
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.017, 4.5]
output_ns = [-0.051, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3
