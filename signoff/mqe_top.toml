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

# The slice's views come from its routed database (make slice-views)
[[macro]]
name = "mqe_slice"
lef = "build/mqe_slice/views/mqe_slice.lef"
gds = "build/mqe_slice/results/asap7/mqe_slice/base/6_final.gds"
lib = { slow = "build/mqe_slice/views/mqe_slice_slow.lib", typical = "build/mqe_slice/views/mqe_slice_typical.lib", fast = "build/mqe_slice/views/mqe_slice_fast.lib" }

# Beat bits that no field uses
[[allow]]
what = "unread_input"
names = ["in_data[46]", "in_data[47]", "in_data[48]", "in_data[49]", "in_data[50]", "in_data[51]", "in_data[52]", "in_data[53]", "in_data[54]", "in_data[55]", "in_data[56]", "in_data[57]", "in_data[58]", "in_data[59]", "in_data[60]", "in_data[61]", "in_data[62]", "in_data[63]"]
reason = "header bits above the count and series number bits above the class are ignored (doc/interface.rst, header and entry beats)"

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

# Bumps on a 41.904 um grid over every second M9 strap pair, VDD and VSS alternating, each
# feeding its strap at three points across a 16 um pad (flow/mqe_top/bumps.tcl)
[power]
sources.VDD = [["M9", 15.866, 14.952], ["M9", 15.866, 20.952], ["M9", 15.866, 26.952], ["M9", 15.866, 98.760], ["M9", 15.866, 104.760], ["M9", 15.866, 110.760], ["M9", 15.866, 182.568], ["M9", 15.866, 188.568], ["M9", 15.866, 194.568], ["M9", 15.866, 266.376], ["M9", 15.866, 272.376], ["M9", 15.866, 278.376], ["M9", 57.770, 56.856], ["M9", 57.770, 62.856], ["M9", 57.770, 68.856], ["M9", 57.770, 140.664], ["M9", 57.770, 146.664], ["M9", 57.770, 152.664], ["M9", 57.770, 224.472], ["M9", 57.770, 230.472], ["M9", 57.770, 236.472], ["M9", 57.770, 308.280], ["M9", 57.770, 314.280], ["M9", 57.770, 320.280], ["M9", 99.674, 14.952], ["M9", 99.674, 20.952], ["M9", 99.674, 26.952], ["M9", 99.674, 98.760], ["M9", 99.674, 104.760], ["M9", 99.674, 110.760], ["M9", 99.674, 182.568], ["M9", 99.674, 188.568], ["M9", 99.674, 194.568], ["M9", 99.674, 266.376], ["M9", 99.674, 272.376], ["M9", 99.674, 278.376], ["M9", 141.578, 56.856], ["M9", 141.578, 62.856], ["M9", 141.578, 68.856], ["M9", 141.578, 140.664], ["M9", 141.578, 146.664], ["M9", 141.578, 152.664], ["M9", 141.578, 224.472], ["M9", 141.578, 230.472], ["M9", 141.578, 236.472], ["M9", 141.578, 308.280], ["M9", 141.578, 314.280], ["M9", 141.578, 320.280], ["M9", 183.482, 14.952], ["M9", 183.482, 20.952], ["M9", 183.482, 26.952], ["M9", 183.482, 98.760], ["M9", 183.482, 104.760], ["M9", 183.482, 110.760], ["M9", 183.482, 182.568], ["M9", 183.482, 188.568], ["M9", 183.482, 194.568], ["M9", 183.482, 266.376], ["M9", 183.482, 272.376], ["M9", 183.482, 278.376], ["M9", 225.386, 56.856], ["M9", 225.386, 62.856], ["M9", 225.386, 68.856], ["M9", 225.386, 140.664], ["M9", 225.386, 146.664], ["M9", 225.386, 152.664], ["M9", 267.290, 14.952], ["M9", 267.290, 20.952], ["M9", 267.290, 26.952], ["M9", 267.290, 98.760], ["M9", 267.290, 104.760], ["M9", 267.290, 110.760], ["M9", 309.194, 56.856], ["M9", 309.194, 62.856], ["M9", 309.194, 68.856], ["M9", 309.194, 140.664], ["M9", 309.194, 146.664], ["M9", 309.194, 152.664], ["M9", 351.098, 14.952], ["M9", 351.098, 20.952], ["M9", 351.098, 26.952], ["M9", 351.098, 98.760], ["M9", 351.098, 104.760], ["M9", 351.098, 110.760]]
sources.VSS = [["M9", 12.666, 56.856], ["M9", 12.666, 62.856], ["M9", 12.666, 68.856], ["M9", 12.666, 140.664], ["M9", 12.666, 146.664], ["M9", 12.666, 152.664], ["M9", 12.666, 224.472], ["M9", 12.666, 230.472], ["M9", 12.666, 236.472], ["M9", 12.666, 308.280], ["M9", 12.666, 314.280], ["M9", 12.666, 320.280], ["M9", 54.570, 14.952], ["M9", 54.570, 20.952], ["M9", 54.570, 26.952], ["M9", 54.570, 98.760], ["M9", 54.570, 104.760], ["M9", 54.570, 110.760], ["M9", 54.570, 182.568], ["M9", 54.570, 188.568], ["M9", 54.570, 194.568], ["M9", 54.570, 266.376], ["M9", 54.570, 272.376], ["M9", 54.570, 278.376], ["M9", 96.474, 56.856], ["M9", 96.474, 62.856], ["M9", 96.474, 68.856], ["M9", 96.474, 140.664], ["M9", 96.474, 146.664], ["M9", 96.474, 152.664], ["M9", 96.474, 224.472], ["M9", 96.474, 230.472], ["M9", 96.474, 236.472], ["M9", 96.474, 308.280], ["M9", 96.474, 314.280], ["M9", 96.474, 320.280], ["M9", 138.378, 14.952], ["M9", 138.378, 20.952], ["M9", 138.378, 26.952], ["M9", 138.378, 98.760], ["M9", 138.378, 104.760], ["M9", 138.378, 110.760], ["M9", 138.378, 182.568], ["M9", 138.378, 188.568], ["M9", 138.378, 194.568], ["M9", 138.378, 266.376], ["M9", 138.378, 272.376], ["M9", 138.378, 278.376], ["M9", 180.282, 56.856], ["M9", 180.282, 62.856], ["M9", 180.282, 68.856], ["M9", 180.282, 140.664], ["M9", 180.282, 146.664], ["M9", 180.282, 152.664], ["M9", 180.282, 224.472], ["M9", 180.282, 230.472], ["M9", 180.282, 236.472], ["M9", 180.282, 308.280], ["M9", 180.282, 314.280], ["M9", 180.282, 320.280], ["M9", 222.186, 14.952], ["M9", 222.186, 20.952], ["M9", 222.186, 26.952], ["M9", 222.186, 98.760], ["M9", 222.186, 104.760], ["M9", 222.186, 110.760], ["M9", 264.090, 56.856], ["M9", 264.090, 62.856], ["M9", 264.090, 68.856], ["M9", 264.090, 140.664], ["M9", 264.090, 146.664], ["M9", 264.090, 152.664], ["M9", 305.994, 14.952], ["M9", 305.994, 20.952], ["M9", 305.994, 26.952], ["M9", 305.994, 98.760], ["M9", 305.994, 104.760], ["M9", 305.994, 110.760], ["M9", 347.898, 56.856], ["M9", 347.898, 62.856], ["M9", 347.898, 68.856], ["M9", 347.898, 140.664], ["M9", 347.898, 146.664], ["M9", 347.898, 152.664]]

# Ring node crossings: a four-phase handshake between ring_clk and core_clk, as in the slice
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.access_request", "u_ring_node.u_access.active", "u_ring_node.u_access.done"]
reason = "request, active and done of the ring access handshake, each through a two-flop mqe_sync"

[[crossing]]
scheme = "reset"
from = ["core_reset_n", "ring_reset_n"]
modes = ["func"]
reason = "each domain's registered reset reaches the other only through a two-flop mqe_sync, so that each side sees the other in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold_write", "u_ring_node.hold_table", "u_ring_node.hold_address", "u_ring_node.hold_data"]
reason = "ring-side command registers without reset, held from before the request rises until done is seen; the core side uses them, and the top's tables take them, only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_access.response_error", "u_ring_node.u_access.response_data"]
to = ["u_ring_node.result_error", "u_ring_node.result_data"]
reason = "core-side answer registers without reset, loaded before done rises and held until the ring side drops its request; the ring side loads them only once the synchronized done is seen"
