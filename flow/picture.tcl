# Picture of a placed layout: cells, macros and pins, without nets or the supply grid

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

file mkdir [file dirname $::env(PICTURE)]
file delete $::env(PICTURE)
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
  puts "ERROR: no picture written to $::env(PICTURE)"
  exit 1
}
