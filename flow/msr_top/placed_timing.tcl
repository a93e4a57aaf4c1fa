# Placed timing of the top at the slow corner, with the functional SDC as signoff reads it
#   make -C $FLOW_HOME DESIGN_CONFIG=... run RUN_SCRIPT=flow/msr_top/placed_timing.tcl STAGE_ODB=3_place.odb
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)
unset -nocomplain ::env(MSR_SCAN_EN_FREE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
puts "=== slow corner"
report_wns -max
report_tns -max
report_worst_slack -max
report_checks -path_delay max -scenes slow -group_path_count 12 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack -fields {fanout cap slew} -digits 1 -format full
puts "=== per clock group"
foreach g {clk pclk} {
  report_checks -path_delay max -scenes slow -to [get_clocks $g] -group_path_count 1 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "=== worst setup endpoints"
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -format end
