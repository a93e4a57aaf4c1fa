# Pins of the table again after the place stage's pin placer (POST_IO_PLACEMENT_TCL): the flow
# erases FOOTPRINT_TCL outside the floorplan stage, so its step 3_2_place_iop runs the pin placer
# although the floorplan placed the table's pins. This hook places them back and writes the step's
# database again, ahead of global placement.
source [file join [file dirname [info script]] table_pins.tcl]
orfs_write_db $::env(RESULTS_DIR)/3_2_place_iop.odb
