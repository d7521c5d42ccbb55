# Both levels linked flat for timing: the cluster's netlist with every slice
# instance linked to the slice's netlist, the views of one corner, each level's
# parasitics and the constraints of one mode

set flat_corner $::env(FLAT_CORNER)
set flat_slice_count 8
set flat_physical_cells {TAPCELL* FILLER* DECAP*}
# the slice's SRAM, FLAT_MACRO where a version's slice takes another
set flat_macro [expr {[info exists ::env(FLAT_MACRO)] ? $::env(FLAT_MACRO) : "fakeram_256x64"}]

proc flat_fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc flat_require {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { flat_fail "$variable is not set" }
  set path $::env($variable)
  if {![file readable $path]} { flat_fail "$path ($variable) is missing" }
  return $path
}

# Cells that are not physical-only, by filter
proc flat_logic_filter {} {
  global flat_physical_cells
  set terms {"is_hierarchical == false"}
  foreach pattern $flat_physical_cells { lappend terms "ref_name !~ $pattern" }
  join $terms " && "
}

proc flat_link {} {
  global flat_corner flat_slice_count flat_macro
  set cluster_netlist [flat_require FLAT_CLUSTER_NETLIST]
  set slice_netlist [flat_require FLAT_SLICE_NETLIST]
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

  # cells of every Vt first, since the first file sets the units; the SRAM's
  # one view serves every corner
  foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${flat_corner}_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${flat_corner}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${flat_corner}_nldm_220122.lib.gz
  }
  read_liberty $lib_dir/$flat_macro.lib

  read_verilog $cluster_netlist
  read_verilog $slice_netlist
  link_design tc_cluster

  set slices [get_cells -filter "ref_name == tc_slice" *]
  if {[llength $slices] != $flat_slice_count} {
    flat_fail "[llength $slices] instances of tc_slice, not $flat_slice_count"
  }

  # Fill and tap cells have no timing view and stay empty boxes. Any other
  # cell without one would hide its paths, so it stops the run. The slices
  # share one module, so the first stands for all.
  set missing {}
  foreach scope [list "" "[get_full_name [lindex $slices 0]]/"] {
    foreach cell [get_cells -filter [flat_logic_filter] ${scope}*] {
      if {![llength [get_lib_cells -quiet -of_objects $cell]]} { lappend missing [get_full_name $cell] }
    }
  }
  if {[llength $missing]} {
    flat_fail "[llength $missing] cells have no timing view at $flat_corner, such as [lindex $missing 0]"
  }
  return $slices
}

# The cluster's parasitics at the top, the slice's in each slice instance.
# A net across the slice boundary must then carry the wires of both levels:
# a timer that keeps one level's network for such a net (OpenSTA 3.1 keeps
# the top's) would time the boundary on part of its wire, so that stops the run.
proc flat_read_parasitics {slices} {
  set cluster_spef [flat_require FLAT_CLUSTER_SPEF]
  set slice_spef [flat_require FLAT_SLICE_SPEF]
  read_spef $cluster_spef
  set boundary [get_pins -of_objects $slices]
  set top_wire {}
  foreach pin $boundary {
    lappend top_wire [get_property [lindex [get_nets -of_objects $pin] 0] wire_capacitance]
  }
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $slice_spef
  }
  set short {}
  foreach pin $boundary top $top_wire {
    if {[get_property [lindex [get_nets -of_objects $pin] 0] wire_capacitance] <= $top} { lappend short [get_full_name $pin] }
  }
  if {[llength $short]} {
    flat_fail "[llength $short] nets across the slice boundary lack the slice's wire, such as the one on [lindex $short 0]"
  }
}

# Every driver with a load must have parasitics: a net left without them
# would be timed as an ideal wire
proc flat_require_parasitics {report} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set out [open $report w]
  puts $out $text
  close $out
  set bare {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} continue
    set name [string trim $line]
    if {$section eq "" || $name eq ""} continue
    if {$section eq "partially unannotated"} {
      lappend bare "$name (partly)"
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} { flat_fail "unannotated driver '$name' is neither a pin nor a port" }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    # a driver whose net reaches no other pin or port has nothing to time
    set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    if {$others > 0} { lappend bare $name }
  }
  if {![regexp {Found \d+ unannotated drivers} $text]} {
    flat_fail "the parasitic annotation report could not be read, see $report"
  }
  if {[llength $bare]} {
    flat_fail "[llength $bare] drivers with loads lack parasitics, such as [lindex $bare 0], see $report"
  }
}

# The mode's constraints against the built tree. The SDC sets loads on the
# ports, which the timer only takes for annotated nets once their parasitics
# are read again, so the cluster's are read a second time.
proc flat_read_mode {} {
  global flat_macro
  set sdc [flat_require FLAT_SDC]
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(FLAT_CLUSTER_SPEF)

  # 5% on-chip variation on every cell and net, and 10% on the SRAM, whose
  # view is the only one at every corner
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
  set sram [get_lib_cells */$flat_macro]
  set_timing_derate -early -cell_delay 0.90 $sram
  set_timing_derate -late -cell_delay 1.10 $sram
  set_timing_derate -early -cell_check 1.10 $sram
  set_timing_derate -late -cell_check 1.10 $sram
}
