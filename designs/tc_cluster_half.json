{
 "top": "tc_cluster",
 "files": [
  "build/half/src/rtl/tc_pkg.sv",
  "build/half/src/rtl/tc_addr_axis.sv",
  "build/half/src/rtl/tc_addr_unit.sv",
  "build/half/src/rtl/tc_bank.sv",
  "build/half/src/rtl/tc_border.sv",
  "build/half/src/rtl/tc_brick_match.sv",
  "build/half/src/rtl/tc_clock_gate.sv",
  "build/half/src/rtl/tc_cluster.sv",
  "build/half/src/rtl/tc_config_decode.sv",
  "build/half/src/rtl/tc_crossbar.sv",
  "build/half/src/rtl/tc_directory.sv",
  "build/half/src/rtl/tc_directory_entry.sv",
  "build/half/src/rtl/tc_fifo.sv",
  "build/half/src/rtl/tc_fill_broadcast.sv",
  "build/half/src/rtl/tc_fill_input.sv",
  "build/half/src/rtl/tc_fill_stage.sv",
  "build/half/src/rtl/tc_fill_write.sv",
  "build/half/src/rtl/tc_l2_req_port.sv",
  "build/half/src/rtl/tc_merge_table.sv",
  "build/half/src/rtl/tc_miss_arbiter.sv",
  "build/half/src/rtl/tc_miss_node.sv",
  "build/half/src/rtl/tc_miss_port.sv",
  "build/half/src/rtl/tc_req_port.sv",
  "build/half/src/rtl/tc_reset_pipe.sv",
  "build/half/src/rtl/tc_ret_port.sv",
  "build/half/src/rtl/tc_scheduler.sv",
  "build/half/src/rtl/tc_slice.sv",
  "build/half/src/rtl/tc_spine.sv",
  "build/half/src/rtl/tc_spine_skid.sv",
  "build/half/src/rtl/tc_sram.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "tc_cluster_tb",
  "files": [
   "build/half/src/tb/tc_ref_pkg.sv",
   "build/half/src/tb/tc_cluster_tb.sv"
  ],
  "inc": [
   "build/half/src/tb"
  ],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=merged",
   "+test=conflict",
   "+test=workload",
   "+test=reset",
   "+test=merge",
   "+test=credits",
   "+test=edges",
   "+test=directory",
   "+test=split",
   "+test=border"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "build/half/src/tb/tc_ref_pkg.sv",
 "macros": [
  "fakeram7_128x64",
  "tc_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/half_cluster.mk",
  "sdc": [
   "build/half/src/constraints/tc_cluster_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}