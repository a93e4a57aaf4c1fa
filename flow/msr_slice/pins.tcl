# Slice pins: all on the south edge (facing the spine), on M3 and M5, grouped by interface
#
# The groups follow the spine from west to east: commands and the sample bus
# come from the distributor at the west end, schedule writes from the weight
# generator, then clk at the middle of the edge, then reset, status and scan,
# and the pixel port towards the reorder buffer at the east end. Groups before
# clk share the west half of the edge, groups after it the east half. Pins
# stay clear of the M5 straps, so run after the power grid.
set pin_groups {
  {cmd_valid cmd_ready cmd_rows* cmd_mode}
  {lb_valid lb_ready lb_data*}
  {ts_we ts_addr* ts_data*}
  clk
  {rst sts_drained sts_sat cfg_sat_clr scan_en scan_in* scan_out*}
  {px_valid px_ready px_keep* px_data*}
}
set pin_layers {M3 M5}
set centre_pin clk
set group_gap_slots 4
set corner_keepout 2.0
set strap_keepout 0.1

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Port names of each group, buses in bit order; every signal port exactly once
set remaining {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend remaining [$bterm getName]
  }
}
set remaining [lsort -dictionary $remaining]
set west {}
set east {}
set side west
foreach group $pin_groups {
  if {$group eq $centre_pin} {
    set side east
    set remaining [lsearch -all -inline -not -exact $remaining $centre_pin]
    continue
  }
  set names {}
  foreach pattern $group {
    foreach name $remaining {
      if {[string match $pattern $name]} {
        lappend names $name
      }
    }
    set remaining [lmap name $remaining {expr {$name in $names ? [continue] : $name}}]
  }
  lappend $side $names
}
if {[llength $remaining]} {
  utl::error FLW 931 "Ports in no pin group: $remaining"
}

# Keep-out intervals in x around the M5 straps (DBU)
set keepouts {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      lappend keepouts [list \
        [expr {[$box xMin] - round($strap_keepout * $dbu)}] \
        [expr {[$box xMax] + round($strap_keepout * $dbu)}]]
    }
  }
}
set keepouts [lsort -unique $keepouts]

proc blocked {x keepouts} {
  foreach interval $keepouts {
    if {$x >= [lindex $interval 0] && $x <= [lindex $interval 1]} {
      return 1
    }
  }
  return 0
}

# First free track of a layer at or after x
proc next_track {layer x keepouts} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  foreach track [$grid getGridX] {
    if {$track >= $x && ![blocked $track $keepouts]} {
      return $track
    }
  }
  return ""
}

# Spread the groups of one half over [start, end], alternating layers; pins of
# one layer keep at least two of its tracks apart
proc place_half {groups start end layers gap_slots keepouts} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count 0
  foreach names $groups {
    incr count [llength $names]
  }
  if {!$count} {
    return
  }
  set slots [expr {$count + $gap_slots * ([llength $groups] - 1)}]
  set pitch [expr {double($end - $start) / $slots}]
  foreach layer $layers {
    set last($layer) -1000000
  }
  set slot 0
  foreach names $groups {
    foreach name $names {
      set layer [lindex $layers [expr {$slot % [llength $layers]}]]
      set tech_layer [$tech findLayer $layer]
      set spacing [expr {2 * [$tech_layer getPitch]}]
      set x [expr {max(round($start + ($slot + 0.5) * $pitch), $last($layer) + $spacing)}]
      set x [next_track $layer $x $keepouts]
      if {$x eq "" || $x > $end} {
        utl::error FLW 932 "No room for pin $name on the south edge"
      }
      set last($layer) $x
      set width [$tech_layer getWidth]
      set length [expr {2 * [$tech_layer getPitch]}]
      place_pin -pin_name $name -layer $layer -force_to_die_boundary \
        -location [list [expr {double($x) / $dbu}] [expr {double([$die yMin] + $length / 2) / $dbu}]] \
        -pin_size [list [expr {double($width) / $dbu}] [expr {double($length) / $dbu}]]
      incr slot
    }
    incr slot $gap_slots
  }
}

# Clock pin at the middle of the edge, on the upper layer
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_layer [lindex $pin_layers end]
set clock_x [next_track $clock_layer $middle $keepouts]
set clock_layer_pitch [[$tech findLayer $clock_layer] getPitch]
place_pin -pin_name $centre_pin -layer $clock_layer -force_to_die_boundary \
  -location [list [expr {double($clock_x) / $dbu}] [expr {double([$die yMin] + $clock_layer_pitch) / $dbu}]] \
  -pin_size [list [expr {double([[$tech findLayer $clock_layer] getWidth]) / $dbu}] \
    [expr {2.0 * $clock_layer_pitch / $dbu}]]

# West and east halves, a few tracks clear of the clock pin
set corner [expr {round($corner_keepout * $dbu)}]
set clock_gap [expr {4 * $clock_layer_pitch}]
place_half $west [expr {[$die xMin] + $corner}] [expr {$clock_x - $clock_gap}] \
  $pin_layers $group_gap_slots $keepouts
place_half $east [expr {$clock_x + $clock_gap}] [expr {[$die xMax] - $corner}] \
  $pin_layers $group_gap_slots $keepouts
