{
  "top": "tc_slice",
  "files": [
    "build/half/src/rtl/tc_pkg.sv",
    "build/half/src/rtl/tc_clock_gate.sv",
    "build/half/src/rtl/tc_sram.sv",
    "build/half/src/rtl/tc_bank.sv",
    "build/half/src/rtl/tc_req_port.sv",
    "build/half/src/rtl/tc_addr_axis.sv",
    "build/half/src/rtl/tc_addr_unit.sv",
    "build/half/src/rtl/tc_brick_match.sv",
    "build/half/src/rtl/tc_directory_entry.sv",
    "build/half/src/rtl/tc_directory.sv",
    "build/half/src/rtl/tc_config_decode.sv",
    "build/half/src/rtl/tc_border.sv",
    "build/half/src/rtl/tc_fill_input.sv",
    "build/half/src/rtl/tc_miss_port.sv",
    "build/half/src/rtl/tc_fifo.sv",
    "build/half/src/rtl/tc_scheduler.sv",
    "build/half/src/rtl/tc_fill_write.sv",
    "build/half/src/rtl/tc_crossbar.sv",
    "build/half/src/rtl/tc_ret_port.sv",
    "build/half/src/rtl/tc_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tc_slice_tb",
    "files": ["build/half/src/tb/models/ICGx1_ASAP7_75t_R.sv", "build/half/src/tb/tc_ref_pkg.sv", "build/half/src/tb/tc_slice_tb.sv"],
    "inc": ["build/half/src/tb"],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=merged", "+test=conflict", "+test=stress", "+test=reset",
                 "+test=credits", "+test=edges", "+test=invalidate", "+test=uniform",
                 "+test=directory", "+test=border", "+test=share"]
  },
  "spec": "doc/specification.rst",
  "model": "build/half/src/tb/tc_ref_pkg.sv",
  "macros": ["fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/half.mk", "sdc": ["build/half/src/constraints/tc_slice_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
