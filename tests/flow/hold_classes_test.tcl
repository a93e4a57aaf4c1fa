# Test of revision c's hold repair by endpoint class (flow/scripts/hold_classes.tcl) on a small
# netlist (tests/cases/hold_classes_case.v), with the repair itself replaced by a procedure that
# records each call's margin. Cases:
#   slice  HOLD_MARGIN_SI, _MACRO and _D set, HOLD_MARGIN_PORT unset (flow/msr_slice/config_c.mk):
#          classes SI, macro and D, the pins reached from an input port in D, margins 9, 8, 8
#   top    all four set (flow/msr_top/config_c.mk): the class port as well, margins 20, 20, 14, 7
#   none   no HOLD_MARGIN_SI: one repair with the flow's margin
#   empty  HOLD_MARGIN_PORT set on a design without input delays: the script stops (FLW 954)
# Prints PASS or the failed checks and exits 1 on any failure.
#   FLOW_HOME=/opt/orfs/flow openroad -exit -no_init -no_splash tests/flow/hold_classes_test.tcl
set here [file dirname [file normalize [info script]]]
set platform [file join $::env(FLOW_HOME) platforms asap7]
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
read_lef [file join $platform lef asap7sc7p5t_28_R_1x_220121a.lef]
read_lef [file join $platform lef fakeram7_64x21.lef]
read_liberty [file join $platform lib NLDM asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib]
read_liberty [file join $platform lib NLDM asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz]
read_liberty [file join $platform lib NLDM fakeram7_64x21.lib]
read_verilog [file join $here .. cases hold_classes_case.v]
link_design hold_classes_case

source [file join $here .. .. flow scripts hold_classes.tcl]

set failures {}
proc expect {what got want} {
  if {$got ne $want} {
    lappend ::failures "$what: got {$got}, expected {$want}"
  }
}

# The repair replaced: each call records the margin it was given
set ::repair_calls {}
proc repair_timing_helper {args} {
  lappend ::repair_calls [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : "flow"}]
}

proc names {pins} {
  return [lsort [lmap pin $pins {get_full_name $pin}]]
}

proc set_margins {margins} {
  foreach name {SI MACRO PORT D} {
    unset -nocomplain ::env(HOLD_MARGIN_$name)
  }
  unset -nocomplain ::env(HOLD_SLACK_MARGIN)
  dict for {name value} $margins {
    set ::env(HOLD_MARGIN_$name) $value
  }
}

# Design without input delays first (case empty): no path from an input port is timed
create_clock -name clk -period 893 [get_ports clk]
set_margins {SI 14 MACRO 20 PORT 20 D 7}
set caught [catch {hold_endpoint_classes 1} message]
expect "empty: stops" $caught 1
expect "empty: message" [string match "*FLW-0954*" $message] 1

set_input_delay 0 -clock clk [get_ports {d_in se si}]
set_output_delay 0 -clock clk [get_ports q_out]

# Case slice
set_margins {SI 9 MACRO 8 D 8}
set classes [hold_endpoint_classes 0]
expect "slice: classes" [lsort [dict keys $classes]] {D SI macro}
expect "slice: SI" [names [dict get $classes SI]] {r_scan/SI}
expect "slice: D" [names [dict get $classes D]] {q_out r_port/D r_scan/D r_scan/SE}
expect "slice: macro holds we_in" [expr {"u_ram/we_in" in [names [dict get $classes macro]]}] 1
set ::repair_calls {}
repair_hold_by_class {}
expect "slice: repair margins" $::repair_calls {9 8 8}

# Case top
set_margins {SI 14 MACRO 20 PORT 20 D 7}
set classes [hold_endpoint_classes 1]
expect "top: classes" [lsort [dict keys $classes]] {D SI macro port}
expect "top: port" [names [dict get $classes port]] {r_port/D r_scan/SE}
expect "top: D" [names [dict get $classes D]] {q_out r_scan/D}
set ::repair_calls {}
repair_hold_by_class {}
expect "top: repair margins" $::repair_calls {20 20 14 7}

# Case none
set_margins {}
set ::repair_calls {}
repair_hold_by_class {}
expect "none: repair margins" $::repair_calls {flow}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "PASS hold classes: slice, top, none and empty"
