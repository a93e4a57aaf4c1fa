# Instance boxes of a database, for layout_image.py: one line "group x0 y0 x1 y1" in um,
# where group is the macro class or the first level of the instance's hierarchy.
#   BOX_ODB=3_place.odb BOX_OUT=boxes.txt openroad -exit -no_init flow/scripts/instance_boxes.tcl
# Spare cells (spare_*) form the group spare; BOX_SPARES_ONLY=1 leaves out every other cell but
# the macros.
read_db $::env(BOX_ODB)
set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]
set out [open $::env(BOX_OUT) w]

set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
  [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  if {[$master isBlock]} {
    set group macro
  } elseif {[string match "TAPCELL*" [$master getName]]} {
    continue
  } elseif {[string match spare_* [$inst getName]]} {
    set group spare
  } elseif {[info exists ::env(BOX_SPARES_ONLY)]} {
    continue
  } else {
    set group [lindex [split [$inst getName] "/"] 0]
    if {$group eq [$inst getName]} {
      set group top
    }
    set group [string map {"\\" "" "[" "" "]" ""} $group]
    set group [lindex [split $group "."] 0]
  }
  set box [$inst getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" $group [expr {[$box xMin] / double($units)}] \
    [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}
close $out
