{
 "top": "lds_top",
 "files": [
  "rtl/lds_pkg.sv",
  "rtl/lds_clock_gate.sv",
  "rtl/lds_sync.sv",
  "rtl/lds_sram.sv",
  "rtl/lds_bank.sv",
  "rtl/lds_return_select.sv",
  "rtl/lds_bank_group.sv",
  "rtl/lds_lane_request.sv",
  "rtl/lds_lane_conflict.sv",
  "rtl/lds_lane_address.sv",
  "rtl/lds_lane_pass.sv",
  "rtl/lds_lane_permute.sv",
  "rtl/lds_lane_broadcast.sv",
  "rtl/lds_lane_return.sv",
  "rtl/lds_lane.sv",
  "rtl/lds_request_pipe.sv",
  "rtl/lds_return_pipe.sv",
  "rtl/lds_clock_control.sv",
  "rtl/lds_event_counters.sv",
  "rtl/lds_ring_node.sv",
  "rtl/lds_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "lds_tb",
  "files": [
   "tb/lds_request_checks.sv",
   "tb/lds_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=basic",
   "+test=conflicts",
   "+test=gaps",
   "+test=permutes",
   "+test=ring",
   "+test=resets",
   "+test=counters",
   "+test=random",
   "+test=workload"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "ref/lds_ref.py",
 "macros": [
  "fakeram7_256x32",
  "lds_bank_group",
  "lds_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/lds_top/config.mk",
  "sdc": [
   "flow/constraints/lds_top.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ]
}