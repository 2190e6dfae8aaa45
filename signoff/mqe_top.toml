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

# Bumps on a 41.904 um grid, VDD and VSS alternating, rows centred on the die, each
# 16 um pad feeding the three M9 straps of its net beneath it at three points each.
# Written by flow/mqe_top/bumps.tcl from the floorplan; make top-floorplan checks them.
[power]
sources.VDD = [["M9", 10.228, 6.744], ["M9", 10.228, 12.744], ["M9", 10.228, 18.744], ["M9", 15.466, 6.744], ["M9", 15.466, 12.744], ["M9", 15.466, 18.744], ["M9", 20.704, 6.744], ["M9", 20.704, 12.744], ["M9", 20.704, 18.744], ["M9", 10.228, 90.552], ["M9", 10.228, 96.552], ["M9", 10.228, 102.552], ["M9", 15.466, 90.552], ["M9", 15.466, 96.552], ["M9", 15.466, 102.552], ["M9", 20.704, 90.552], ["M9", 20.704, 96.552], ["M9", 20.704, 102.552], ["M9", 10.228, 174.360], ["M9", 10.228, 180.360], ["M9", 10.228, 186.360], ["M9", 15.466, 174.360], ["M9", 15.466, 180.360], ["M9", 15.466, 186.360], ["M9", 20.704, 174.360], ["M9", 20.704, 180.360], ["M9", 20.704, 186.360], ["M9", 10.228, 258.168], ["M9", 10.228, 264.168], ["M9", 10.228, 270.168], ["M9", 15.466, 258.168], ["M9", 15.466, 264.168], ["M9", 15.466, 270.168], ["M9", 20.704, 258.168], ["M9", 20.704, 264.168], ["M9", 20.704, 270.168], ["M9", 10.228, 341.976], ["M9", 10.228, 347.976], ["M9", 10.228, 353.976], ["M9", 15.466, 341.976], ["M9", 15.466, 347.976], ["M9", 15.466, 353.976], ["M9", 20.704, 341.976], ["M9", 20.704, 347.976], ["M9", 20.704, 353.976], ["M9", 52.132, 48.648], ["M9", 52.132, 54.648], ["M9", 52.132, 60.648], ["M9", 57.370, 48.648], ["M9", 57.370, 54.648], ["M9", 57.370, 60.648], ["M9", 62.608, 48.648], ["M9", 62.608, 54.648], ["M9", 62.608, 60.648], ["M9", 52.132, 132.456], ["M9", 52.132, 138.456], ["M9", 52.132, 144.456], ["M9", 57.370, 132.456], ["M9", 57.370, 138.456], ["M9", 57.370, 144.456], ["M9", 62.608, 132.456], ["M9", 62.608, 138.456], ["M9", 62.608, 144.456], ["M9", 52.132, 216.264], ["M9", 52.132, 222.264], ["M9", 52.132, 228.264], ["M9", 57.370, 216.264], ["M9", 57.370, 222.264], ["M9", 57.370, 228.264], ["M9", 62.608, 216.264], ["M9", 62.608, 222.264], ["M9", 62.608, 228.264], ["M9", 52.132, 300.072], ["M9", 52.132, 306.072], ["M9", 52.132, 312.072], ["M9", 57.370, 300.072], ["M9", 57.370, 306.072], ["M9", 57.370, 312.072], ["M9", 62.608, 300.072], ["M9", 62.608, 306.072], ["M9", 62.608, 312.072], ["M9", 94.036, 6.744], ["M9", 94.036, 12.744], ["M9", 94.036, 18.744], ["M9", 99.274, 6.744], ["M9", 99.274, 12.744], ["M9", 99.274, 18.744], ["M9", 104.512, 6.744], ["M9", 104.512, 12.744], ["M9", 104.512, 18.744], ["M9", 94.036, 90.552], ["M9", 94.036, 96.552], ["M9", 94.036, 102.552], ["M9", 99.274, 90.552], ["M9", 99.274, 96.552], ["M9", 99.274, 102.552], ["M9", 104.512, 90.552], ["M9", 104.512, 96.552], ["M9", 104.512, 102.552], ["M9", 94.036, 174.360], ["M9", 94.036, 180.360], ["M9", 94.036, 186.360], ["M9", 99.274, 174.360], ["M9", 99.274, 180.360], ["M9", 99.274, 186.360], ["M9", 104.512, 174.360], ["M9", 104.512, 180.360], ["M9", 104.512, 186.360], ["M9", 94.036, 258.168], ["M9", 94.036, 264.168], ["M9", 94.036, 270.168], ["M9", 99.274, 258.168], ["M9", 99.274, 264.168], ["M9", 99.274, 270.168], ["M9", 104.512, 258.168], ["M9", 104.512, 264.168], ["M9", 104.512, 270.168], ["M9", 94.036, 341.976], ["M9", 94.036, 347.976], ["M9", 94.036, 353.976], ["M9", 99.274, 341.976], ["M9", 99.274, 347.976], ["M9", 99.274, 353.976], ["M9", 104.512, 341.976], ["M9", 104.512, 347.976], ["M9", 104.512, 353.976], ["M9", 135.940, 48.648], ["M9", 135.940, 54.648], ["M9", 135.940, 60.648], ["M9", 141.178, 48.648], ["M9", 141.178, 54.648], ["M9", 141.178, 60.648], ["M9", 146.416, 48.648], ["M9", 146.416, 54.648], ["M9", 146.416, 60.648], ["M9", 135.940, 132.456], ["M9", 135.940, 138.456], ["M9", 135.940, 144.456], ["M9", 141.178, 132.456], ["M9", 141.178, 138.456], ["M9", 141.178, 144.456], ["M9", 146.416, 132.456], ["M9", 146.416, 138.456], ["M9", 146.416, 144.456], ["M9", 135.940, 216.264], ["M9", 135.940, 222.264], ["M9", 135.940, 228.264], ["M9", 141.178, 216.264], ["M9", 141.178, 222.264], ["M9", 141.178, 228.264], ["M9", 146.416, 216.264], ["M9", 146.416, 222.264], ["M9", 146.416, 228.264], ["M9", 135.940, 300.072], ["M9", 135.940, 306.072], ["M9", 135.940, 312.072], ["M9", 141.178, 300.072], ["M9", 141.178, 306.072], ["M9", 141.178, 312.072], ["M9", 146.416, 300.072], ["M9", 146.416, 306.072], ["M9", 146.416, 312.072], ["M9", 177.844, 6.744], ["M9", 177.844, 12.744], ["M9", 177.844, 18.744], ["M9", 183.082, 6.744], ["M9", 183.082, 12.744], ["M9", 183.082, 18.744], ["M9", 188.320, 6.744], ["M9", 188.320, 12.744], ["M9", 188.320, 18.744], ["M9", 177.844, 90.552], ["M9", 177.844, 96.552], ["M9", 177.844, 102.552], ["M9", 183.082, 90.552], ["M9", 183.082, 96.552], ["M9", 183.082, 102.552], ["M9", 188.320, 90.552], ["M9", 188.320, 96.552], ["M9", 188.320, 102.552], ["M9", 177.844, 174.360], ["M9", 177.844, 180.360], ["M9", 177.844, 186.360], ["M9", 183.082, 174.360], ["M9", 183.082, 180.360], ["M9", 183.082, 186.360], ["M9", 188.320, 174.360], ["M9", 188.320, 180.360], ["M9", 188.320, 186.360], ["M9", 177.844, 258.168], ["M9", 177.844, 264.168], ["M9", 177.844, 270.168], ["M9", 183.082, 258.168], ["M9", 183.082, 264.168], ["M9", 183.082, 270.168], ["M9", 188.320, 258.168], ["M9", 188.320, 264.168], ["M9", 188.320, 270.168], ["M9", 177.844, 341.976], ["M9", 177.844, 347.976], ["M9", 177.844, 353.976], ["M9", 183.082, 341.976], ["M9", 183.082, 347.976], ["M9", 183.082, 353.976], ["M9", 188.320, 341.976], ["M9", 188.320, 347.976], ["M9", 188.320, 353.976], ["M9", 219.748, 48.648], ["M9", 219.748, 54.648], ["M9", 219.748, 60.648], ["M9", 224.986, 48.648], ["M9", 224.986, 54.648], ["M9", 224.986, 60.648], ["M9", 230.224, 48.648], ["M9", 230.224, 54.648], ["M9", 230.224, 60.648], ["M9", 219.748, 132.456], ["M9", 219.748, 138.456], ["M9", 219.748, 144.456], ["M9", 224.986, 132.456], ["M9", 224.986, 138.456], ["M9", 224.986, 144.456], ["M9", 230.224, 132.456], ["M9", 230.224, 138.456], ["M9", 230.224, 144.456], ["M9", 261.652, 6.744], ["M9", 261.652, 12.744], ["M9", 261.652, 18.744], ["M9", 266.890, 6.744], ["M9", 266.890, 12.744], ["M9", 266.890, 18.744], ["M9", 272.128, 6.744], ["M9", 272.128, 12.744], ["M9", 272.128, 18.744], ["M9", 261.652, 90.552], ["M9", 261.652, 96.552], ["M9", 261.652, 102.552], ["M9", 266.890, 90.552], ["M9", 266.890, 96.552], ["M9", 266.890, 102.552], ["M9", 272.128, 90.552], ["M9", 272.128, 96.552], ["M9", 272.128, 102.552], ["M9", 303.556, 48.648], ["M9", 303.556, 54.648], ["M9", 303.556, 60.648], ["M9", 308.794, 48.648], ["M9", 308.794, 54.648], ["M9", 308.794, 60.648], ["M9", 314.032, 48.648], ["M9", 314.032, 54.648], ["M9", 314.032, 60.648], ["M9", 303.556, 132.456], ["M9", 303.556, 138.456], ["M9", 303.556, 144.456], ["M9", 308.794, 132.456], ["M9", 308.794, 138.456], ["M9", 308.794, 144.456], ["M9", 314.032, 132.456], ["M9", 314.032, 138.456], ["M9", 314.032, 144.456], ["M9", 345.460, 6.744], ["M9", 345.460, 12.744], ["M9", 345.460, 18.744], ["M9", 350.698, 6.744], ["M9", 350.698, 12.744], ["M9", 350.698, 18.744], ["M9", 355.936, 6.744], ["M9", 355.936, 12.744], ["M9", 355.936, 18.744], ["M9", 345.460, 90.552], ["M9", 345.460, 96.552], ["M9", 345.460, 102.552], ["M9", 350.698, 90.552], ["M9", 350.698, 96.552], ["M9", 350.698, 102.552], ["M9", 355.936, 90.552], ["M9", 355.936, 96.552], ["M9", 355.936, 102.552]]
sources.VSS = [["M9", 8.628, 48.648], ["M9", 8.628, 54.648], ["M9", 8.628, 60.648], ["M9", 13.866, 48.648], ["M9", 13.866, 54.648], ["M9", 13.866, 60.648], ["M9", 19.104, 48.648], ["M9", 19.104, 54.648], ["M9", 19.104, 60.648], ["M9", 8.628, 132.456], ["M9", 8.628, 138.456], ["M9", 8.628, 144.456], ["M9", 13.866, 132.456], ["M9", 13.866, 138.456], ["M9", 13.866, 144.456], ["M9", 19.104, 132.456], ["M9", 19.104, 138.456], ["M9", 19.104, 144.456], ["M9", 8.628, 216.264], ["M9", 8.628, 222.264], ["M9", 8.628, 228.264], ["M9", 13.866, 216.264], ["M9", 13.866, 222.264], ["M9", 13.866, 228.264], ["M9", 19.104, 216.264], ["M9", 19.104, 222.264], ["M9", 19.104, 228.264], ["M9", 8.628, 300.072], ["M9", 8.628, 306.072], ["M9", 8.628, 312.072], ["M9", 13.866, 300.072], ["M9", 13.866, 306.072], ["M9", 13.866, 312.072], ["M9", 19.104, 300.072], ["M9", 19.104, 306.072], ["M9", 19.104, 312.072], ["M9", 50.532, 6.744], ["M9", 50.532, 12.744], ["M9", 50.532, 18.744], ["M9", 55.770, 6.744], ["M9", 55.770, 12.744], ["M9", 55.770, 18.744], ["M9", 61.008, 6.744], ["M9", 61.008, 12.744], ["M9", 61.008, 18.744], ["M9", 50.532, 90.552], ["M9", 50.532, 96.552], ["M9", 50.532, 102.552], ["M9", 55.770, 90.552], ["M9", 55.770, 96.552], ["M9", 55.770, 102.552], ["M9", 61.008, 90.552], ["M9", 61.008, 96.552], ["M9", 61.008, 102.552], ["M9", 50.532, 174.360], ["M9", 50.532, 180.360], ["M9", 50.532, 186.360], ["M9", 55.770, 174.360], ["M9", 55.770, 180.360], ["M9", 55.770, 186.360], ["M9", 61.008, 174.360], ["M9", 61.008, 180.360], ["M9", 61.008, 186.360], ["M9", 50.532, 258.168], ["M9", 50.532, 264.168], ["M9", 50.532, 270.168], ["M9", 55.770, 258.168], ["M9", 55.770, 264.168], ["M9", 55.770, 270.168], ["M9", 61.008, 258.168], ["M9", 61.008, 264.168], ["M9", 61.008, 270.168], ["M9", 50.532, 341.976], ["M9", 50.532, 347.976], ["M9", 50.532, 353.976], ["M9", 55.770, 341.976], ["M9", 55.770, 347.976], ["M9", 55.770, 353.976], ["M9", 61.008, 341.976], ["M9", 61.008, 347.976], ["M9", 61.008, 353.976], ["M9", 92.436, 48.648], ["M9", 92.436, 54.648], ["M9", 92.436, 60.648], ["M9", 97.674, 48.648], ["M9", 97.674, 54.648], ["M9", 97.674, 60.648], ["M9", 102.912, 48.648], ["M9", 102.912, 54.648], ["M9", 102.912, 60.648], ["M9", 92.436, 132.456], ["M9", 92.436, 138.456], ["M9", 92.436, 144.456], ["M9", 97.674, 132.456], ["M9", 97.674, 138.456], ["M9", 97.674, 144.456], ["M9", 102.912, 132.456], ["M9", 102.912, 138.456], ["M9", 102.912, 144.456], ["M9", 92.436, 216.264], ["M9", 92.436, 222.264], ["M9", 92.436, 228.264], ["M9", 97.674, 216.264], ["M9", 97.674, 222.264], ["M9", 97.674, 228.264], ["M9", 102.912, 216.264], ["M9", 102.912, 222.264], ["M9", 102.912, 228.264], ["M9", 92.436, 300.072], ["M9", 92.436, 306.072], ["M9", 92.436, 312.072], ["M9", 97.674, 300.072], ["M9", 97.674, 306.072], ["M9", 97.674, 312.072], ["M9", 102.912, 300.072], ["M9", 102.912, 306.072], ["M9", 102.912, 312.072], ["M9", 134.340, 6.744], ["M9", 134.340, 12.744], ["M9", 134.340, 18.744], ["M9", 139.578, 6.744], ["M9", 139.578, 12.744], ["M9", 139.578, 18.744], ["M9", 144.816, 6.744], ["M9", 144.816, 12.744], ["M9", 144.816, 18.744], ["M9", 134.340, 90.552], ["M9", 134.340, 96.552], ["M9", 134.340, 102.552], ["M9", 139.578, 90.552], ["M9", 139.578, 96.552], ["M9", 139.578, 102.552], ["M9", 144.816, 90.552], ["M9", 144.816, 96.552], ["M9", 144.816, 102.552], ["M9", 134.340, 174.360], ["M9", 134.340, 180.360], ["M9", 134.340, 186.360], ["M9", 139.578, 174.360], ["M9", 139.578, 180.360], ["M9", 139.578, 186.360], ["M9", 144.816, 174.360], ["M9", 144.816, 180.360], ["M9", 144.816, 186.360], ["M9", 134.340, 258.168], ["M9", 134.340, 264.168], ["M9", 134.340, 270.168], ["M9", 139.578, 258.168], ["M9", 139.578, 264.168], ["M9", 139.578, 270.168], ["M9", 144.816, 258.168], ["M9", 144.816, 264.168], ["M9", 144.816, 270.168], ["M9", 134.340, 341.976], ["M9", 134.340, 347.976], ["M9", 134.340, 353.976], ["M9", 139.578, 341.976], ["M9", 139.578, 347.976], ["M9", 139.578, 353.976], ["M9", 144.816, 341.976], ["M9", 144.816, 347.976], ["M9", 144.816, 353.976], ["M9", 176.244, 48.648], ["M9", 176.244, 54.648], ["M9", 176.244, 60.648], ["M9", 181.482, 48.648], ["M9", 181.482, 54.648], ["M9", 181.482, 60.648], ["M9", 186.720, 48.648], ["M9", 186.720, 54.648], ["M9", 186.720, 60.648], ["M9", 176.244, 132.456], ["M9", 176.244, 138.456], ["M9", 176.244, 144.456], ["M9", 181.482, 132.456], ["M9", 181.482, 138.456], ["M9", 181.482, 144.456], ["M9", 186.720, 132.456], ["M9", 186.720, 138.456], ["M9", 186.720, 144.456], ["M9", 176.244, 216.264], ["M9", 176.244, 222.264], ["M9", 176.244, 228.264], ["M9", 181.482, 216.264], ["M9", 181.482, 222.264], ["M9", 181.482, 228.264], ["M9", 186.720, 216.264], ["M9", 186.720, 222.264], ["M9", 186.720, 228.264], ["M9", 176.244, 300.072], ["M9", 176.244, 306.072], ["M9", 176.244, 312.072], ["M9", 181.482, 300.072], ["M9", 181.482, 306.072], ["M9", 181.482, 312.072], ["M9", 186.720, 300.072], ["M9", 186.720, 306.072], ["M9", 186.720, 312.072], ["M9", 218.148, 6.744], ["M9", 218.148, 12.744], ["M9", 218.148, 18.744], ["M9", 223.386, 6.744], ["M9", 223.386, 12.744], ["M9", 223.386, 18.744], ["M9", 228.624, 6.744], ["M9", 228.624, 12.744], ["M9", 228.624, 18.744], ["M9", 218.148, 90.552], ["M9", 218.148, 96.552], ["M9", 218.148, 102.552], ["M9", 223.386, 90.552], ["M9", 223.386, 96.552], ["M9", 223.386, 102.552], ["M9", 228.624, 90.552], ["M9", 228.624, 96.552], ["M9", 228.624, 102.552], ["M9", 260.052, 48.648], ["M9", 260.052, 54.648], ["M9", 260.052, 60.648], ["M9", 265.290, 48.648], ["M9", 265.290, 54.648], ["M9", 265.290, 60.648], ["M9", 270.528, 48.648], ["M9", 270.528, 54.648], ["M9", 270.528, 60.648], ["M9", 260.052, 132.456], ["M9", 260.052, 138.456], ["M9", 260.052, 144.456], ["M9", 265.290, 132.456], ["M9", 265.290, 138.456], ["M9", 265.290, 144.456], ["M9", 270.528, 132.456], ["M9", 270.528, 138.456], ["M9", 270.528, 144.456], ["M9", 301.956, 6.744], ["M9", 301.956, 12.744], ["M9", 301.956, 18.744], ["M9", 307.194, 6.744], ["M9", 307.194, 12.744], ["M9", 307.194, 18.744], ["M9", 312.432, 6.744], ["M9", 312.432, 12.744], ["M9", 312.432, 18.744], ["M9", 301.956, 90.552], ["M9", 301.956, 96.552], ["M9", 301.956, 102.552], ["M9", 307.194, 90.552], ["M9", 307.194, 96.552], ["M9", 307.194, 102.552], ["M9", 312.432, 90.552], ["M9", 312.432, 96.552], ["M9", 312.432, 102.552], ["M9", 343.860, 48.648], ["M9", 343.860, 54.648], ["M9", 343.860, 60.648], ["M9", 349.098, 48.648], ["M9", 349.098, 54.648], ["M9", 349.098, 60.648], ["M9", 354.336, 48.648], ["M9", 354.336, 54.648], ["M9", 354.336, 60.648], ["M9", 343.860, 132.456], ["M9", 343.860, 138.456], ["M9", 343.860, 144.456], ["M9", 349.098, 132.456], ["M9", 349.098, 138.456], ["M9", 349.098, 144.456], ["M9", 354.336, 132.456], ["M9", 354.336, 138.456], ["M9", 354.336, 144.456]]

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
