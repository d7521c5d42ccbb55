# Stronger drivers on the upper nets of the scan enable tree
#
# The tree groups up to 32 loads on a net by place, and repair keeps its
# hands off the tree. Its first level serves flops close together, but each
# buffer above drives buffers spread along the strip: in the grade, one drove
# 26 over about a quarter of it, and sign-off read 360 ps of slew at their
# inputs against the library's 320 ps. Each tree buffer that drives other
# tree buffers takes the strong cell; legalization follows in the stage.

set scan_enable_strong_cell BUFx12f_ASAP7_75t_R

set block [ord::get_db_block]
set strong [[ord::get_db] findMaster $scan_enable_strong_cell]
set swapped {}
foreach inst [$block getInsts] {
  if {![string match scan_en_buffer_* [$inst getName]]} continue
  set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
    expr {[$iterm isOutputSignal] ? [continue] : [[$iterm getInst] getName]}
  }]
  if {![llength [lsearch -all -glob $loads scan_en_buffer_*]]} continue
  $inst setDoNotTouch 0
  $inst swapMaster $strong
  $inst setDoNotTouch 1
  lappend swapped "[$inst getName] ([llength $loads] loads)"
}
puts "groute: scan enable buffers on $scan_enable_strong_cell: [expr {[llength $swapped] ? [join $swapped {, }] : {none}}]"
