# Shared floorplan rules of msr_top; every figure comes from the views and the database
namespace eval msr_top {
  variable slice_master msr_slice
  # widest gap between the two slices of a row
  variable slice_gap_max 10.0
  # pin layers: west and east edges, south edge
  variable side_pin_layers {M4 M6}
  variable south_pin_layers {M5 M7}
  # tracks between neighbouring pins
  variable pin_spacing_tracks 2
  # cell area added by scan, clock tree and repair, and the spine's target utilization
  variable cell_growth 1.3
  variable spine_utilization 0.5
  # room beside an SRAM's pin edge for its hold buffers and pin escape
  variable sram_pin_room 4.0
  # share of the horizontal tracks left to the global router (its layer
  # adjustment takes the rest)
  variable track_share 0.75
}

proc msr_top::block {} {
  return [ord::get_db_block]
}

proc msr_top::dbu {} {
  return [[msr_top::block] getDbUnitsPerMicron]
}

proc msr_top::um {value} {
  return [expr {double($value) / [msr_top::dbu]}]
}

proc msr_top::to_dbu {microns} {
  return [expr {round($microns * [msr_top::dbu])}]
}

# Round up or down to a multiple of step (um)
proc msr_top::snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc msr_top::snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc msr_top::site {} {
  foreach lib [[ord::get_db] getLibs] {
    foreach site [$lib getSites] {
      if {[$site getName] eq $::env(PLACE_SITE)} {
        return $site
      }
    }
  }
  error "site $::env(PLACE_SITE) not found"
}

proc msr_top::row_height {} {
  return [msr_top::um [[msr_top::site] getHeight]]
}

proc msr_top::layer_pitch {name} {
  return [msr_top::um [[[[ord::get_db] getTech] findLayer $name] getPitch]]
}

# Grid on which a slice's left edge keeps its pins on the top's vertical
# tracks and the rows on whole sites
proc msr_top::column_step {} {
  set step [[msr_top::site] getWidth]
  foreach layer {M3 M5} {
    set pitch [[[[ord::get_db] getTech] findLayer $layer] getPitch]
    set step [expr {$step * $pitch / [msr_top::gcd $step $pitch]}]
  }
  return [msr_top::um $step]
}

proc msr_top::gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc msr_top::instances_of {master_names} {
  set found {}
  foreach inst [[msr_top::block] getInsts] {
    if {[[$inst getMaster] getName] in $master_names} {
      lappend found $inst
    }
  }
  return [lsort -command msr_top::by_name $found]
}

proc msr_top::by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc msr_top::slices {} {
  variable slice_master
  return [msr_top::instances_of [list $slice_master]]
}

# Macros other than the slices: the spine's SRAMs
proc msr_top::srams {} {
  variable slice_master
  set found {}
  foreach inst [[msr_top::block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne $slice_master} {
      lappend found $inst
    }
  }
  return [lsort -command msr_top::by_name $found]
}

proc msr_top::master_size {inst} {
  set master [$inst getMaster]
  return [list [msr_top::um [$master getWidth]] [msr_top::um [$master getHeight]]]
}

# Top ports by edge, from their names
proc msr_top::edge_of_port {name} {
  if {[string match cmd_* $name] || [string match smp_* $name]} {
    return west
  }
  if {[string match wr_* $name]} {
    return east
  }
  return south
}

proc msr_top::ports_on {edge} {
  set found {}
  foreach bterm [[msr_top::block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[msr_top::edge_of_port [$bterm getName]] eq $edge} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

# Signal pins of a slice per micron of its pin edge
proc msr_top::slice_pin_density {} {
  variable slice_master
  set master [[ord::get_db] findMaster $slice_master]
  set count 0
  set low Inf
  set high -Inf
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set low [expr {min($low, [$box xMin])}]
        set high [expr {max($high, [$box xMax])}]
      }
    }
  }
  return [expr {$count / [msr_top::um [expr {$high - $low}]]}]
}

# Horizontal tracks a micron of height offers to the router
proc msr_top::horizontal_tracks {} {
  variable side_pin_layers
  variable track_share
  set tracks 0.0
  foreach layer $side_pin_layers {
    set tracks [expr {$tracks + 1.0 / [msr_top::layer_pitch $layer]}]
  }
  return [expr {$tracks * $track_share}]
}

# Pins a micron of edge can take on the given layers
proc msr_top::pin_density {layers} {
  variable pin_spacing_tracks
  set density 0.0
  foreach layer $layers {
    set density [expr {$density + 1.0 / ($pin_spacing_tracks * [msr_top::layer_pitch $layer])}]
  }
  return $density
}

proc msr_top::standard_cell_area {} {
  set area 0.0
  foreach inst [[msr_top::block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [msr_top::um [$master getWidth]] * [msr_top::um [$master getHeight]]}]
    }
  }
  return $area
}

# Rows kept clear around every macro, on all four sides
proc msr_top::halo {} {
  return $::env(MACRO_HALO)
}

# Edge margin: the outermost rails and straps stay inside the die (so the
# grid makes no supply pins at the edge) and the slices stay on the column grid
proc msr_top::margins {} {
  return [list [msr_top::column_step] [msr_top::row_height]]
}

proc msr_top::core_box {} {
  set core [[msr_top::block] getCoreArea]
  return [list [msr_top::um [$core xMin]] [msr_top::um [$core yMin]] [msr_top::um [$core xMax]] [msr_top::um [$core yMax]]]
}

# The spine lies between the lower and the upper slices, over the core's width
proc msr_top::spine_box {} {
  lassign [msr_top::core_box] x0 y0 x1 y1
  set middle [expr {($y0 + $y1) / 2}]
  set bottom $y0
  set top $y1
  foreach slice [msr_top::slices] {
    set box [$slice getBBox]
    if {[msr_top::um [$box yMin]] < $middle} {
      set bottom [expr {max($bottom, [msr_top::um [$box yMax]])}]
    } else {
      set top [expr {min($top, [msr_top::um [$box yMin]])}]
    }
  }
  return [list $x0 $bottom $x1 $top]
}

# The channels between the two slices of each row
proc msr_top::channel_boxes {} {
  set boxes {}
  set slices [msr_top::slices]
  foreach row {0 1} {
    set pair [lrange $slices [expr {2 * $row}] [expr {2 * $row + 1}]]
    set west [[lindex $pair 0] getBBox]
    set east [[lindex $pair 1] getBBox]
    lappend boxes [list [msr_top::um [$west xMax]] [msr_top::um [$west yMin]] \
      [msr_top::um [$east xMin]] [msr_top::um [$west yMax]]]
  }
  return $boxes
}
