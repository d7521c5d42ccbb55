# Slack of the share path on a routed slice, for the run record

source flow/lib/common.tcl
source flow/tc_slice/setup.tcl
source flow/tc_slice_metal/trace.tcl

set ::clock_tree_built 1
read_db $::env(SHARE_PATH_DB)
read_timing_views $repair_corners
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(SHARE_PATH_SPEF)

proc slacks {args} {
  set figures {}
  foreach {delay corner} {max SS min FF} {
    set path [find_timing_paths {*}$args -path_delay $delay -scene $corner]
    lappend figures [expr {[llength $path] ? [format %.1f [get_property $path slack]] : "-"}]
  }
  return $figures
}

proc pin_of {inst pin} {
  get_pins "[$inst getName]/$pin"
}

# setup at SS and hold at FF through the merge check and each input of the
# OR3 that the change cuts into
set lines [list [join {path "SS setup slack ps" "FF hold slack ps"} \t]]
lassign [merge_check] join conflict_or
lappend lines [join [list "merge check, [$join getName]/Y" {*}[slacks -through [pin_of $join Y]]] \t]
foreach {label cells} {"split_pending" u_scheduler.split_pending* "beat_valid[1]" u_scheduler.beat_valid\[1\]*
  "the SRAM enables" u_scheduler.sram_enable* "the FIFO, by pop" u_fifo.*} {
  set ends [get_pins -of_objects [get_cells $cells] -filter "direction == input"]
  lappend lines [join [list "  into $label" {*}[slacks -through [pin_of $join Y] -to $ends]] \t]
}
foreach pin {A B C} {
  set net [pin_net $conflict_or $pin]
  set driver [driver_of $net]
  lappend lines [join [list "[$conflict_or getName]/$pin from [$driver getName] ([master_of $driver])" \
    {*}[slacks -through [pin_of $conflict_or $pin]]] \t]
}

# from the registers that feed the packet decode, and into the share
# register once it is wired
set sources {}
foreach name {u_fill_input.beat_data[0]$_DFF_P_ u_fill_input.beat_data[1]$_DFF_P_ u_fill_input.beat_data[2]$_DFF_P_
  u_fill_input.beat_data[3]$_DFF_P_ u_fill_input.beat_data[8]$_DFF_P_ u_fill_input.beat_kind[0]$_DFF_P_
  u_fill_input.beat_kind[1]$_DFF_P_ u_fill_input.beat_valid$_SDFF_PP0_} {
  lappend sources [pin_of [find_register $name] CLK]
}
lappend lines [join [list "from the beat registers that feed the packet decode" {*}[slacks -from $sources]] \t]
set reset [pin_of [find_register rst_n_q\$_DFF_P_] CLK]
lappend lines [join [list "from the slice reset register" {*}[slacks -from $reset]] \t]

set flop [find_inst spare_${share_island}_flop0]
if {[pin_net $flop D] ne [[ord::get_db_block] findNet spare_${share_island}_low]} {
  lappend lines [join [list "into the share register [$flop getName]/D" {*}[slacks -to [pin_of $flop D]]] \t]
}

set file [open $::env(SHARE_PATH_REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
