# Picture of the region of the late change, its cells highlighted

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the new cells, the box around them and the reconnected cells, from the
# list of the ECO stage
set file [open $::env(PICTURE_CELLS)]
set groups [dict create new {} reconnected {}]
set xs {}
set ys {}
foreach line [split [read $file] \n] {
  if {[llength $line] != 5} continue
  lassign $line kind name master x y
  dict lappend groups $kind $name
  if {$kind eq "new"} {
    lappend xs $x
    lappend ys $y
  }
}
close $file
if {![llength $xs]} {
  puts "ERROR: no new cell listed in $::env(PICTURE_CELLS)"
  exit 1
}

# highlights need the viewer's own copy of the design
gui::design_created
foreach kind {new reconnected} group {0 1} {
  foreach name [dict get $groups $kind] {
    gui::highlight_inst $name $group
  }
}

set margin $::env(PICTURE_MARGIN)
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
file mkdir [file dirname $::env(PICTURE)]
file delete $::env(PICTURE)
save_image -area $area -width $::env(PICTURE_WIDTH) -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
  puts "ERROR: no picture written to $::env(PICTURE)"
  exit 1
}
puts "picture of [llength $xs] new cells in [join $area { }] um"
