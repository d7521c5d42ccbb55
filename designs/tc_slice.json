{
  "top": "tc_slice",
  "files": [
    "rtl/tc_pkg.sv",
    "rtl/tc_clock_gate.sv",
    "rtl/tc_sram.sv",
    "rtl/tc_bank.sv",
    "rtl/tc_req_port.sv",
    "rtl/tc_addr_axis.sv",
    "rtl/tc_addr_unit.sv",
    "rtl/tc_brick_match.sv",
    "rtl/tc_directory_entry.sv",
    "rtl/tc_directory.sv",
    "rtl/tc_config_decode.sv",
    "rtl/tc_fill_input.sv",
    "rtl/tc_miss_port.sv",
    "rtl/tc_fifo.sv",
    "rtl/tc_scheduler.sv",
    "rtl/tc_fill_write.sv",
    "rtl/tc_crossbar.sv",
    "rtl/tc_ret_port.sv",
    "rtl/tc_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tc_slice_tb",
    "files": ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/tc_ref_pkg.sv", "tb/tc_slice_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=merged", "+test=conflict", "+test=stress", "+test=reset",
                 "+test=credits", "+test=edges", "+test=invalidate", "+test=uniform",
                 "+test=directory"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tc_ref_pkg.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/tc_slice_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
