# Revision b (SAT register) as an ECO on the top's routed database
#
# Run through the flow's run target with FLOW_VARIANT=b, ECO_START (the start's 6_final.odb and .sdc
# beside it) and ECO_B_NETLIST (the resynthesized b netlist). Clock tree, placement and routing of
# the start stay; only the edited nets, and the nets that the router names in a violation or a pin
# without access, are routed again.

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
set reports $::env(REPORTS_DIR)
file mkdir $objects $reports

# Edits from the start netlist and the b netlist
write_verilog $objects/eco_start.v
exec python3 $eco_dir/eco_top_b.py --start $objects/eco_start.v --b $::env(ECO_B_NETLIST) \
  --platform $::env(PLATFORM_DIR) --macros {*}$::env(ADDITIONAL_LIBS) --out $objects/eco_edits.tcl \
  --report $reports/eco_top_b_logic.txt --changes $reports/eco_top_b_cells.txt \
  >@ stdout 2>@ stderr

set touched [dict create]
set new_cells {}
set new_flops {}
set removed 0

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

proc eco_instance {name master connections} {
  global block db
  set cell [$db findMaster $master]
  if { $cell == "NULL" } {
    utl::error ECO 1 "no master $master"
  }
  set inst [odb::dbInst_create $block $cell [eco_escaped $name]]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect [eco_net $net]
  }
  return $inst
}

proc eco_cell {name master connections} {
  global new_cells
  lappend new_cells [eco_instance $name $master $connections]
}

# Scan pins of a new register are connected once it is placed
proc eco_flop {name master connections} {
  global new_cells new_flops
  set inst [eco_instance $name $master $connections]
  lappend new_cells $inst
  lappend new_flops $inst
}

proc eco_connect {instance pin net} {
  set iterm [[eco_find_inst $instance] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $net]
}

proc eco_remove {instance} {
  global removed
  set inst [eco_find_inst $instance]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  incr removed
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# New registers go into the scan chain before the nearest scan register of their clock leaf, an even
# number of them, so that the chain keeps its polarity (SDFHx1 has only QN). A synchronizer stage
# neither takes them nor feeds them.
proc eco_stitch {flops} {
  if { [llength $flops] % 2 } {
    utl::error ECO 9 "an odd number of new registers would invert their chain"
  }
  set leaf [[lindex $flops 0] findITerm CLK]
  set leaf [$leaf getNet]
  set sx 0
  set sy 0
  foreach flop $flops {
    lassign [eco_centre $flop] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set centre [list [expr {$sx / [llength $flops]}] [expr {$sy / [llength $flops]}]]
  set best {}
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    set si [$inst findITerm SI]
    if { [lsearch -exact $flops $inst] >= 0 || $si == "NULL" || [string match *sync* [$inst getName]] } {
      continue
    }
    set source [[$si getNet] getFirstOutput]
    if { $source == "NULL" || [string match *sync* [[$source getInst] getName]] } {
      continue
    }
    set distance [eco_distance [eco_centre $inst] $centre]
    if { $best == {} || $distance < [lindex $best 0] } {
      set best [list $distance $inst]
    }
  }
  if { $best == {} } {
    utl::error ECO 10 "no scan register on [$leaf getName]"
  }
  set next [lindex $best 1]
  set si_net [[$next findITerm SI] getNet]
  set se_net [[$next findITerm SE] getNet]
  # the new registers in order from the chain's previous register towards the next
  set at [eco_centre [[$si_net getFirstOutput] getInst]]
  set pending $flops
  set order {}
  while { [llength $pending] > 0 } {
    set nearest [lindex [lsort -integer -index 0 [lmap flop $pending {
      list [eco_distance [eco_centre $flop] $at] $flop
    }]] 0 1]
    lappend order $nearest
    set at [eco_centre $nearest]
    set pending [lsearch -all -inline -exact -not $pending $nearest]
  }
  touch $si_net
  touch $se_net
  foreach flop $order {
    [$flop findITerm SE] connect $se_net
    [$flop findITerm SI] connect $si_net
    set si_net [[$flop findITerm QN] getNet]
    touch $si_net
  }
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $si_net
  utl::info ECO 11 "scan: [join [lmap flop $order {$flop getName}] {, }] before [$next getName]"
  return [$next getName]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental
source $objects/eco_edits.tcl

# Placement in free sites beside the logic, as for the slice (eco_place.tcl) but with targets of its
# own. The search covers every piece of a row (the top's rows beside the spine's SRAMs come in four
# pieces). Fill under a new cell gives way; the fill goes before routing and comes back after. A target is the mean of the cells on the cell's signal nets, without the
# slices (a slice counts by its centre, 70 um from its pins); on a clock net only the leaf buffer
# counts, so that a new register stays near the leaf that clocks it.

proc eco_is_fill {master} {
  return [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]
}

proc eco_rows {block} {
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  return $rows
}

# Occupied stretches of each row height: logic, taps and macros (fixed) and fill (removable)
proc eco_occupancy {block ys new} {
  set fixed [dict create]
  set fill [dict create]
  set first [lindex $ys 0]
  set height [expr {[lindex $ys 1] - $first}]
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] in {NONE UNPLACED} || [lsearch -exact $new $inst] >= 0 } {
      continue
    }
    set box [$inst getBBox]
    set is_fill [eco_is_fill [$inst getMaster]]
    set low [expr {max(0, ([$box yMin] - $first) / $height)}]
    set high [expr {([$box yMax] - $first + $height - 1) / $height}]
    for {set i $low} {$i < $high} {incr i} {
      set y [expr {$first + $i * $height}]
      if { $is_fill } {
        dict lappend fill $y [list [$box xMin] [$box xMax] $inst]
      } else {
        dict lappend fixed $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach y [dict keys $fixed] {
    dict set fixed $y [lsort -integer -index 0 [dict get $fixed $y]]
  }
  return [list $fixed $fill]
}

proc eco_target {inst placed} {
  set sx 0
  set sy 0
  set n 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set others [$net getITerms]
    if { [$net getSigType] == "CLOCK" } {
      set others [expr {[$net getFirstOutput] == "NULL" ? {} : [list [$net getFirstOutput]]}]
    }
    foreach other $others {
      set cell [$other getInst]
      if { $cell == $inst || [[$cell getMaster] isBlock] || ![dict exists $placed [$cell getName]] } {
        continue
      }
      lassign [dict get $placed [$cell getName]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr n
    }
  }
  if { $n == 0 } {
    return {}
  }
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# x ranges, by row, of the M1 and M2 wiring (and vias from those layers) of routed nets that the
# edits leave alone. A new cell stays off them: the scan flop has pins and obstructions on M2, and
# such wires would have to be routed again, but the router routes only nets with guides, which a
# start read from its DEF has only for the nets that the edits created or connected anew.
proc eco_wire_stretches {ys height} {
  global block touched
  set first [lindex $ys 0]
  set wires [dict create]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" || [dict exists $touched [$net getName]] } {
      continue
    }
    $paths begin [$net getWire]
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via == "NULL" } {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if { $layer ni {M1 M2} } {
          continue
        }
        set low [expr {max(0, ([$shape yMin] - $first) / $height)}]
        set high [expr {([$shape yMax] - $first + $height - 1) / $height}]
        for {set i $low} {$i < $high} {incr i} {
          dict lappend wires [expr {$first + $i * $height}] [list [$shape xMin] [$shape xMax]]
        }
      }
    }
  }
  foreach y [dict keys $wires] {
    dict set wires $y [lsort -integer -index 0 [dict get $wires $y]]
  }
  return $wires
}

# 1 if no cell of row y lies over x0 to x1
proc eco_row_clear {fixed y x0 x1} {
  if { ![dict exists $fixed $y] } {
    return 1
  }
  foreach stretch [dict get $fixed $y] {
    lassign $stretch a b
    if { $a >= $x1 } {
      return 1
    }
    if { $b > $x0 } {
      return 0
    }
  }
  return 1
}

# Nearest free stretch to the target: {cost x y orient}. A new cell keeps one free site from the
# cells beside it in its row, and the rows above and below it hold no cell over its width and one
# site either side: the router keeps the pin access that it worked out for the start's cells, and
# an access via on M2 of a cell in the next row reaches over the row's edge, where the first runs
# of this stage shorted it with the new scan flops' M2 pins and obstructions, in every round.
proc eco_site {rows fixed wires ys height width tx ty} {
  set best {}
  foreach y $ys {
    set dy [expr {abs($y + $height / 2 - $ty)}]
    if { $best != {} && $dy >= [lindex $best 0] } {
      continue
    }
    set stretches [expr {[dict exists $fixed $y] ? [dict get $fixed $y] : {}}]
    foreach piece [dict get $rows $y] {
      lassign $piece x0 x1 site orient
      set gaps {}
      set end $x0
      foreach stretch $stretches {
        lassign $stretch a b
        if { $b <= $x0 } {
          continue
        }
        if { $a >= $x1 } {
          break
        }
        lappend gaps [list [expr {$end > $x0 ? $end + $site : $end}] [expr {$a - $site}]]
        set end [expr {max($end, $b)}]
      }
      lappend gaps [list [expr {$end > $x0 ? $end + $site : $end}] $x1]
      foreach gap $gaps {
        lassign $gap g0 g1
        if { $g1 - $g0 < $width } {
          continue
        }
        # sites of the gap from the one nearest the target outwards, while they could still win
        set x [expr {max($g0, min($tx - $width / 2, $g1 - $width))}]
        set x [expr {$x0 + (($x - $x0 + $site - 1) / $site) * $site}]
        if { $x + $width > $g1 } {
          set x [expr {$x - $site}]
        }
        set left $x
        set right [expr {$x + $site}]
        while { $left >= $g0 || $right + $width <= $g1 } {
          set candidates {}
          if { $left >= $g0 } {
            lappend candidates $left
            set left [expr {$left - $site}]
          }
          if { $right + $width <= $g1 } {
            lappend candidates $right
            set right [expr {$right + $site}]
          }
          set any 0
          foreach x $candidates {
            set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
            if { $best != {} && $cost >= [lindex $best 0] } {
              continue
            }
            set any 1
            set c0 [expr {$x - $site}]
            set c1 [expr {$x + $width + $site}]
            if { [eco_row_clear $fixed [expr {$y - $height}] $c0 $c1] && \
                 [eco_row_clear $fixed [expr {$y + $height}] $c0 $c1] && \
                 [eco_row_clear $wires $y $x [expr {$x + $width}]] } {
              set best [list $cost $x $y $orient]
            }
          }
          if { !$any } {
            break
          }
        }
      }
    }
  }
  return $best
}

proc eco_place_cells {new} {
  global block
  set rows [eco_rows $block]
  set ys [lsort -integer [dict keys $rows]]
  set height [expr {[lindex $ys 1] - [lindex $ys 0]}]
  lassign [eco_occupancy $block $ys $new] fixed fill
  set wires [eco_wire_stretches $ys $height]
  set placed [dict create]
  foreach inst [$block getInsts] {
    if { [lsearch -exact $new $inst] < 0 && [$inst getPlacementStatus] ni {NONE UNPLACED} } {
      dict set placed [$inst getName] [eco_centre $inst]
    }
  }
  # cells next to placed logic first; a cell fed only by new cells follows them
  set pending $new
  set removed_fill 0
  while { [llength $pending] > 0 } {
    set next {}
    foreach inst $pending {
      set target [eco_target $inst $placed]
      if { $target == {} } {
        lappend next $inst
        continue
      }
      set width [[$inst getMaster] getWidth]
      set best [eco_site $rows $fixed $wires $ys $height $width {*}$target]
      if { $best == {} } {
        utl::error ECO 2 "no free site for [$inst getName]"
      }
      lassign $best cost x y orient
      set x_end [expr {$x + $width}]
      set kept {}
      foreach item [expr {[dict exists $fill $y] ? [dict get $fill $y] : {}}] {
        lassign $item a b cell
        if { $a < $x_end && $b > $x } {
          odb::dbInst_destroy $cell
          incr removed_fill
        } else {
          lappend kept $item
        }
      }
      dict set fill $y $kept
      set row_fixed [expr {[dict exists $fixed $y] ? [dict get $fixed $y] : {}}]
      dict set fixed $y [lsort -integer -index 0 [concat $row_fixed [list [list $x $x_end]]]]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] [eco_centre $inst]
      utl::info ECO 12 "[$inst getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}],\
        [format %.1f [expr {$cost / 1000.0}]] um from its target"
    }
    if { [llength $next] == [llength $pending] } {
      utl::error ECO 3 "no placed neighbour for [llength $next] cells"
    }
    set pending $next
  }
  utl::info ECO 4 "placed [llength $new] cells, removed $removed_fill fill cells"
}

eco_place_cells $new_cells
set chain_next [eco_stitch $new_flops]
# new cells take the supply nets
global_connect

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
source $eco_dir/eco_route.tcl

# Check of the placement: no untouched net has M1 or M2 wiring, or a via from those layers, over a
# new cell (eco_site keeps the cells off them).
proc eco_wires_over {cells} {
  global block touched
  set boxes {}
  foreach cell $cells {
    set box [$cell getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set nets {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" || [dict exists $touched [$net getName]] } {
      continue
    }
    set over 0
    $paths begin [$net getWire]
    while { !$over && [$paths getNextPath $path] } {
      while { !$over && [$paths getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via == "NULL" } {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if { $layer ni {M1 M2} } {
          continue
        }
        foreach box $boxes {
          lassign $box a0 b0 a1 b1
          if { [$shape xMin] < $a1 && [$shape xMax] > $a0 && [$shape yMin] < $b1 && [$shape yMax] > $b0 } {
            set over 1
            break
          }
        }
      }
    }
    if { $over } {
      lappend nets $net
    }
  }
  return $nets
}
set over [eco_wires_over $new_cells]
if { [llength $over] > 0 } {
  utl::error ECO 19 "[llength $over] untouched nets have M1 or M2 wiring over a new cell:\
    [join [lmap net $over {$net getName}] {, }]"
}

write_db $objects/eco_top_b_placed.odb

# Timing at placement, with placement parasitics on the edited nets
estimate_parasitics -placement
set timing $reports/eco_top_b_placed_timing.txt
report_worst_slack -max > $timing
report_worst_slack -min >> $timing
foreach flop $new_flops {
  set name [$flop getName]
  report_checks -to [get_pins $name/D] -path_delay min_max -fields {slew cap fanout} -digits 1 >> $timing
  report_checks -from [get_pins $name/CLK] -path_delay min_max -fields {slew cap fanout} -digits 1 >> $timing
}
foreach cell $new_cells {
  if { [string match AO21* [[$cell getMaster] getName]] } {
    report_checks -through [get_pins [$cell getName]/Y] -path_delay min_max -fields {slew cap fanout} \
      -digits 1 >> $timing
  }
}
if { [info exists ::env(ECO_STOP)] && $::env(ECO_STOP) == "placed" } {
  exit
}

# The start was routed before its fill went in: the fill goes for the routing and comes back after.
# Only the edited nets have lost their wires; the shared routing stage (eco_route.tcl) routes them,
# and routes again the untouched nets that the router names in a pin without access or a violation.
global_route -end_incremental
set_propagated_clock [all_clocks]

set fill_removed 0
foreach inst [$block getInsts] {
  if { [eco_is_fill [$inst getMaster]] } {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
utl::info ECO 9 "removed $fill_removed fill cells before routing"
eco_detailed_route $::env(LOG_DIR)/eco_top_b.log $reports/eco_top_b_drc.rpt
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
foreach name $empty {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    odb::dbNet_destroy $net
  }
}
check_antennas -report_file $reports/eco_top_b_antennas.log

set report [open $reports/eco_top_b.txt w]
puts $report "cells added [llength $new_cells]"
puts $report "cells removed $removed"
puts $report "nets rerouted $rerouted"
puts $report "routing violations 0"
puts $report "scan chain: new registers before $chain_next"
close $report

write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
file copy -force [file rootname $start].sdc $::env(RESULTS_DIR)/6_final.sdc
