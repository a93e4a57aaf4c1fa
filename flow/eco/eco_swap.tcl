# Setup swaps on a routed ECO database, in a session of its own
#
# Extraction drops the router's patches from the database, so the stage that writes the final
# database must not extract. This session reads the routed database, extracts, makes the swaps
# (flow/eco/eco_repair.tcl) and lists them for the stage to apply.
#   ECO_SWAP_ODB, ECO_SWAP_SDC   the routed database and its constraints
#   ECO_SWAP_NEW                 names of the ECO's new cells, one a line
#   ECO_SWAP_MARGIN              setup margin in ps
#   ECO_SWAP_OUT, ECO_SWAP_REPORT  the list of swaps (instance, master) and a timing report

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SWAP_ODB)
read_sdc $::env(ECO_SWAP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# One extraction, read into each corner: extract_parasitics alone annotated one corner and left
# the slow one with no wire load (+41 ps where sign-off found -94 ps)
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(ECO_SWAP_OUT)].spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

source [file dirname [file normalize [info script]]]/eco_repair.tcl
set new_names [dict create]
set file [open $::env(ECO_SWAP_NEW) r]
foreach name [split [string trim [read $file]] \n] {
  dict set new_names $name 1
}
close $file

set report [open $::env(ECO_SWAP_REPORT) w]
puts $report "routed, before swaps: worst setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
  worst hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
set start_cells [eco_swap_vt $new_names $::env(ECO_SWAP_MARGIN) {} 1]
puts $report "routed, after swaps: worst setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
  worst hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps, start cells swapped\
  [llength $start_cells], new cells swapped [expr {[dict size $eco_swaps] - [llength $start_cells]}]"
close $report
report_checks -path_delay max -group_path_count 20 -digits 1 -format end >> $::env(ECO_SWAP_REPORT)
report_checks -path_delay min -group_path_count 20 -digits 1 -format end >> $::env(ECO_SWAP_REPORT)

set out [open $::env(ECO_SWAP_OUT) w]
dict for {name master} $eco_swaps {
  puts $out "$name $master"
}
close $out
