include = "signoff/lds_top.limits.toml"
design = "designs/lds_top.json"
patience = 4

[files]
synth = "build/lds_top/results/asap7/lds_top/base/1_2_yosys.v"
odb = "build/lds_top/results/asap7/lds_top/base/6_final.odb"
gds = "build/lds_top/results/asap7/lds_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/lds_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lds_top.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/fakeram7_256x32.sv"]

# asynchronous inputs and crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each released through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.control_force_on_q", "u_event_counters.snapshot_request_q", "u_ring_node.snapshot_ack_q"]
reason = "FORCE_ON level and the snapshot handshake toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_event_counters.beats_hold_q", "u_event_counters.replays_hold_q"]
reason = "holding registers stay still from the request toggle until the ring's acknowledge returns"

# scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
