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

# Budgets for ports that the specification's limits leave open: scan pins in func, every
# other pin in shift, and the drivers of the clock and reset pins. Shift gives each port
# 40% of the 10 ns period, as for the scan pins.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ret_*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[macro]]
name = "fakeram7_256x32"
model = ["model/fakeram7_256x32.sv"]

# hardened partitions, with the views that their own runs write
[[macro]]
name = "lds_bank_group"
lef = "build/lds_bank_group/results/asap7/lds_bank_group/base/lds_bank_group.lef"
gds = "build/lds_bank_group/results/asap7/lds_bank_group/base/6_final.gds"
lib = { slow = "build/lds_bank_group/results/asap7/lds_bank_group/base/lds_bank_group_slow.lib", typical = "build/lds_bank_group/results/asap7/lds_bank_group/base/lds_bank_group_typ.lib", fast = "build/lds_bank_group/results/asap7/lds_bank_group/base/lds_bank_group_fast.lib" }

[[macro]]
name = "lds_lane"
lef = "build/lds_lane/results/asap7/lds_lane/base/lds_lane.lef"
gds = "build/lds_lane/results/asap7/lds_lane/base/6_final.gds"
lib = { slow = "build/lds_lane/results/asap7/lds_lane/base/lds_lane_slow.lib", typical = "build/lds_lane/results/asap7/lds_lane/base/lds_lane_typ.lib", fast = "build/lds_lane/results/asap7/lds_lane/base/lds_lane_fast.lib" }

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
