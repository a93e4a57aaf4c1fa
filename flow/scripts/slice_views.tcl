# Hand-off views of msr_slice from one database, one corner a session:
#   VIEW_ODB=3_place.odb VIEW_CORNER=SS|FF|TT VIEW_OUT=build/views/msr_slice \
#   [VIEW_LEF=1] openroad -exit -no_init flow/scripts/slice_views.tcl
# With several corners loaded the fast view takes the slow clock-to-output, which would hide hold
# misses at the top, so each corner gets its own run.
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
set role [dict get {SS slow FF fast TT typical} $corner]
set ::env(MSR_VIEW_SDC) 1
file mkdir $out

set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach library [glob $libraries/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] {
    read_liberty $library
  }
}
read_liberty $libraries/fakeram7_128x64.lib
read_db $::env(VIEW_ODB)
read_sdc [file normalize [file dirname [info script]]/../sdc/msr_slice_func.sdc]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Parasitics from the layout as far as it goes: extracted once routed, estimated before
if {[llength [[ord::get_db_block] getNets]] > 0 && [string match "*6_final*" $::env(VIEW_ODB)]} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name msr_slice_$role $out/msr_slice_$role.lib
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) eq "1"} {
  write_abstract_lef $out/msr_slice.lef
}
