# Pins from a table (PIN_TABLE, written by lef_pins.py from a released hand-off LEF), shape for
# shape, in place of the flow's pin placer: a new layout of a released level keeps its pins and their
# order. Read by the floorplan step as FOOTPRINT_TCL; the place stage's pin placer runs all the same
# and table_pins_place.tcl copies the pins back after it. Every signal port of the design must be in
# the table and every pin of the table in the design.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set table [open $::env(PIN_TABLE)]
set placed 0
set lines 0
while {[gets $table line] >= 0} {
  incr lines
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 6} {
    utl::error FLW 971 "$::env(PIN_TABLE) line $lines: not 'pin layer x_min y_min x_max y_max'"
  }
  lassign $line name layer_name x1 y1 x2 y2
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    utl::error FLW 972 "Pin $name of $::env(PIN_TABLE) is not a port of the design"
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    utl::error FLW 973 "$::env(PIN_TABLE) line $lines: no layer $layer_name"
  }
  foreach pin [$term getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  $pin setPlacementStatus PLACED
  incr placed
}
close $table
set ports 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  if {[llength [$term getBPins]] == 0} {
    utl::error FLW 974 "Port [$term getName] is not in $::env(PIN_TABLE)"
  }
}
if {$placed != $ports} {
  utl::error FLW 975 "$::env(PIN_TABLE) places $placed pins, the design has $ports signal ports"
}
utl::info FLW 976 "Pins of $::env(PIN_TABLE): $placed ports placed as there"
