# Tracing of the metal-only change's nets from named registers

proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    fail "metal: $message"
  }
}

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc plain_name {name} {
  string map {\\[ [ \\] ]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  expect {$inst ne "NULL"} "no instance $name"
  return $inst
}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc is_register {inst} {
  regexp {^(SDF|DFF|ICG)} [master_of $inst]
}

proc find_register {name} {
  set inst [find_inst $name]
  expect {[string match SDFH* [master_of $inst]]} "$name is [master_of $inst], not a scan flop"
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  expect {$iterm ne "NULL"} "[plain_name [$inst getName]] has no pin $pin"
  set net [$iterm getNet]
  expect {$net ne "NULL"} "[plain_name [$inst getName]]/$pin is on no net"
  return $net
}

proc driver_of {net} {
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  expect {[llength $drivers] == 1 && ![llength [$net getBTerms]]} \
    "[$net getName] has [llength $drivers] cell drivers and [llength [$net getBTerms]] ports, not one cell driver"
  [lindex $drivers 0] getInst
}

# input pins on a net, as {instance pin} pairs
proc loads_of {net} {
  lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? [list [$iterm getInst] [[$iterm getMTerm] getName]] : [continue]}
  }
}

# The one load on net that matches the master pattern at one of the pins
proc only_load {net master_pattern pins what} {
  set found [lmap load [loads_of $net] {
    lassign $load inst pin
    expr {[string match $master_pattern [master_of $inst]] && $pin in $pins ? $load : [continue]}
  }]
  expect {[llength $found] == 1} "[llength $found] loads on [$net getName] are $what, not one"
  lindex $found 0
}

# Registers in the combinational fan-in of a net
proc fanin_registers {net} {
  set registers {}
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {[llength [$net getBTerms]]} {
      lappend registers "port [[lindex [$net getBTerms] 0] getName]"
      continue
    }
    set inst [driver_of $net]
    if {[is_register $inst]} {
      lappend registers [plain_name [$inst getName]]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  lsort -unique $registers
}

# merge check
# split_pending | merge comes from one OAI21: B is split_pending's inverted
# output, A1 or A2 the OR3 of three conflict terms, the other input the rest.
proc merge_check {} {
  set split [find_register u_scheduler.split_pending\$_DFFE_PP_]
  lassign [only_load [pin_net $split QN] OAI21x* B "an OAI21 at B"] join
  set conflict_or {}
  foreach pin {A1 A2} {
    set inst [driver_of [pin_net $join $pin]]
    if {[string match OR3x* [master_of $inst]]} {
      lappend conflict_or $inst
    }
  }
  expect {[llength $conflict_or] == 1} "[llength $conflict_or] inputs of [$join getName] come from an OR3, not one"
  list $join [lindex $conflict_or 0]
}

