# The read-sharing control drawn in the routed spare slice's spare cells

source flow/lib/common.tcl
source flow/tc_slice/setup.tcl

read_db $::env(METAL_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A DEF carries no dont_touch, so the final stage sets it again from this list
# of the spare slice's: spare gates and ties, port and scan enable buffers
set file [open $build_dir/dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { puts $file [list instance [$inst getName]] }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { puts $file [list net [$net getName]] }
}
close $file

source flow/tc_slice_metal/trace.tcl

proc spare {island cell master_pattern} {
  set inst [find_inst spare_${island}_$cell]
  expect {[string match $master_pattern [master_of $inst]]} "spare_${island}_$cell is [master_of $inst], not $master_pattern"
  return $inst
}

proc centre_distance {inst other} {
  set box [$inst getBBox]
  set other_box [$other getBBox]
  expr {abs(([$box xMin] + [$box xMax] - [$other_box xMin] - [$other_box xMax]) / 2)
    + abs(([$box yMin] + [$box yMax] - [$other_box yMin] - [$other_box yMax]) / 2)}
}

# Spare gates and tie nets are dont_touch, which bars every new connection
set touched [dict create]
set used_pins {}
proc join_net {inst pin net} {
  set iterm [$inst findITerm $pin]
  expect {$iterm ne "NULL"} "[plain_name [$inst getName]] has no pin $pin"
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set ::touched $old 1
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set ::touched $net 1
  if {[string match spare_* [$inst getName]]} {
    lappend ::used_pins [list [$inst getName] $pin]
  }
}

proc new_net {name} {
  set block [ord::get_db_block]
  expect {[$block findNet $name] eq "NULL"} "net $name is there already"
  odb::dbNet_create $block $name
}

# Every input of an unused spare gate sits on its island's tie, and its output
# is open
proc expect_unused {inst island} {
  set low [[ord::get_db_block] findNet spare_${island}_low]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      expect {[$iterm getNet] eq $low} "[$inst getName]/$pin is not on spare_${island}_low"
    } else {
      expect {[$iterm getNet] eq "NULL"} "[$inst getName]/$pin is not open"
    }
  }
}

# Synthesis kept the register names but not the merge net, so every net of
# the change is traced from named registers, and any finding other than the
# expected one stops the stage. Cells stay as they are; only pins change nets.

# merge check
lassign [merge_check] join conflict_or

# the one OR3 input whose fan-in is exactly the cut bank's compare
set bank_registers {}
foreach sample {0 1} {
  lassign $fifo_bank_compared low high
  set field [expr {$fifo_sample_base + $sample * $fifo_sample_bits + $fifo_bank_base + $merge_cut_bank * $fifo_bank_bits}]
  for {set bit [expr {$field + $low}]} {$bit <= $field + $high} {incr bit} {
    lappend bank_registers "u_fifo.head_entry\[$bit\]\$_DFF_P_"
  }
}
for {set slot 0} {$slot < 16} {incr slot} {
  lappend bank_registers "u_directory.g_entry\[$slot\].u_entry.uniform\$_DFF_P_"
}
set bank_registers [lsort $bank_registers]
set cut_pins {}
foreach pin {A B C} {
  if {[fanin_registers [pin_net $conflict_or $pin]] eq $bank_registers} {
    lappend cut_pins $pin
  }
}
expect {[llength $cut_pins] == 1} \
  "[llength $cut_pins] inputs of [$conflict_or getName] are the conflict term of bank $merge_cut_bank, not one"
set cut_pin [lindex $cut_pins 0]
set conflict_term [pin_net $conflict_or $cut_pin]
set conflict_gate [driver_of $conflict_term]
expect {[llength [loads_of $conflict_term]] == 1} "[$conflict_term getName] has other loads than the OR3"
puts "metal: the merge check is [$join getName], bank $merge_cut_bank's conflict term [$conflict_term getName]\
  from [$conflict_gate getName] ([master_of $conflict_gate]) into [$conflict_or getName]/$cut_pin"

# opcode and data bits of the fill beat, inverted at the flops' outputs
foreach bit {0 1 2 3 8} {
  set data_n($bit) [pin_net [find_register "u_fill_input.beat_data\[$bit\]\$_DFF_P_"] QN]
}

# The configuration packet, valid & kind == KIND_CONFIG (2), is one AND3 of
# kind[0]'s inverted output and inverters of kind[1]'s and valid's
set kind0_n [pin_net [find_register "u_fill_input.beat_kind\[0\]\$_DFF_P_"] QN]
set kind1_n [pin_net [find_register "u_fill_input.beat_kind\[1\]\$_DFF_P_"] QN]
set valid_n [pin_net [find_register "u_fill_input.beat_valid\$_SDFF_PP0_"] QN]
set packets {}
foreach load [loads_of $kind0_n] {
  lassign $load inst pin
  if {![string match AND3x* [master_of $inst]]} continue
  set others {}
  foreach other [lsearch -all -inline -not {A B C} $pin] {
    set driver [driver_of [pin_net $inst $other]]
    if {[string match INVx* [master_of $driver]]} {
      lappend others [pin_net $driver A]
    }
  }
  if {[lsort $others] eq [lsort [list $kind1_n $valid_n]]} {
    lappend packets [[$inst findITerm Y] getNet]
  }
}
expect {[llength $packets] == 1} "[llength $packets] AND3 gates decode the configuration packet, not one"
set packet [lindex $packets 0]

# spares of the change
set flop [spare $share_island flop0 SDFHx1_*]
set scan_next [pin_net $flop QN]
expect {[llength [loads_of $scan_next]] == 1 && [lindex [loads_of $scan_next] 0 1] eq "SI"} \
  "[$flop getName]/QN feeds other pins than the next scan input"
expect {[pin_net $flop D] eq [$block findNet spare_${share_island}_low]} "[$flop getName]/D is off its tie"
set cells {}
foreach {cell pattern} {nand0 NAND2x1_* nand1 NAND2x1_* nor0 NOR2x1_* nor1 NOR2x1_* inv0 INVx1_* inv1 INVx1_*
  aoi AOI22x1_* oai OAI22x1_* mux AO22x1_*} {
  dict set cells $cell [spare $share_island $cell $pattern]
  expect_unused [dict get $cells $cell] $share_island
}
set merge_gate [spare $merge_island mux AO22x1_*]
expect_unused $merge_gate $merge_island
set merge_high [$block findNet spare_${merge_island}_high]
expect {$merge_high ne "NULL" && [llength [$merge_high getITerms]] == 1} "spare_${merge_island}_high is taken"

# Slice reset: rst_n_q's register and its tree of buffers and inverters. The
# share register's hold gate takes the true-polarity net of the tree that is
# driven nearest to it.
set reset_register [find_register rst_n_q\$_DFF_P_]
set mux [dict get $cells mux]
set reset {}
set reset_distance 0
set nets [list [pin_net $reset_register QN] 1]
while {[llength $nets]} {
  set nets [lassign $nets net inverted]
  set driver [driver_of $net]
  if {!$inverted && ($reset eq "" || [centre_distance $driver $mux] < $reset_distance)} {
    set reset $net
    set reset_distance [centre_distance $driver $mux]
  }
  foreach load [loads_of $net] {
    lassign $load inst pin
    if {[regexp {^(BUF|INV)x} [master_of $inst]]} {
      lappend nets [[$inst findITerm Y] getNet] [expr {[string match INV* [master_of $inst]] ? !$inverted : $inverted}]
    }
  }
}
expect {$reset ne ""} "the slice reset has no true-polarity net"
puts "metal: reset from [$reset getName], driven [format %.1f [expr {double($reset_distance) / $dbu}]] um from [$mux getName]"

# share_off and its next state
#   share_packet = packet & (data[3:0] == 4'h4)
#   share_next = rst_n & (share_packet ? data[8] : share_off)
# The register holds share_off and gives its inverse; the hold gate takes both
# polarities of share_packet and data[8] inverted, so that it gives the next
# state upright.
proc cell {name} {
  dict get $::cells $name
}

# A spare gate's output on a new net, its inputs on the given nets
proc spare_gate {inst name args} {
  set net [new_net $name]
  foreach {pin input} $args {
    join_net $inst $pin $input
  }
  join_net $inst Y $net
  return $net
}

set low_bits [spare_gate [cell nand0] share_opcode_low_bits A $data_n(1) B $data_n(0)]
set bit2 [spare_gate [cell nor1] share_opcode_bit2 A $data_n(2)]
set high_bits [spare_gate [cell nand1] share_opcode_high_bits A $data_n(3) B $bit2]
set opcode [spare_gate [cell nor0] share_opcode A $low_bits B $high_bits]
set packet_n [spare_gate [cell aoi] share_packet_n A1 $opcode A2 $packet]
set share_packet [spare_gate [cell inv0] share_packet A $packet_n]
set held [spare_gate [cell oai] share_held A1 $packet_n A2 $data_n(8) B1 $share_packet B2 $scan_next]
join_net $flop D [spare_gate [cell mux] share_next A1 $held A2 $reset]
set share_off [spare_gate [cell inv1] share_off A $scan_next]
lappend used_pins [list [$flop getName] QN]

# merge = ~|conflict & ~share_off: share_off joins the cut bank's conflict term
set share_conflict [spare_gate $merge_gate share_conflict A1 $conflict_term A2 $merge_high B1 $share_off B2 $merge_high]
join_net $conflict_or $cut_pin $share_conflict

# The rest of the slice is routed as it was. Touched nets lose their wires and
# are routed in the router's own session.
set touched_names {}
foreach net [dict keys $touched] {
  expect {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} "[$net getName] is a supply or special net"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend touched_names [$net getName]
}

set file [open $build_dir/touched_nets.txt w]
puts $file [join [lsort $touched_names] \n]
close $file

# The spares put to use and the reconnected cell, for the picture of the change
set listing [open $build_dir/metal.cells.txt w]
foreach {kind insts} [list new [lsort -unique [lmap pin $used_pins { lindex $pin 0 }]] reconnected [list [$conflict_or getName]]] {
  foreach name $insts {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $listing [list $kind $name [master_of $inst] [format %.3f [expr {double($x) / $dbu}]] \
      [format %.3f [expr {double($y) / $dbu}]]]
  }
}
close $listing

set file [open $build_dir/spares_used.tsv w]
foreach pin [lsort -unique $used_pins] {
  puts $file [join $pin \t]
}
close $file
puts "metal: [llength $touched_names] nets touched, [llength [lsort -unique $used_pins]] spare pins used"

write_def $build_dir/patched.def
