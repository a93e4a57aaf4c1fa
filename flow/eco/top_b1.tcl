# Revision b1 of the top: revision a's routed top with the b1 slice's abstract
#
# Revision b1 leaves the top's layout as it is. Its database is read anew from revision a's DEF
# with the LEF of the b1 slice, whose obstructions differ from revision a's (the ECO's cells and
# threshold-voltage swaps), so that the top's checks see the slice that it places.

source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_B1_START_DEF)
global_connect

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
