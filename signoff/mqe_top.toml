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

# Scan flops and chains are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"
