# Revision b (saturation flag) as an ECO on a routed slice
#
# Run through the flow's run target with FLOW_VARIANT=b, ECO_START (the start variant's
# 6_final.odb and .sdc beside it) and ECO_B_NETLIST (the resynthesized b netlist). Clock tree,
# placement and routing of the start stay; only the edited nets are routed again.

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
set clock_port clk

# Edits from the start netlist and the b netlist
write_verilog $objects/eco_b_start.v
exec python3 $eco_dir/eco_b.py --start $objects/eco_b_start.v --revision $::env(ECO_B_NETLIST) \
  --platform $::env(PLATFORM_DIR) --out $objects/eco_b_edits.tcl \
  --report $::env(REPORTS_DIR)/eco_b_logic.txt --changes $::env(REPORTS_DIR)/eco_b_cells.txt \
  >@ stdout 2>@ stderr

set touched [dict create]
set new_cells {}
set new_registers {}
set added 0
set removed 0

proc touch {net} {
  global touched
  if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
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
    utl::error ECO 11 "no instance $name"
  }
  return $inst
}

# The database escapes a slash inside a flat name, as in the clock tree's nets of gated clocks
# (clknet_leaf_2_u_pack\/stage_clk); only nets of the edits are created
proc eco_net {name} {
  global block
  foreach candidate [list [eco_escaped $name] $name [string map {/ \\/} [eco_escaped $name]]] {
    set net [$block findNet $candidate]
    if { $net != "NULL" } {
      break
    }
  }
  if { $net == "NULL" } {
    if { ![string match "*eco_b_*" $name] } {
      utl::error ECO 10 "no net $name"
    }
    set net [odb::dbNet_create $block [eco_escaped $name]]
  }
  touch $net
  return $net
}

proc eco_instance {name master} {
  global block db added
  incr added
  set cell [$db findMaster $master]
  if { $cell == "NULL" } {
    utl::error ECO 12 "no master $master"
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

proc eco_remove {instance} {
  global removed
  incr removed
  set inst [eco_find_inst $instance]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}

# Clock leaves

proc eco_signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if { [$iterm is${direction}Signal] } {
      lappend found $iterm
    }
  }
  return $found
}

# Buffers and inverters: one signal input, one signal output
proc eco_is_repeater {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![$master isSequential] \
    && [llength [eco_signal_iterms $inst Input]] == 1 && [llength [eco_signal_iterms $inst Output]] == 1}]
}

proc eco_is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"}]
}

proc eco_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nets reached from the clock port through repeaters only: the ungated part of the tree
proc eco_ungated_nets {} {
  global block clock_port
  set found {}
  set pending [list [[$block findBTerm $clock_port] getNet]]
  while { [llength $pending] } {
    set pending [lassign $pending net]
    # clock loads leave their outputs open
    if { $net == "NULL" } {
      continue
    }
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [eco_is_repeater $inst] } {
        lappend pending [[lindex [eco_signal_iterms $inst Output] 0] getNet]
      }
    }
  }
  return $found
}

# Output ports reached from a net through repeaters; scan outputs are not function outputs
proc eco_reaches_output {net} {
  set pending [list $net 0]
  while { [llength $pending] } {
    set pending [lassign $pending net depth]
    if { $net == "NULL" || $depth > 3 } {
      continue
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && ![string match scan_* [$bterm getName]] } {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [eco_is_repeater $inst] } {
        lappend pending [[lindex [eco_signal_iterms $inst Output] 0] getNet] [expr {$depth + 1}]
      }
    }
  }
  return 0
}

# A port register's anchor is its pin; another register's is the centroid of its unit's output
# registers
proc eco_anchor {kind value} {
  global block
  if { $kind eq "port" } {
    return [eco_centre [[$block findBTerm $value] getBBox]]
  }
  set prefix [expr {$value eq "-" ? "" : $value}]
  set sx 0
  set sy 0
  set n 0
  foreach inst [$block getInsts] {
    if { ![string match "${prefix}*" [$inst getName]] || ![eco_is_register $inst] \
           || [$inst getPlacementStatus] in {NONE UNPLACED} } {
      continue
    }
    set output [lindex [eco_signal_iterms $inst Output] 0]
    if { $output ne "" && [eco_reaches_output [$output getNet]] } {
      lassign [eco_centre [$inst getBBox]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr n
    }
  }
  if { $n == 0 } {
    utl::error ECO 13 "no output registers in $value"
  }
  utl::info ECO 14 "$n output registers of $value, centroid [expr {$sx / $n / 1000.0}] [expr {$sy / $n / 1000.0}] um"
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# The ungated leaf whose nearest register lies nearest the anchor
proc eco_clock_leaf {point} {
  set best {}
  foreach net [eco_ungated_nets] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![eco_is_register $inst] } {
        continue
      }
      set distance [eco_distance [eco_centre [$inst getBBox]] $point]
      if { $best == {} || $distance < [lindex $best 0] } {
        set best [list $distance $net]
      }
    }
  }
  if { $best == {} } {
    utl::error ECO 15 "no ungated clock leaf drives a register"
  }
  return [lindex $best 1]
}

# A new register takes the site, clock leaf and chain position of the removed register it
# replaces; one of its own joins the ungated leaf nearest its anchor and is placed with the new cells
proc eco_register {name master connections place} {
  global new_cells new_registers
  set inst [eco_instance $name $master]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect [eco_net $net]
  }
  lassign $place kind value
  if { $kind eq "replace" } {
    set previous [eco_find_inst $value]
    $inst setOrient [$previous getOrient]
    $inst setLocation {*}[$previous getLocation]
    $inst setPlacementStatus PLACED
    return
  }
  set leaf [eco_clock_leaf [eco_anchor $kind $value]]
  utl::info ECO 16 "$name on clock leaf [$leaf getName]"
  [$inst findITerm CLK] connect $leaf
  touch $leaf
  lappend new_cells $inst
  lappend new_registers $inst
}

proc eco_connect {instance pin net} {
  set iterm [[eco_find_inst $instance] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $net]
}

# Scan chains

# The load of a register's output that carries its chain on: an SI pin or the scan output port,
# directly or through repeaters
proc eco_scan_load {net} {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pending [list $iterm]
    while { [llength $pending] } {
      set pending [lassign $pending load]
      set inst [$load getInst]
      if { [[$load getMTerm] getName] eq "SI" } {
        return $iterm
      }
      if { ![eco_is_repeater $inst] } {
        continue
      }
      set next [[lindex [eco_signal_iterms $inst Output] 0] getNet]
      if { $next == "NULL" } {
        continue
      }
      foreach bterm [$next getBTerms] {
        if { [string match scan_out* [$bterm getName]] } {
          return $iterm
        }
      }
      foreach other [$next getITerms] {
        if { [$other isInputSignal] } {
          lappend pending $other
        }
      }
    }
  }
  return ""
}

# New registers join a chain in pairs right after a scan register of the same clock leaf, so that
# every chain keeps its polarity (SDFH has QN only) and the new shift paths start on one leaf
proc eco_stitch {registers} {
  global new_registers
  if { [llength $registers] % 2 } {
    utl::error ECO 17 "an odd count of new registers needs an inverter in its chain"
  }
  foreach {first second} $registers {
    set leaf [[$first findITerm CLK] getNet]
    set point [eco_centre [$first getBBox]]
    set anchor {}
    foreach iterm [$leaf getITerms] {
      set inst [$iterm getInst]
      if { [lsearch -exact $new_registers $inst] >= 0 || [$inst findITerm SI] == "NULL" \
             || [[$inst findITerm SI] getNet] == "NULL" } {
        continue
      }
      set distance [eco_distance [eco_centre [$inst getBBox]] $point]
      if { $anchor == {} || $distance < [lindex $anchor 0] } {
        set anchor [list $distance $inst]
      }
    }
    if { $anchor == {} } {
      utl::error ECO 18 "no scan register on [$leaf getName]"
    }
    set anchor [lindex $anchor 1]
    set output [[lindex [eco_signal_iterms $anchor Output] 0] getNet]
    set load [eco_scan_load $output]
    if { $load eq "" } {
      utl::error ECO 19 "no scan path from [$anchor getName]"
    }
    utl::info ECO 20 "[$first getName] and [$second getName] join the chain after [$anchor getName]"
    set enable [[$anchor findITerm SE] getNet]
    foreach register [list $first $second] {
      [$register findITerm SE] connect $enable
    }
    touch $enable
    touch $output
    [$first findITerm SI] connect $output
    [$second findITerm SI] connect [[$first findITerm QN] getNet]
    $load disconnect
    $load connect [[$second findITerm QN] getNet]
  }
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental
source $objects/eco_b_edits.tcl

# Every edited net that has loads has one driver
proc eco_check_drivers {} {
  global block touched
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      continue
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        incr drivers
      } else {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        incr drivers
      } else {
        incr loads
      }
    }
    if { $loads > 0 && $drivers != 1 } {
      utl::error ECO 9 "net $name has $drivers drivers"
    }
  }
}

source $eco_dir/eco_place.tcl
eco_place $new_cells

# New cells on paths that miss setup at placement are sized up and placed again (eco_repair.tcl)
source $eco_dir/eco_repair.tcl
set placement_margin [expr {[info exists ::env(ECO_PLACEMENT_MARGIN)] ? $::env(ECO_PLACEMENT_MARGIN) : 15}]
lassign [eco_size_new $new_cells $placement_margin] sized_added sized_moved
set new_cells [concat $new_cells $sized_added]
incr added [llength $sized_added]
eco_place $sized_moved

eco_stitch $new_registers
eco_check_drivers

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
write_db $objects/eco_b_placed.odb

# Timing of the new paths at placement; the estimate replaces the routed parasitics of every net
estimate_parasitics -placement
set timing $::env(REPORTS_DIR)/eco_b_placed_timing.txt
report_worst_slack -max > $timing
report_worst_slack -min >> $timing
foreach inst $new_registers {
  foreach pin {D SI} {
    report_checks -to [get_pins [$inst getName]/$pin] -path_delay min_max -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $timing
  }
}
report_checks -to [get_ports sts_sat] -path_delay min_max -fields {slew cap fanout} -digits 1 >> $timing
if { [info exists ::env(ECO_STOP)] && $::env(ECO_STOP) == "placed" } {
  exit
}

# The start was routed before its fill went in: the fill goes for the routing and comes back after
global_route -end_incremental
set_propagated_clock [all_clocks]
eco_remove_fill
source $eco_dir/eco_route.tcl
eco_detailed_route $::env(LOG_DIR)/eco_b.log $::env(REPORTS_DIR)/eco_b_drc.rpt
eco_fill
foreach name $empty {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    odb::dbNet_destroy $net
  }
}

set report [open $::env(REPORTS_DIR)/eco_b.txt w]
puts $report "cells added $added"
puts $report "cells removed $removed"
puts $report "nets rerouted $rerouted"
close $report

write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
file copy -force [file rootname $start].sdc $::env(RESULTS_DIR)/6_final.sdc
