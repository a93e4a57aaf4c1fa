# Revision b1 (conflict replay) as an ECO on revision a's routed slice
#
# Run through the flow's run target with FLOW_VARIANT=b1, ECO_START (revision a's 6_final.odb and
# .sdc beside it) and ECO_B1_NETLIST (the resynthesized b1 netlist). Clock tree, placement and
# routing of revision a stay; only the edited nets are routed again.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set eco_dir [file dirname [file normalize [info script]]]
set start $::env(ECO_START)
read_db $start
read_sdc [file rootname $start].sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [[$db getChip] getBlock]
set objects $::env(OBJECTS_DIR)
file mkdir $objects $::env(REPORTS_DIR)

# Edits from the start netlist and the b1 netlist
write_verilog $objects/eco_start.v
exec python3 $eco_dir/eco_b1.py --start $objects/eco_start.v --b1 $::env(ECO_B1_NETLIST) \
  --platform $::env(PLATFORM_DIR) --out $objects/eco_edits.tcl \
  --report $::env(REPORTS_DIR)/eco_b1_logic.txt --changes $::env(REPORTS_DIR)/eco_b1_cells.txt \
  >@ stdout 2>@ stderr

# Edited nets lose their wires and are routed again
set touched [dict create]
set new_cells {}
set new_flops {}

proc touch {net} {
  global touched
  if { $net != "NULL" } {
    dict set touched [$net getName] 1
  }
}

# The database escapes brackets and some slashes of flattened names (clknet_4_12__leaf_u_seq\/issue_gclk);
# the netlist escapes none. Objects are found by their names without the escapes.
proc eco_escaped {name} {
  return [string map {\[ \\[ \] \\]} $name]
}

proc eco_plain {name} {
  return [string map {\\ {}} $name]
}

set plain_nets [dict create]
foreach net [$block getNets] {
  dict set plain_nets [eco_plain [$net getName]] $net
}
set plain_insts [dict create]
foreach inst [$block getInsts] {
  dict set plain_insts [eco_plain [$inst getName]] $inst
}

proc eco_find_inst {name} {
  global plain_insts
  set plain [eco_plain $name]
  if { ![dict exists $plain_insts $plain] } {
    utl::error ECO 5 "no instance $name"
  }
  return [dict get $plain_insts $plain]
}

proc eco_net {name} {
  global block plain_nets
  set plain [eco_plain $name]
  if { [dict exists $plain_nets $plain] } {
    set net [dict get $plain_nets $plain]
  } else {
    set net [odb::dbNet_create $block [eco_escaped $name]]
    dict set plain_nets $plain $net
  }
  touch $net
  return $net
}

proc eco_instance {name master} {
  global block db
  set cell [$db findMaster $master]
  if { $cell == "NULL" } {
    utl::error ECO 1 "no master $master"
  }
  return [odb::dbInst_create $block $cell [eco_escaped $name]]
}

proc eco_cell {name master connections} {
  global new_cells
  set inst [eco_instance $name $master]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect [eco_net $net]
  }
  lappend new_cells $inst
}

# A new register takes the site, clock leaf and scan position of a removed one
proc eco_flop {name master connections old} {
  global block new_flops
  set inst [eco_instance $name $master]
  lappend new_flops $inst
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect [eco_net $net]
  }
  set previous [eco_find_inst $old]
  $inst setOrient [$previous getOrient]
  $inst setLocation {*}[$previous getLocation]
  $inst setPlacementStatus PLACED
}

proc eco_connect {instance pin net} {
  global block
  set iterm [[eco_find_inst $instance] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $net]
}

proc eco_remove {instance} {
  global block plain_insts
  set inst [eco_find_inst $instance]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  dict unset plain_insts [eco_plain $instance]
  odb::dbInst_destroy $inst
}

# A kept register takes the name that the b1 netlist gives it; its connections stay
proc eco_rename {instance name} {
  if { ![[eco_find_inst $instance] rename [eco_escaped $name]] } {
    utl::error ECO 6 "cannot rename $instance to $name"
  }
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental
source $objects/eco_edits.tcl

# Edited nets lose their wires; nets left without pins go after routing, since the incremental
# global router still holds them
set rerouted 0
set empty {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    continue
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    lappend empty $name
  } else {
    incr rerouted
  }
}

source $eco_dir/eco_place.tcl
eco_place $new_cells

# Setup on placement parasitics: the new logic is sized and buffered, the cells that changed are
# placed again, then threshold-voltage swaps of new cells with a margin for the estimate
source $eco_dir/eco_repair.tcl
set placement_margin [expr {[info exists ::env(ECO_PLACEMENT_MARGIN)] ? $::env(ECO_PLACEMENT_MARGIN) : 15}]
lassign [eco_size_new $new_cells $placement_margin] sized_added sized_moved
set new_cells [concat $new_cells $sized_added]
eco_place $sized_moved
eco_unroute_cells $sized_moved
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set timing $::env(REPORTS_DIR)/eco_b1_timing.txt
estimate_parasitics -placement
set report [open $timing w]
puts $report "placed, before swaps: worst setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
  worst hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
close $report
set resized [eco_swap_vt $new_names $placement_margin {estimate_parasitics -placement} 0]
set report [open $timing a]
puts $report "placed, after swaps: worst setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
  worst hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps, start cells swapped [llength $resized]"
close $report
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 -format end >> $timing
write_db $objects/eco_b1_placed.odb
if { [info exists ::env(ECO_STOP)] && $::env(ECO_STOP) == "placed" } {
  exit
}

global_route -end_incremental
set_propagated_clock [all_clocks]
eco_remove_fill
source $eco_dir/eco_route.tcl
eco_detailed_route $::env(LOG_DIR)/eco_b1.log $::env(REPORTS_DIR)/eco_b1_drc.rpt
eco_fill

# Setup on extracted parasitics, in a session of its own (extraction drops the router's patches);
# the swaps need no new wires
write_db $objects/eco_b1_routed.odb
set names [open $objects/eco_b1_new.txt w]
foreach inst [concat $new_cells $new_flops] {
  puts $names [eco_plain [$inst getName]]
}
close $names
set ::env(ECO_SWAP_ODB) $objects/eco_b1_routed.odb
set ::env(ECO_SWAP_SDC) [file rootname $start].sdc
set ::env(ECO_SWAP_NEW) $objects/eco_b1_new.txt
set ::env(ECO_SWAP_MARGIN) [expr {[info exists ::env(ECO_ROUTED_MARGIN)] ? $::env(ECO_ROUTED_MARGIN) : 3}]
set ::env(ECO_SWAP_OUT) $objects/eco_b1_swaps.txt
set ::env(ECO_SWAP_REPORT) $::env(REPORTS_DIR)/eco_b1_routed_timing.txt
exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $eco_dir/eco_swap.tcl \
  > $::env(LOG_DIR)/eco_b1_swap.log 2>@1

foreach inst [concat $new_cells $new_flops] {
  dict set plain_insts [eco_plain [$inst getName]] $inst
}
set file [open $objects/eco_b1_swaps.txt r]
foreach line [split [string trim [read $file]] \n] {
  if { $line == "" } {
    continue
  }
  lassign $line name master
  set inst [eco_find_inst $name]
  if { ![$inst swapMaster [$db findMaster $master]] } {
    utl::error ECO 14 "cannot swap $name to $master"
  }
  if { ![dict exists $new_names [$inst getName]] } {
    lappend resized [$inst getName]
  }
}
close $file
set resized [lsort -unique $resized]

set added_names {}
foreach inst [concat $new_cells $new_flops] {
  lappend added_names [$inst getName]
}
eco_write_boxes $::env(REPORTS_DIR)/eco_b1_boxes.txt $added_names $resized
set list [open $::env(REPORTS_DIR)/eco_b1_resized.txt w]
foreach name $resized {
  puts $list [eco_plain $name]
}
close $list
foreach name $empty {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    odb::dbNet_destroy $net
  }
}

set report [open $::env(REPORTS_DIR)/eco_b1.txt w]
puts $report "cells added [expr {[llength $new_cells] + [llength $new_flops]}]"
puts $report "start cells resized [llength $resized]"
puts $report "nets rerouted $rerouted"
close $report

write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
file copy -force [file rootname $start].sdc $::env(RESULTS_DIR)/6_final.sdc
