# Setup repair of an ECO by threshold-voltage swaps
#
# A swap between the L, R and SL flavours of a cell keeps its footprint and pins, so nothing moves
# and no wire changes. New cells are swapped first, since they count once however they are sized;
# a start cell is swapped only when no new cell is left on a failing path, and counts as resized.
# Clock gates, cells that drive a clock network and macros are never touched.

proc eco_faster_master {name} {
  if { [regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} faster] } {
    return $faster
  }
  return $name
}

# Nets of the clock networks, by name; a setup path lists the launch clock's buffers too
proc eco_clock_nets {} {
  set names [dict create]
  foreach net [sta::find_all_clk_nets] {
    dict set names [string map {\\ {}} [$net getName]] 1
  }
  return $names
}

proc eco_swappable {inst clock_nets} {
  set master [get_property $inst ref_name]
  if { [string match ICG* $master] || [string match fakeram* $master] } {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net != "" && [dict exists $clock_nets [string map {\\ {}} [get_full_name $net]]] } {
      return 0
    }
  }
  return [expr {[eco_faster_master $master] != $master}]
}

# Instances on the setup paths whose slack is below margin (ps), by name
proc eco_failing_instances {margin} {
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                      -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      if { ![$pin is_top_level_port] } {
        set inst [$pin instance]
        dict set found [get_full_name $inst] $inst
      }
    }
  }
  return $found
}

# Every swap made, instance to its new master
set eco_swaps [dict create]

# Swaps until no setup path is below margin; returns the start cells that were swapped. With
# start_cells 0 only new cells are swapped (on placement estimates, which read every path worse).
proc eco_swap_vt {new_names margin estimate start_cells} {
  set clock_nets [eco_clock_nets]
  set swapped_start {}
  for {set round 0} {$round < 8} {incr round} {
    set failing [eco_failing_instances $margin]
    if { [dict size $failing] == 0 } {
      break
    }
    set new_targets {}
    set start_targets {}
    dict for {name inst} $failing {
      if { ![eco_swappable $inst $clock_nets] } {
        continue
      }
      if { [dict exists $new_names $name] } {
        lappend new_targets $inst
      } else {
        lappend start_targets $inst
      }
    }
    set targets [expr {[llength $new_targets] > 0 || !$start_cells ? $new_targets : $start_targets}]
    if { [llength $targets] == 0 } {
      utl::info ECO 30 "setup below $margin ps with no cell left to swap"
      break
    }
    foreach inst $targets {
      set master [eco_faster_master [get_property $inst ref_name]]
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      dict set ::eco_swaps [get_full_name $inst] $master
      if { ![dict exists $new_names [get_full_name $inst]] } {
        lappend swapped_start [get_full_name $inst]
      }
    }
    eval $estimate
    utl::info ECO 31 "swap round $round: [llength $targets] cells to SLVT ([llength $new_targets] new),\
      worst setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
  }
  return $swapped_start
}

# Gate sizing of an ECO's new logic on placement parasitics, ahead of the swaps. Every other cell is
# held (dont_touch), so that only new cells change size. Buffering stays off: with the start's cells
# held it stopped on a net of the start (RSZ-3006, no buffer before the loads of u_seq/_2183_).
# Returns the cells that the repair added (none expected), and those together with the new cells
# whose width changed, which leave their sites for eco_place.
proc eco_size_new {new_cells margin} {
  global block
  set new [dict create]
  foreach inst $new_cells {
    dict set new [$inst getName] 1
  }
  set widths [dict create]
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set widths $name [[$inst getMaster] getWidth]
    if { ![dict exists $new $name] && ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $margin -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
    -skip_vt_swap -skip_crit_vt_swap -skip_last_gasp
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  set added {}
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $widths $name] } {
      lappend added $inst
      lappend moved $inst
    } elseif { [dict exists $new $name] && [[$inst getMaster] getWidth] != [dict get $widths $name] } {
      lappend moved $inst
    }
  }
  foreach inst $moved {
    $inst setPlacementStatus NONE
  }
  utl::info ECO 32 "sizing: [llength $added] cells added, [expr {[llength $moved] - [llength $added]}] new cells resized"
  return [list $added $moved]
}

# Nets of cells that moved or came in lose their wires (inside the incremental global route)
proc eco_unroute_cells {cells} {
  global rerouted
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      touch $net
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
  }
}
