# Fill, the final database and its parasitics, and timing on extracted wires

source flow/lib/common.tcl
source flow/tc_slice/setup.tcl
source flow/lib/finish.tcl

foreach corner $repair_corners {
  report_clock_latency -scene $corner
  report_clock_skew -scene $corner
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage final
