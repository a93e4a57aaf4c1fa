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

proc touch {net} {
  global touched
  if { $net != "NULL" } {
    dict set touched [$net getName] 1
  }
}

# The database escapes the brackets of flattened names; the netlist does not
proc eco_escaped {name} {
  return [string map {\[ \\[ \] \\]} $name]
}

proc eco_find_inst {name} {
  global block
  set inst [$block findInst [eco_escaped $name]]
  if { $inst == "NULL" } {
    set inst [$block findInst $name]
  }
  if { $inst == "NULL" } {
    utl::error ECO 5 "no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  global block
  set net [$block findNet [eco_escaped $name]]
  if { $net == "NULL" } {
    set net [$block findNet $name]
  }
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block [eco_escaped $name]]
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
  global block
  set inst [eco_instance $name $master]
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
  global block
  set inst [eco_find_inst $instance]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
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
write_db $objects/eco_b1_placed.odb

# Pins that the detailed router finds without an access point (DRT-1231) since the log position
proc eco_pins_without_access {log start} {
  set file [open $log r]
  seek $file $start
  set text [read $file]
  close $file
  return [regexp -all -inline -line {Pin (\S+) does not have access point} $text]
}

# The router can stop on a pin of an untouched net that has lost its access point beside a new
# cell; that net loses its wires as well and the router runs again
proc eco_detailed_route {} {
  global block rerouted
  set log $::env(LOG_DIR)/eco_b1.log
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    set start [file size $log]
    if { ![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_b1_drc.rpt -verbose 1 \
                    -droute_end_iter 64} message] } {
      return
    }
    set nets {}
    foreach {line pin} [eco_pins_without_access $log $start] {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if { $inst == "NULL" } {
        continue
      }
      set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
        lappend nets [$iterm getNet]
      }
    }
    if { [llength $nets] == 0 } {
      error $message
    }
    foreach net [lsort -unique $nets] {
      utl::info ECO 7 "routing [$net getName] again: a pin without access point"
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
  }
  utl::error ECO 8 "detailed routing failed after $attempt attempts"
}

global_route -end_incremental
set_propagated_clock [all_clocks]
eco_detailed_route
check_placement -verbose
foreach name $empty {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    odb::dbNet_destroy $net
  }
}

set report [open $::env(REPORTS_DIR)/eco_b1.txt w]
puts $report "cells added [expr {[llength $new_cells] + 1}]"
puts $report "nets rerouted $rerouted"
close $report

write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
file copy -force [file rootname $start].sdc $::env(RESULTS_DIR)/6_final.sdc
