# SRAM input pins of a stage: the hold cells and buffers in front of each,
# and the least hold slack into them at both repair corners

source flow/lib/common.tcl
source flow/tc_slice/setup.tcl

set stage $::env(SRAM_STAGE)
if {$stage in {floorplan place}} {
  load_stage $stage $repair_corners
} else {
  load_routed_stage $stage
}
estimate_parasitics -placement

# cells between each pin and the register or gate that drives it
set block [ord::get_db_block]
set pins 0
set cells 0
set by_count {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
    incr pins
    set chain 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [lsearch -inline -regexp [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? $other : ""} }] .]
      if {$driver eq "" || ![regexp {^(HB|BUF)} [[[$driver getInst] getMaster] getName]]} break
      incr chain
      set net [[[$driver getInst] findITerm A] getNet]
    }
    incr cells $chain
    dict incr by_count $chain
  }
}
puts "sram pins: $pins data, address and control inputs, $cells hold cells and buffers in front of them"
foreach count [lsort -integer [dict keys $by_count]] {
  puts "sram pins: [dict get $by_count $count] pins behind $count"
}

# hold into the SRAMs
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == $macro_masters" *] -filter "direction == input"]
foreach corner $repair_corners {
  report_checks -path_delay min -scene $corner -to $sram_pins -group_path_count 3 -format end
}
report_checks -path_delay min -scene FF -to $sram_pins -digits 1
foreach corner $repair_corners {
  set short [llength [find_timing_paths -path_delay min -scene $corner -to $sram_pins -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $hold_margin]]
  puts "sram pins: $short pins under $hold_margin ps of hold slack at $corner"
}
