# A delay cell at each of the spine's scan inputs, ahead of hold repair on
# the global routes
#
# The 0 ps minimum delay of scan_in counts from the reference register's
# early clock, and the chain's first flop, behind a clock gate at the west
# end, takes its late one. Hold repair stops 20 ps short on the global
# routes, but the extracted layout read 10 ps less and sign-off another
# 6 ps less, so the first routed layout kept +3.8 ps at FF on scan_in[48].
# Each port's net between the port and its hold cell takes one more delay
# cell, which repair may not remove.

set scan_input_hold_cell HB1xp67_ASAP7_75t_R

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
unset_dont_use $scan_input_hold_cell
set added {}
for {set chain $spine_first_chain} {$chain < $spine_first_chain + $spine_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} { fail "no port scan_in\[$chain\]" }
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {$core_margin + 1.0}]
  set buffer [insert_buffer -buffer_cell $scan_input_hold_cell -net [[$port getNet] getName] \
    -location [list $x $y] -buffer_name scan_input_hold -net_name scan_input_hold_net]
  [$block findInst [get_name $buffer]] setDoNotTouch 1
  lappend added [$port getName]
}
set_dont_use $scan_input_hold_cell
puts "groute: $scan_input_hold_cell at [join $added {, }]"
