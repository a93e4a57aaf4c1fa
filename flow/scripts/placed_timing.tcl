# Setup and hold of a placed database at one corner, against a sign-off mode's SDC
#
#   TIMING_ODB=3_place.odb TIMING_SDC=flow/sdc/msr_slice_func.sdc [TIMING_CORNER=SS] \
#   [TIMING_PATHS=10] openroad -exit -no_init flow/scripts/placed_timing.tcl
#
# Parasitics are estimated from placement; clocks stay ideal before the tree.
# Libraries are the LVT and SLVT views of the corner and the SRAM's only view.
set corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "SS"}]
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach library [glob $libraries/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] {
    read_liberty $library
  }
}
read_liberty $libraries/fakeram7_128x64.lib
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count \
  [expr {[info exists ::env(TIMING_PATHS)] ? $::env(TIMING_PATHS) : 10}] \
  -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -violators
