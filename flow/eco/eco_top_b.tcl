# Revision b (SAT register) as an ECO on the top's routed database
#
# Run through the flow's run target with FLOW_VARIANT=b, ECO_START (the start's 6_final.odb and .sdc
# beside it) and ECO_B_NETLIST (the resynthesized b netlist). Clock tree, placement and routing of
# the start stay; only the edited nets and the nets whose wires cross a new cell are routed again.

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

# Placement in free sites beside the logic. eco_place.tcl keeps one row for each height, and the
# top's rows beside the spine's SRAMs come in four pieces, so its search misses the sites around
# the register block; this one searches every piece. Fill under a new cell gives way, and the gaps
# are filled again. A target is the mean of the cells on the cell's signal nets, without the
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

# Nearest free stretch to the target: {cost x y orient}
proc eco_site {rows fixed ys height width tx ty} {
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
        lappend gaps [list $end $a]
        set end [expr {max($end, $b)}]
      }
      lappend gaps [list $end $x1]
      foreach gap $gaps {
        lassign $gap g0 g1
        if { $g1 - $g0 < $width } {
          continue
        }
        set x [expr {max($g0, min($tx - $width / 2, $g1 - $width))}]
        set x [expr {$x0 + (($x - $x0 + $site - 1) / $site) * $site}]
        if { $x + $width > $g1 } {
          set x [expr {$x - $site}]
        }
        if { $x < $g0 } {
          continue
        }
        set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
        if { $best == {} || $cost < [lindex $best 0] } {
          set best [list $cost $x $y $orient]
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
      set best [eco_site $rows $fixed $ys $height $width {*}$target]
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
  filler_placement $::env(FILL_CELLS)
}

eco_place_cells $new_cells
set chain_next [eco_stitch $new_flops]
# new cells and the fill put back around them take the supply nets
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

# Pins that the detailed router found without an access point (DRT-1231) since the log position
proc eco_pins_without_access {log start} {
  set file [open $log r]
  seek $file $start
  set text [read $file]
  close $file
  return [regexp -all -inline -line {Pin (\S+) does not have access point} $text]
}

# The detailed router checks the whole block: on the start database alone it finds 241 spacing
# violations between clock trunks and the supply rails at its first iteration, and with the edits
# it rerouted 140 nets that the ECO does not touch and left 253 violations after 64 iterations.
# Every other routed net therefore becomes a special net while it runs, with its shapes as special
# wires that the router must route around. Its own wires are detached meanwhile, since the router
# erases the wires of special nets when it ends, and attached again afterwards. The router reads
# the guides of special nets too and stops on them (DRT-0218); they are kept aside for the next ECO.
set guides [dict create]
set wires [dict create]

# Shapes of a routed net as {layer-or-via box}; a via is given by its cut layer
proc eco_wire_shapes {net} {
  set shapes {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

proc eco_hold {net shapes} {
  global guides wires
  set saved {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
      [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set guides [$net getName] $saved
  $net clearGuides
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if { [lindex $shape 0] == "via" } {
      odb::dbSBox_create $swire {*}[lrange $shape 1 end] NONE
    } else {
      odb::dbSBox_create $swire {*}$shape NONE
    }
  }
  set wire [$net getWire]
  $wire detach
  dict set wires [$net getName] $wire
  $net setSpecial
}

proc eco_release {net} {
  global guides wires
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  [dict get $wires [$net getName]] attach $net
  foreach item [dict get $guides [$net getName]] {
    lassign $item layer via_layer x0 y0 x1 y1 congested jumper term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
}

# A held net with M1 or M2 wiring over a new cell would cover the cell's pins: it is routed again
# instead
proc eco_hold_routed {} {
  global block touched new_cells rerouted
  set boxes {}
  foreach cell $new_cells {
    set box [$cell getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set held {}
  set freed 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" || [dict exists $touched [$net getName]] } {
      continue
    }
    set shapes [eco_wire_shapes $net]
    set over 0
    foreach shape $shapes {
      if { [lindex $shape 0] == "via" || [[lindex $shape 0] getName] ni {M1 M2} } {
        continue
      }
      lassign $shape layer x0 y0 x1 y1
      foreach box $boxes {
        lassign $box a0 b0 a1 b1
        if { $x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0 } {
          set over 1
          break
        }
      }
      if { $over } {
        break
      }
    }
    if { $over } {
      utl::info ECO 15 "routing [$net getName] again: its wires cross a new cell"
      odb::dbWire_destroy [$net getWire]
      incr rerouted
      incr freed
    } else {
      eco_hold $net $shapes
      lappend held $net
    }
  }
  utl::info ECO 13 "[llength $held] routed nets held while routing, $freed routed again"
  return $held
}

# Held nets that the router names, by a pin without an access point (DRT-1231) or in a violation
# that it leaves, must be routed again: they are released and lose their wires, and the router
# runs again. A second run in one session stopped once with DRT-0053, so that eco_hold_routed
# frees the nets that cross new cells before the first.
proc eco_named_nets {log start drc} {
  global block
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
  if { [file exists $drc] } {
    set file [open $drc r]
    set text [read $file]
    close $file
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      set net [$block findNet $name]
      if { $net == "NULL" } {
        set net [$block findNet [string map {\\/ /} $name]]
      }
      if { $net != "NULL" } {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

proc eco_violations {drc} {
  if { ![file exists $drc] } {
    return 0
  }
  set file [open $drc r]
  set text [read $file]
  close $file
  return [llength [regexp -all -inline {violation type} $text]]
}

proc eco_detailed_route {held} {
  global block rerouted
  set log $::env(LOG_DIR)/eco_top_b.log
  set drc $::env(REPORTS_DIR)/eco_top_b_drc.rpt
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    # The router writes new access points when it ends, and with nets held it crashed on the
    # ones already in the database (dbITerm::setAccessPoint); those go first
    foreach access_point [$block getAccessPoints] {
      odb::dbAccessPoint_destroy $access_point
    }
    set start [file size $log]
    file delete -force $drc
    set failed [catch {detailed_route -output_drc $drc -verbose 1 -droute_end_iter 64} message]
    set violations [eco_violations $drc]
    if { !$failed && $violations == 0 } {
      return $held
    }
    set nets {}
    foreach net [eco_named_nets $log $start $drc] {
      if { [lsearch -exact $held $net] >= 0 } {
        lappend nets $net
      }
    }
    if { [llength $nets] == 0 } {
      if { $failed } {
        error $message
      }
      utl::error ECO 16 "$violations routing violations left on nets that are not held"
    }
    foreach net $nets {
      utl::info ECO 7 "routing [$net getName] again: the router names it"
      eco_release $net
      set held [lsearch -all -inline -exact -not $held $net]
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  utl::error ECO 8 "detailed routing failed after $attempt attempts"
}

global_route -end_incremental
set_propagated_clock [all_clocks]
set held [eco_hold_routed]
set held [eco_detailed_route $held]
foreach net $held {
  eco_release $net
}
# every net routed in the start keeps its wires
foreach name [dict keys $wires] {
  if { [[$block findNet $name] getWire] == "NULL" } {
    utl::error ECO 14 "$name lost its wires"
  }
}
check_placement -verbose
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
