include = "signoff/lds_lane.limits.toml"
design = "designs/lds_lane.json"
patience = 2

[files]
synth = "build/lds_lane/results/asap7/lds_lane/base/1_2_yosys.v"
odb = "build/lds_lane/results/asap7/lds_lane/base/6_final.odb"
gds = "build/lds_lane/results/asap7/lds_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/lds_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lds_lane.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/fakeram7_256x32.sv"]

# scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
