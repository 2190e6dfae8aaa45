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

# func mode: boundary ports, replacements among them, 45% of the period to the top's register and wire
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

# Ring node crossings: a four-phase handshake between ring_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.access_request", "u_ring_node.u_access.active", "u_ring_node.u_access.done"]
reason = "request, active and done of the ring access handshake, each through a two-flop mqe_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n_q", "ring_rst_n_q"]
modes = ["func"]
reason = "each domain's registered reset reaches the other only through a two-flop mqe_sync, so that each side sees the other in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold_write", "u_ring_node.hold_table", "u_ring_node.hold_address", "u_ring_node.hold_data"]
reason = "ring-side command registers without reset, held from before the request rises until done is seen; the core side uses them only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_access.response_error", "u_ring_node.u_access.response_data"]
to = ["u_ring_node.result_error", "u_ring_node.result_data"]
reason = "core-side answer registers without reset, loaded before done rises and held until the ring side drops its request; the ring side loads them only once the synchronized done is seen"
