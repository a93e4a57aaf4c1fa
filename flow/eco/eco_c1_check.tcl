# Design rule check of a routed database over a region, with the detailed router's checker, for the
# before and after comparison of revision c1's ECO (flow/eco/eco_c1.mk, compare_drc.py)
#
# Environment:
#   ECO_DB       database to check
#   ECO_REGION   file with the region "X1 Y1 X2 Y2" in um (eco_c1_slice.tcl, region.txt)
#   ECO_MARGIN   um added to the region on every side
#   ECO_REPORT   report file; the count of violations is printed as "violations N"
#   ECO_DEF      (optional) DEF written before the check, as the flow's final step writes it
#                (routing obstructions deleted): the start database's DEF for compare_def.py
#
# Routing obstructions are deleted before the check in every run, as the flow's final DEF has none.
# The checker loads the whole block whatever its box: on the slice its peak memory is about 19 GB,
# at one thread as at four.

source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(ECO_REGION) r]
lassign [string trim [read $file]] x1 y1 x2 y2
close $file
set margin $::env(ECO_MARGIN)
set box [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
           {expr {round($value * $dbu)}}]
puts "check region (dbu): $box"
deleteRoutingObstructions
if { [info exists ::env(ECO_DEF)] && $::env(ECO_DEF) ne "" } {
  write_def $::env(ECO_DEF)
}

set start [clock milliseconds]
drt::check_drc -box $box -output_file $::env(ECO_REPORT)
if { ![file exists $::env(ECO_REPORT)] } {
  error "check_drc wrote no report $::env(ECO_REPORT)"
}
set file [open $::env(ECO_REPORT) r]
set count [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "violations $count"
puts "check seconds [expr {([clock milliseconds] - $start) / 1000.0}]"
