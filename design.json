{
 "top": "tc_cluster",
 "files": [
  "rtl/tc_pkg.sv",
  "rtl/tc_addr_axis.sv",
  "rtl/tc_addr_unit.sv",
  "rtl/tc_bank.sv",
  "rtl/tc_brick_match.sv",
  "rtl/tc_clock_gate.sv",
  "rtl/tc_cluster.sv",
  "rtl/tc_config_decode.sv",
  "rtl/tc_crossbar.sv",
  "rtl/tc_directory.sv",
  "rtl/tc_directory_entry.sv",
  "rtl/tc_fifo.sv",
  "rtl/tc_fill_broadcast.sv",
  "rtl/tc_fill_input.sv",
  "rtl/tc_fill_stage.sv",
  "rtl/tc_fill_write.sv",
  "rtl/tc_l2_req_port.sv",
  "rtl/tc_merge_table.sv",
  "rtl/tc_miss_arbiter.sv",
  "rtl/tc_miss_node.sv",
  "rtl/tc_miss_port.sv",
  "rtl/tc_req_port.sv",
  "rtl/tc_reset_pipe.sv",
  "rtl/tc_ret_port.sv",
  "rtl/tc_scheduler.sv",
  "rtl/tc_slice.sv",
  "rtl/tc_spine.sv",
  "rtl/tc_spine_skid.sv",
  "rtl/tc_sram.sv"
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
   "tb/tc_ref_pkg.sv",
   "tb/tc_cluster_tb.sv"
  ],
  "inc": [
   "tb"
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
   "+test=directory"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/tc_ref_pkg.sv",
 "macros": [
  "fakeram_256x64",
  "tc_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/cluster.mk",
  "sdc": [
   "constraints/tc_cluster_func.sdc"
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