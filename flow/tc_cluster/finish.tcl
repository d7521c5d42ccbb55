# Fill, the final database and its parasitics, and timing on extracted wires

source flow/lib/common.tcl
source flow/tc_cluster/setup.tcl
source flow/tc_cluster/clock_report.tcl
source flow/lib/finish.tcl

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_arrivals final $repair_corners
report_stage final
