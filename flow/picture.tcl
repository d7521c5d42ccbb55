# Picture of a layout: cells, macros and pins, without the supply grid

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# A routed layout may show its signal and clock wires (PICTURE_WIRES=1)
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
file mkdir [file dirname $::env(PICTURE)]
file delete $::env(PICTURE)
save_image -width $::env(PICTURE_WIDTH) -display_option [list Nets/Signal $wires] \
  -display_option [list Nets/Clock $wires] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
  puts "ERROR: no picture written to $::env(PICTURE)"
  exit 1
}
