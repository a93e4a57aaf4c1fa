# Timing repair after the clock tree for revision c: as post_cts.tcl, with the scan chains
# re-stitched on the built tree first and hold repaired with a margin for each endpoint class
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
estimate_parasitics -placement

# Chains in the order of the tree's arrivals
if {[info exists ::env(SCAN_RESTITCH)] && $::env(SCAN_RESTITCH)} {
  source [file join [file dirname [info script]] scan_restitch.tcl]
  restitch_scan_chains
  estimate_parasitics -placement
}

set repair_args [expr {[info exists ::env(POST_CTS_REPAIR_ARGS)] ? $::env(POST_CTS_REPAIR_ARGS) : ""}]

# Setup first, so that the hold passes see the final sizes
repair_timing_helper -setup {*}$repair_args

# Hold with a margin for each endpoint class
source [file join [file dirname [info script]] hold_classes.tcl]
repair_hold_by_class $repair_args

detailed_placement
check_placement -verbose
estimate_parasitics -placement
