# A top's routed layout read from its DEF with the slice's abstract of its revision
#
# Revision b1 leaves the top's layout as revision a's, and revision b's ECO starts from it; the
# slice's LEF differs from one revision to the next in its obstructions (the ECOs' cells and
# threshold-voltage swaps). The database is read anew from the DEF (TOP_ABSTRACT_DEF) with the
# slice's LEF that the flow's SLICE_VIEWS name, so that the top's checks see the slice it places.

source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_ABSTRACT_DEF)
global_connect

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
