# Shared steps of the layout scripts

set platform_dir $::env(PLATFORM_DIR)
set build_dir    $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)

# hardened blocks in the design, named by a level's setup
set blocks {}

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# Technology, cells of each Vt flavour, macros and hardened blocks, with the
# timing views of one corner (slow unless named) or of several. A block's
# views come from its own flow, in block_dir.
proc read_platform {{corners SS}} {
  read_cell_views
  read_timing_views $corners
}

proc read_cell_views {} {
  global platform_dir vt_flavours macro_masters blocks block_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach block $blocks {
    read_lef $block_dir/$block.lef
  }
}

# Liberty views, each corner a timing corner of its own where there are
# several. The first file sets the units, so the cells come before the SRAM
# (ns), whose one view serves every corner.
proc read_timing_views {corners} {
  global platform_dir build_dir vt_flavours macro_masters blocks block_dir
  set lib_dir $platform_dir/lib/NLDM
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt $vt_flavours {
      set name [dict get {R RVT L LVT SL SLVT} $vt]
      read_liberty {*}$scope $lib_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
      foreach group {AO_ OA_ SIMPLE_} {
        read_liberty {*}$scope $lib_dir/asap7sc7p5t_${group}${name}_${corner}_nldm_211120.lib.gz
      }
      read_liberty {*}$scope $lib_dir/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz
    }
    foreach block $blocks {
      read_liberty {*}$scope $block_dir/${block}_$corner.lib
    }
  }
  foreach macro $macro_masters {
    if {[llength $corners] == 1} {
      read_liberty $lib_dir/$macro.lib
      continue
    }
    # The timer takes each library name once, so with several corners each
    # reads a copy of the SRAM's view under a name of its own
    set file [open $lib_dir/$macro.lib]
    set text [read $file]
    close $file
    foreach corner $corners {
      set copy $build_dir/${macro}_$corner.lib
      set file [open $copy w]
      puts -nonewline $file [regsub {library\s*\(\s*\w+\s*\)} $text "library (${macro}_$corner)"]
      close $file
      read_liberty -corner $corner $copy
    }
  }
}

# Cells of a Vt flavour that the database does not hold yet, such as the
# clock tree's, which join after placement
proc add_cell_flavours {flavours} {
  global platform_dir
  foreach vt $flavours {
    if {[[ord::get_db] findLib asap7sc7p5t_28_${vt}_1x_220121a] eq "NULL"} {
      read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
  }
}

# Constraints, wire values and the cells that repair may not use
proc read_constraints {} {
  global platform_dir sdc_files dont_use_cells
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

# Every endpoint and port must be timed; check_setup lists what is not
proc require_constrained {stage} {
  global build_dir
  set report $build_dir/$stage.check_setup.txt
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops > $report
  set file [open $report]
  set text [string trim [read $file]]
  close $file
  if {$text ne ""} {
    puts $text
    fail "$stage: the constraints leave paths untimed, see $report"
  }
}

proc require_power_grid {args} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args} message]} {
      fail "supply net $net is not fully connected: $message"
    }
  }
}

# A saved stage carries its own technology and cells; flavours that the stage
# brings in join before the timing views
proc load_stage {stage {corners SS}} {
  global build_dir vt_flavours
  read_db $build_dir/$stage.odb
  add_cell_flavours $vt_flavours
  read_timing_views $corners
  if {[reference_on_delays]} {
    estimate_tree_delays
  }
  read_constraints
}

# The constraints choose the register nearest the mean clock arrival, from
# which the port budgets count, when they are read. A level that sets
# reference_on_delays has its wires estimated first once the tree is built:
# on a tree without wire delay the spare cluster's choice fell on a register
# 7 ps (FF) to 11 ps (SS) before the real mean, and hold repair gave the L2
# fill inputs more delay than sign-off asks.
proc reference_on_delays {} {
  expr {[info exists ::reference_on_delays] && $::reference_on_delays
        && [info exists ::clock_tree_built] && $::clock_tree_built}
}

proc estimate_tree_delays {} {
  global platform_dir clock_wire_layer
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# The constraints read again on extracted wires, and the wires read again
# after them, because a load that the constraints set later is timed wrongly
# until the parasitics are read again
proc constraints_on_parasitics {spef} {
  global clock_flavour_cells
  if {![reference_on_delays]} return
  read_constraints
  set_dont_use $clock_flavour_cells
  set_propagated_clock [all_clocks]
  read_spef $spef
}

# A stage behind the clock tree, at every repair corner and with the tree's
# own cells kept out of repair
proc load_routed_stage {stage} {
  global repair_corners clock_flavour_cells
  set ::clock_tree_built 1
  load_stage $stage $repair_corners
  set_dont_use $clock_flavour_cells
  set_propagated_clock [all_clocks]
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  write_verilog $build_dir/$stage.v
}

# Standard-cell area: every placed or unplaced instance but macros, fill and decap
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    if {[string match DECAP* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

proc report_stage {stage} {
  global build_dir
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set name [$master getName]
    if {[regexp {^(TAPCELL|DECAP|FILLER)} $name]} continue
    regexp {_ASAP7_75t_(\w+)$} $name -> vt
    dict incr counts $vt
  }
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  set summary [open $build_dir/$stage.summary.txt w]
  puts $summary "cells $cells (fill, tap and decap left out), by Vt: $counts"
  puts $summary [format "standard-cell area %.1f um2" [cell_area]]
  set clocks [expr {[[lindex [all_clocks] 0] is_propagated] ? "propagated" : "ideal"}]
  puts $summary [format "setup wns %.1f ps, tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
  puts $summary [format "hold worst slack %.1f ps, tns %.1f ps (%s clocks)" [sta::worst_slack -min] \
    [sta::total_negative_slack -min] $clocks]
  set scenes [sta::scenes]
  if {[llength $scenes] > 1} {
    foreach scene $scenes {
      set name [$scene name]
      puts $summary [format "%s: setup wns %.1f ps, hold worst slack %.1f ps" $name \
        [sta::worst_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
    }
  }
  close $summary
  report_design_area
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/$stage.paths.txt
  report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $build_dir/$stage.ends.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/$stage.limits.txt
}
