# Picture of a layout: cells, macros and pins, without the supply grid

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Units in colour (PICTURE_UNITS, name patterns, one highlight group each,
# macros left as they are), drawn only by the viewer's own copy of the design. That copy writes no
# picture without an area, so the die's is given.
set area {}
if {[info exists ::env(PICTURE_UNITS)]} {
  gui::design_created
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set area [list -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    expr {double($value) / [$block getDbUnitsPerMicron]}
  }]]
  set insts [$block getInsts]
  foreach patterns $::env(PICTURE_UNITS) group {0 1 2 3 4 5 6 7} {
    if {$group eq ""} {
      puts "ERROR: more than eight units in PICTURE_UNITS"
      exit 1
    }
    set count 0
    foreach inst $insts {
      if {[[$inst getMaster] isBlock]} continue
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          gui::highlight_inst [$inst getName] $group
          incr count
          break
        }
      }
    }
    if {!$count} {
      puts "ERROR: no instance matches $patterns"
      exit 1
    }
    puts "picture: group $group, $count instances of $patterns"
  }
}

# A routed layout may show its signal and clock wires (PICTURE_WIRES=1)
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
file mkdir [file dirname $::env(PICTURE)]
file delete $::env(PICTURE)
save_image {*}$area -width $::env(PICTURE_WIDTH) -display_option [list Nets/Signal $wires] \
  -display_option [list Nets/Clock $wires] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
  puts "ERROR: no picture written to $::env(PICTURE)"
  exit 1
}
