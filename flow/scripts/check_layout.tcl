# Floorplan and scan targets of a placed database; exits 1 on any miss
#
#   CHECK_ODB=placed.odb CHECK_LIMITS=signoff/msr_slice.limits.toml \
#   SCAN_CHAINS="clk 0 4" openroad -exit -no_init flow/scripts/check_layout.tcl
#
# Optional: CHECK_UTILIZATION ("min max", %), CHECK_PIN_EDGE (south),
# CHECK_PIN_LAYERS ("M3 M5"), CHECK_CENTRE_DENSITY (% between the macro
# columns), CHECK_SCAN_ENABLE (scan_en).
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set failures 0
proc result {ok what} {
  puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $what]
  if {!$ok} {
    incr ::failures
  }
}

proc check {} {
  global dbu tech
  read_db [setting CHECK_ODB ""]
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
  }

  # Top routing layer from the locked limits
  set top_layer ""
  set top_supply_layer ""
  set limits [open [setting CHECK_LIMITS ""]]
  foreach line [split [read $limits] "\n"] {
    regexp {^\s*top_layer\s*=\s*"(\w+)"} $line -> top_layer
    regexp {^\s*top_supply_layer\s*=\s*"(\w+)"} $line -> top_supply_layer
  }
  close $limits
  if {$top_layer eq ""} {
    result 0 "no top_layer in [setting CHECK_LIMITS {}]"
    exit 1
  }
  if {$top_supply_layer eq ""} {
    set top_supply_layer $top_layer
  }
  proc layer_level {name} {
    return [[$::tech findLayer $name] getRoutingLevel]
  }

  # Utilization: standard cells, taps and macros over the core
  set cell_area 0
  set macro_area 0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
    }
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  lassign [setting CHECK_UTILIZATION "40 70"] low high
  puts [format "core %s x %s um, cells %.0f um2, macros %.0f um2" [um [$core dx]] [um [$core dy]] \
    [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}]]
  result [expr {$utilization >= $low && $utilization <= $high}] \
    [format "utilization %.1f%% (target %s..%s%%)" $utilization $low $high]
  set aspect [expr {double([$core dx]) / [$core dy]}]
  result [expr {abs($aspect - 1) <= 0.02}] [format "core aspect %.3f (near square)" $aspect]
  result [expr {$unplaced == 0}] "every instance placed ($unplaced unplaced)"

  # Pins: signal pins on one edge and the allowed layers, each interface in one
  # run along the edge, clock near the middle; supply pins on the top supply layer
  set edge [setting CHECK_PIN_EDGE south]
  set pin_layers [setting CHECK_PIN_LAYERS "M3 M5"]
  set off_edge {}
  set off_layer {}
  set positions {}
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$supply} {
          lappend supply_layers $layer
          continue
        }
        set on_edge [dict get [dict create \
          south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}] \
          west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}]] $edge]
        if {!$on_edge} {
          lappend off_edge [$bterm getName]
        }
        if {$layer ni $pin_layers} {
          lappend off_layer "[$bterm getName]:$layer"
        }
        set along [expr {$edge in {south north} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        lappend positions [list $along [$bterm getName]]
      }
    }
  }
  result [expr {![llength $off_edge]}] "signal pins on the $edge edge ([llength $off_edge] elsewhere: [lrange $off_edge 0 4])"
  result [expr {![llength $off_layer]}] "signal pins on $pin_layers ([llength $off_layer] on others: [lrange $off_layer 0 4])"
  set supply_layers [lsort -unique $supply_layers]
  result [expr {$supply_layers eq [list $top_supply_layer]}] "supply pins on $top_supply_layer (found: $supply_layers)"

  set runs {}
  set previous ""
  foreach entry [lsort -integer -index 0 $positions] {
    set interface [lindex [split [lindex $entry 1] _] 0]
    if {$interface ne $previous} {
      lappend runs $interface
      set previous $interface
    }
  }
  set split_interfaces [lmap interface [lsort -unique $runs] {
    expr {[llength [lsearch -all -exact $runs $interface]] > 1 ? $interface : [continue]}
  }]
  result [expr {![llength $split_interfaces]}] "each interface in one run along the edge: [join $runs { }] (split: $split_interfaces)"

  set clock_ports {}
  foreach bterm [$block getBTerms] {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend clock_ports [$bterm getName]
        break
      }
    }
  }
  set length [expr {$edge in {south north} ? [$die dx] : [$die dy]}]
  foreach clock [lsort -unique $clock_ports] {
    set entry [lsearch -inline -index 1 $positions $clock]
    set offset [expr {abs([lindex $entry 0] - $length / 2.0) / $length}]
    result [expr {$offset <= 0.05}] [format "clock pin %s at %.1f%% of the edge from its middle" $clock [expr {100 * $offset}]]
  }

  # Macros: inside the core, a halo on every side, signal pins facing the
  # core's centre (or sideways, never away from it)
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
  foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
      [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set halo [$inst getHalo]
    set has_halo [expr {$halo ne "NULL" && [$halo xMin] > 0 && [$halo yMin] > 0 && [$halo xMax] > 0 && [$halo yMax] > 0}]
    set pin_x 0.0
    set pin_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_box [$iterm getBBox]
      set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
      incr count
    }
    set macro_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set macro_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set facing [expr {($pin_x / $count - $macro_x) * ($centre_x - $macro_x) +
      ($pin_y / $count - $macro_y) * ($centre_y - $macro_y)}]
    result [expr {$inside && $has_halo && $facing >= 0}] [format "macro %s %s at (%s, %s): inside %d, halo %d, pins facing the centre %d" \
      [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] $inside $has_halo [expr {$facing >= 0}]]
  }

  # Keep-outs: no standard cell in a macro's halo; a soft blockage in each
  # channel between two macros of a column
  # A macro with its halo (the halo box holds the widths on each side)
  proc halo_box {macro} {
    set box [$macro getBBox]
    set halo [$macro getTransformedHalo]
    return [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
  proc overlaps {box area} {
    lassign $area x1 y1 x2 y2
    return [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
  }
  set in_halo 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      if {[overlaps $box [halo_box $macro]] && ![string match TAP* [$master getName]]} {
        incr in_halo
      }
    }
  }
  result [expr {$in_halo == 0}] "no standard cell inside a macro halo ($in_halo found)"
  set soft [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? [$blockage getBBox] : [continue]}}]
  set channels 0
  set covered 0
  foreach upper $macros {
    foreach lower $macros {
      set a [$lower getBBox]
      set b [$upper getBBox]
      if {$a eq $b || [$a xMin] != [$b xMin] || [$a yMax] >= [$b yMin]} {
        continue
      }
      set between 1
      foreach other $macros {
        set c [$other getBBox]
        if {[$c xMin] == [$a xMin] && [$c yMin] >= [$a yMax] && [$c yMax] <= [$b yMin]} {
          set between 0
        }
      }
      if {!$between} {
        continue
      }
      incr channels
      foreach blockage $soft {
        if {[$blockage xMin] <= [$a xMin] && [$blockage xMax] >= [$a xMax] &&
            [$blockage yMin] <= [$a yMax] && [$blockage yMax] >= [$b yMin]} {
          incr covered
          break
        }
      }
    }
  }
  result [expr {$covered == $channels}] "soft blockage in every macro channel ($covered of $channels)"

  # Local density between the macro columns
  set centre_limit [setting CHECK_CENTRE_DENSITY ""]
  if {$centre_limit ne ""} {
    set west_edge [$core xMin]
    set east_edge [$core xMax]
    set bottom [$core yMax]
    set top [$core yMin]
    foreach macro $macros {
      set box [$macro getBBox]
      if {[$box xMin] == [$core xMin]} {
        set west_edge [expr {max($west_edge, [lindex [halo_box $macro] 2])}]
      } elseif {[$box xMax] == [$core xMax]} {
        set east_edge [expr {min($east_edge, [lindex [halo_box $macro] 0])}]
      } else {
        continue
      }
      set bottom [expr {min($bottom, [$box yMin])}]
      set top [expr {max($top, [$box yMax])}]
    }
    set free [expr {double($east_edge - $west_edge) * ($top - $bottom)}]
    foreach macro $macros {
      lassign [halo_box $macro] x1 y1 x2 y2
      set cut_x [expr {min($x2, $east_edge) - max($x1, $west_edge)}]
      set cut_y [expr {min($y2, $top) - max($y1, $bottom)}]
      if {$cut_x > 0 && $cut_y > 0} {
        set free [expr {$free - double($cut_x) * $cut_y}]
      }
    }
    set used 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x >= $west_edge && $x < $east_edge && $y >= $bottom && $y < $top} {
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
      }
    }
    set density [expr {100.0 * $used / $free}]
    result [expr {$density <= $centre_limit}] [format "density between the macro columns %.1f%% (at most %s%%)" $density $centre_limit]
  }

  # Routing layers: signal wires and pins up to the top layer, supply wires up
  # to the top supply layer
  set top_level [layer_level $top_layer]
  set supply_level [layer_level $top_supply_layer]
  set high_signal 0
  set high_supply 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $supply_level} {
            incr high_supply
          }
        }
      }
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
          incr high_signal
        }
      }
    }
  }
  foreach layer $pin_layers {
    result [expr {[layer_level $layer] <= $top_level}] "pin layer $layer at or below $top_layer"
  }
  result [expr {$high_signal == 0}] "no signal wire above $top_layer ($high_signal found)"
  result [expr {$high_supply == 0}] "no supply wire above $top_supply_layer ($high_supply found)"

  # Scan chains: traced from each scan_in through SI pins and repeaters to its
  # scan_out; every scan flop on exactly one chain, one clock a chain, lengths
  # equal within one flop, no inversion end to end
  proc signal_iterms {inst direction} {
    return [lmap iterm [$inst getITerms] {
      expr {[$iterm is${direction}Signal] ? $iterm : [continue]}
    }]
  }
  proc is_repeater {inst} {
    return [expr {[llength [signal_iterms $inst Input]] == 1 && [llength [signal_iterms $inst Output]] == 1}]
  }
  proc is_inverter {inst} {
    return [string match *INV* [[$inst getMaster] getName]]
  }

  # Port upstream of a net, through repeaters and clock gates (their CLK)
  proc upstream_port {net} {
    while {$net ne "NULL"} {
      if {[llength [$net getBTerms]]} {
        return [[lindex [$net getBTerms] 0] getName]
      }
      set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      if {$driver eq ""} {
        return ""
      }
      set inst [$driver getInst]
      if {[$inst findITerm GCLK] ne "NULL"} {
        set net [[$inst findITerm CLK] getNet]
      } elseif {[is_repeater $inst]} {
        set net [[lindex [signal_iterms $inst Input] 0] getNet]
      } else {
        return [$inst getName]
      }
    }
    return ""
  }

  # Next SI pin (or the chain's scan_out port) downstream of a net, through
  # repeaters only: {flop instance, inversions} or {port name, inversions}
  proc next_link {net out_name} {
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
      set queue [lassign $queue entry]
      lassign $entry net inversions
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      if {$out_name in [lmap bterm [$net getBTerms] {$bterm getName}]} {
        return [list $out_name $inversions]
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list [$iterm getInst] $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_repeater $inst]} {
          lappend queue [list [[lindex [signal_iterms $inst Output] 0] getNet] \
            [expr {$inversions + [is_inverter $inst]}]]
        }
      }
    }
    return {}
  }

  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL" && ![[$inst getMaster] isBlock]} {
      dict set scan_flops [$inst getName] 0
    }
  }
  set scan_enable [setting CHECK_SCAN_ENABLE scan_en]
  set chain_count 0
  set lengths {}
  foreach {clock first count} [setting SCAN_CHAINS ""] {
    for {set index $first} {$index < $first + $count} {incr index} {
      incr chain_count
      set port [$block findBTerm "scan_in\[$index\]"]
      set out [$block findBTerm "scan_out\[$index\]"]
      if {$port eq "NULL" || $out eq "NULL"} {
        result 0 "chain $index: scan ports missing"
        continue
      }
      set net [$port getNet]
      set length 0
      set inversions 0
      set clocks {}
      set open_enables 0
      set reached 0
      while {1} {
        set link [next_link $net [$out getName]]
        if {![llength $link]} {
          break
        }
        lassign $link target hops
        incr inversions $hops
        if {$target eq [$out getName]} {
          set reached 1
          break
        }
        if {[dict get $scan_flops [$target getName]] > 0} {
          break
        }
        dict incr scan_flops [$target getName]
        incr length
        incr inversions
        lappend clocks [upstream_port [[$target findITerm CLK] getNet]]
        if {[upstream_port [[$target findITerm SE] getNet]] ne $scan_enable} {
          incr open_enables
        }
        set net [[$target findITerm QN] getNet]
      }
      set clocks [lsort -unique $clocks]
      lappend lengths $length
      result [expr {$reached && $clocks eq [list $clock] && $inversions % 2 == 0 && !$open_enables}] \
        "chain $index: $length flops on [join $clocks {, }], [expr {$reached ? {reaches} : {does not reach}}] [$out getName], [expr {$inversions % 2 ? {inverting} : {not inverting}}], $open_enables flops with SE not from $scan_enable"
    }
  }
  result [expr {$chain_count > 0}] "$chain_count chains configured"
  if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    result [expr {$spread <= 1}] "chain lengths $lengths (spread $spread)"
  }
  set missing 0
  dict for {name visits} $scan_flops {
    if {$visits == 0} { incr missing }
  }
  result [expr {$missing == 0 && [dict size $scan_flops] > 0}] \
    "[dict size $scan_flops] scan flops: $missing on no chain"

}

# A check that cannot run fails
if {[catch {check} message]} {
  puts "FAIL check could not run: $message"
  exit 1
}
puts "[expr {$failures ? {FAILED} : {PASSED}}]: $failures failed"
exit [expr {$failures ? 1 : 0}]
