# Design rule check of a routed database with the detailed router's checker (check_drc)
#
# Environment:
#   ECO_DB      database to check
#   ECO_REPORT  report file; the count of violations is printed as "violations N"
#   ECO_BOX     (optional) region "X1 Y1 X2 Y2" in um; default the whole die
#   ECO_NDR     (optional) 0 checks the clock nets without their non-default rule (as the flow's
#               ECO routes them); default 1
#   ECO_THREADS (optional) threads, default 4
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]
read_db $::env(ECO_DB)
set block [ord::get_db_block]
if { [info exists ::env(ECO_NDR)] && !$::env(ECO_NDR) } {
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] != "NULL" } {
      $net setNonDefaultRule NULL
    }
  }
}
set args [list -output_file $::env(ECO_REPORT)]
if { [info exists ::env(ECO_BOX)] && $::env(ECO_BOX) ne "" } {
  # check_drc takes the box in database units
  set dbu [$block getDbUnitsPerMicron]
  lappend args -box [lmap value $::env(ECO_BOX) {expr {round($value * $dbu)}}]
}
set start [clock milliseconds]
drt::check_drc {*}$args
if { ![file exists $::env(ECO_REPORT)] } {
  error "check_drc wrote no report $::env(ECO_REPORT)"
}
set file [open $::env(ECO_REPORT) r]
set count [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "violations $count"
puts "check seconds [expr {([clock milliseconds] - $start) / 1000.0}]"
