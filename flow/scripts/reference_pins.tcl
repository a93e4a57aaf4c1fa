# Pins of a reference layout (OUTLINE_REFERENCE), shape for shape, in place of the flow's pin
# placer: a later stepping keeps the released pins and their order. Read by the floorplan step as
# FOOTPRINT_TCL, which skips the pin placement there; the place stage's pin placer runs all the same
# and reference_pins_place.tcl copies the pins back after it.
set reference [odb::dbDatabase_create]
odb::read_db $reference $::env(OUTLINE_REFERENCE)
set reference_block [[$reference getChip] getBlock]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set placed 0
foreach reference_term [$reference_block getBTerms] {
  set term [$block findBTerm [$reference_term getName]]
  if {$term eq "NULL"} {
    utl::error FLW 904 "Port [$reference_term getName] of the reference is not in the design"
  }
  foreach pin [$term getBPins] {
    odb::dbBPin_destroy $pin
  }
  foreach reference_pin [$reference_term getBPins] {
    set pin [odb::dbBPin_create $term]
    foreach box [$reference_pin getBoxes] {
      set layer [$tech findLayer [[$box getTechLayer] getName]]
      odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    $pin setPlacementStatus [$reference_pin getPlacementStatus]
  }
  incr placed
}
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 905 "The reference places $placed of the design's [llength [$block getBTerms]] ports"
}
odb::dbDatabase_destroy $reference
utl::info FLW 906 "Pins of $::env(OUTLINE_REFERENCE): $placed ports placed as there"
