# A top's routed layout read from its DEF with the slice's abstract of its revision
#
# Revision b1 leaves the top's layout as revision a's, and revision b's ECO starts from it; the
# slice's LEF differs from one revision to the next in its obstructions (the ECOs' cells and
# threshold-voltage swaps). The database is read anew from the DEF (TOP_ABSTRACT_DEF) with the
# slice's LEF that the flow's SLICE_VIEWS name, so that the top's checks see the slice it places.
# Revision b's ECO starts from such a copy of revision b1's top, since the ECO's routing leaves
# wires that a DEF does not carry back.

source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_ABSTRACT_DEF)

# A DEF carries no connection rules: those of the top's grid (flow/msr_top/pdn.tcl) tie the supply
# pins of cells that an ECO added
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# TOP_ABSTRACT_ODB names the database alone (an ECO's start); else the level's final files
if { [info exists ::env(TOP_ABSTRACT_ODB)] } {
  write_db $::env(TOP_ABSTRACT_ODB)
} else {
  write_db $::env(RESULTS_DIR)/6_final.odb
  write_def $::env(RESULTS_DIR)/6_final.def
  write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
}
