# Pins of the reference layout again after the place stage's pin placer (POST_IO_PLACEMENT_TCL).
# The flow erases FOOTPRINT_TCL outside the floorplan stage, so its step 3_2_place_iop runs the pin
# placer although the floorplan copied the reference's pins (in a first layout of revision c's top
# it changed the shapes of 524 of its 581 ports). This hook copies them back and writes the step's database
# again, ahead of global placement.
source [file join [file dirname [info script]] reference_pins.tcl]
orfs_write_db $::env(RESULTS_DIR)/3_2_place_iop.odb
