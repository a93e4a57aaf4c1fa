# Reach of the spare cells for a metal-only change: for each spare cell, the wiring of other nets
# over its signal pins, whether each pin keeps a free via landing, and the distance to the logic
# that the change touches; exits 1 when the database holds no spare cells, when a reference
# pattern matches no instance, or when a pin cannot be classified
#
#   SPARES_ODB=6_final.odb SPARE_REFERENCES="u_pack/*stage_force* ..." \
#     openroad -exit -no_init -threads 2 flow/scripts/spare_reach.tcl
#
# Settings (environment):
# SPARES_ODB: the level's final database, read only (never written back)
# SPARE_REFERENCES: patterns of instance names (string match, against the name with its
#   backslashes removed; \[ matches a bracket), separated by white space, of the logic that the
#   change touches; every pattern must match a placed cell
# SPARE_REACH_UM: distance limit (um, Manhattan, centre to centre), default 25: the cap that the
#   scan chains of revision c use for a wire added to a functional net (0.93 ps per um of load on
#   an SDFHx1 input at SS, about 23 ps at the cap); a spare farther away costs more than that in
#   wire alone
# SPARE_REACH_OUT: the report file; the report also goes to the standard output
#
# Access rule. A pin is reached from the routing layer above each of its routing layers (ASAP7
# gates: M1 pins reached from M2 through V1; the SDFH flops' D, SE and SI also have an M2 bar,
# reached from M3 through V2). A landing is a point where the cut can sit on a pin rectangle: on
# each track of the layer above that crosses the rectangle (M2 tracks for an M1 pin), at the
# centre line of a rectangle narrower than two pitches of its layer, else on each of its layer's
# tracks inside it; and the router's preferred access point of the pin. A landing is free when the
# default via from the pin's layer to the one above, placed there with each of its rectangles grown
# by its layer's minimum spacing, touches no shape of another net on those three layers: signal
# wires and vias (dbWire) and special nets' wires and vias. The pin's own net does not count,
# since a change that reconnects the pin removes that wiring. A pin is open when it keeps a free
# landing, blocked when it has landings and none is free; a pin without any landing cannot be
# classified and fails the run.
#
# Router access points: the flow's global route runs the detailed router's pin_access, and the
# database keeps each connected pin's preferred point; a pin on no net (a spare gate's output) has
# none. The router computes them once for each class of like instances (master, orientation and
# track offsets), from the cells and the supply grid, not from the signal wiring: pin_access run
# again in memory on revision c's routed slice gave the same points for every spare pin and took
# 12 minutes on two threads, so the script reads the stored points and does not run it.

# This file, for the report's first line (a test sources it)
set ::reach_script [info script]

proc reach_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# A path inside the working folder without the folder's name, for the report's first line
proc reach_path {path} {
  set here [pwd]/
  if {[string first $here $path] == 0} {
    return [string range $path [string length $here] end]
  }
  return $path
}

proc reach_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc reach_is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# Spare type: the master's function and drive, lower case (nand2x1, sdfhx1, tielox1)
proc reach_type {inst} {
  return [string tolower [lindex [split [[$inst getMaster] getName] _] 0]]
}

proc reach_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Reference cells: placed cells whose name matches each pattern; fails on a pattern that matches none
proc reach_references {block patterns} {
  set references {}
  set counts {}
  foreach pattern $patterns {
    set found 0
    foreach inst [$block getInsts] {
      if {[reach_is_spare $inst] || ![$inst isPlaced] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[string match $pattern [reach_name $inst]]} {
        dict set references $inst 1
        incr found
      }
    }
    if {!$found} {
      error "reference pattern $pattern matches no placed cell"
    }
    lappend counts $pattern $found
  }
  return [list [dict keys $references] $counts]
}

# Nearest reference cell to a spare: {distance_dbu instance}
proc reach_nearest {inst references} {
  lassign [reach_centre $inst] x y
  set best {}
  foreach reference $references {
    lassign [reach_centre $reference] rx ry
    set distance [expr {abs($x - $rx) + abs($y - $ry)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $reference]
    }
  }
  return $best
}

# Rectangles are lists {x0 y0 x1 y1} in database units
proc reach_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc reach_grow {box by_x by_y} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $by_x}] [expr {$y0 - $by_y}] [expr {$x1 + $by_x}] [expr {$y1 + $by_y}]]
}

proc reach_box {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

# Area of the union of rectangles a intersected with the union of rectangles b, by compressing the
# coordinates of both (pin rectangles overlap one another, and so may wires)
proc reach_common_area {a b} {
  if {![llength $a] || ![llength $b]} {
    return 0
  }
  set xs {}
  set ys {}
  foreach box [concat $a $b] {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs $i+1]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys $j+1]
      set cell [list $x0 $y0 $x1 $y1]
      set in_a 0
      foreach box $a {
        if {[reach_overlap $box $cell]} {
          set in_a 1
          break
        }
      }
      if {!$in_a} {
        continue
      }
      foreach box $b {
        if {[reach_overlap $box $cell]} {
          set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return $area
}

# Layers of a pin: its routing layer, the cut layer above and the routing layer above that
proc reach_layers {layer} {
  set cut [$layer getUpperLayer]
  if {$cut eq "NULL" || [$cut getType] ne "CUT" || [$cut getUpperLayer] eq "NULL"} {
    error "no cut and routing layer above [$layer getName]"
  }
  return [list $layer $cut [$cut getUpperLayer]]
}

# The default via from a routing layer to the one above: its rectangles by layer name, relative
# to the via's origin
proc reach_via {tech layer} {
  lassign [reach_layers $layer] bottom cut top
  set found {}
  foreach via [$tech getVias] {
    if {[$via getBottomLayer] ne $bottom || [$via getTopLayer] ne $top} {
      continue
    }
    if {[$via isDefault] || ![llength $found]} {
      set found $via
    }
  }
  if {$found eq ""} {
    error "no via from [$bottom getName] to [$top getName] in the technology"
  }
  set boxes {}
  foreach box [$found getBoxes] {
    dict lappend boxes [[$box getTechLayer] getName] [reach_box $box]
  }
  return [list [$found getName] $boxes]
}

# Track positions of a grid along one axis within [low, high]
proc reach_tracks {grid axis low high} {
  set positions {}
  if {$axis eq "x"} {
    set count [$grid getNumGridPatternsX]
  } else {
    set count [$grid getNumGridPatternsY]
  }
  for {set i 0} {$i < $count} {incr i} {
    if {$axis eq "x"} {
      lassign [$grid getGridPatternX $i] origin lines step
    } else {
      lassign [$grid getGridPatternY $i] origin lines step
    }
    set first [expr {max(0, ($low - $origin + $step - 1) / $step)}]
    for {set k $first} {$k < $lines} {incr k} {
      set position [expr {$origin + $k * $step}]
      if {$position > $high} {
        break
      }
      lappend positions $position
    }
  }
  return [lsort -integer -unique $positions]
}

# Rectangles of a signal pin by routing layer, placed: {layer_name {box ...} ...} in routing order;
# fails on a pin without routing shapes
proc reach_pin_shapes {iterm} {
  set layers {}
  foreach {layer rect} [concat {*}[$iterm getGeometries]] {
    if {[$layer getType] eq "ROUTING"} {
      dict lappend layers [$layer getName] [reach_box $rect]
    }
  }
  if {![dict size $layers]} {
    error "[reach_name [$iterm getInst]]/[[$iterm getMTerm] getName] has no routing shapes, cannot classify"
  }
  set tech [[[$iterm getInst] getBlock] getTech]
  set order [lsort -command [list reach_by_level $tech] [dict keys $layers]]
  return [concat {*}[lmap name $order {list $name [dict get $layers $name]}]]
}

proc reach_by_level {tech a b} {
  return [expr {[[$tech findLayer $a] getRoutingLevel] - [[$tech findLayer $b] getRoutingLevel]}]
}

# Rectangles of a placed via (wire shape or special box): {layer_name box ...}
proc reach_via_boxes {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    if {[string match *dbShape* $shape]} {
      set via [$shape getVia]
    } else {
      set via [$shape getBlockVia]
    }
  }
  lassign [$shape getViaXY] x y
  set boxes {}
  foreach box [$via getBoxes] {
    lassign [reach_box $box] x0 y0 x1 y1
    lappend boxes [[$box getTechLayer] getName] \
      [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
  }
  return $boxes
}

# Landings on the tracks of a pin's rectangles on one layer: points {x y}. Across the upper
# layer's direction the upper layer's tracks; along it the rectangle's centre line when it is
# narrower than two pitches, else the pin layer's own tracks.
proc reach_candidates {rects setup} {
  lassign $setup layers via spacing grids
  lassign $layers layer cut upper
  lassign $grids upper_grid lower_grid
  set cut_box [lindex [dict get [lindex $via 1] [$cut getName]] 0]
  set half [expr {max(-[lindex $cut_box 0], [lindex $cut_box 2], -[lindex $cut_box 1], [lindex $cut_box 3])}]
  set pitch [$layer getPitch]
  # Axis of the upper layer's tracks: y for a horizontal layer, whose tracks are rows
  set across [expr {[$upper getDirection] eq "HORIZONTAL" ? "y" : "x"}]
  set along [expr {$across eq "y" ? "x" : "y"}]
  set points {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x1 - $x0 < 2 * $half || $y1 - $y0 < 2 * $half} {
      continue
    }
    set range(x) [list [expr {$x0 + $half}] [expr {$x1 - $half}]]
    set range(y) [list [expr {$y0 + $half}] [expr {$y1 - $half}]]
    set size(x) [expr {$x1 - $x0}]
    set size(y) [expr {$y1 - $y0}]
    set tracks [reach_tracks $upper_grid $across {*}$range($across)]
    if {$size($along) < 2 * $pitch} {
      set others [list [expr {([lindex $range($along) 0] + [lindex $range($along) 1]) / 2}]]
    } else {
      set others [reach_tracks $lower_grid $along {*}$range($along)]
    }
    foreach track $tracks {
      foreach other $others {
        dict set points [expr {$across eq "y" ? [list $other $track] : [list $track $other]}] 1
      }
    }
  }
  return [dict keys $points]
}

# Is a via at point free of the shapes of other nets? shapes: {layer_name box net} each
proc reach_free {point via_boxes spacing shapes} {
  lassign $point x y
  foreach {layer boxes} $via_boxes {
    set grow [dict get $spacing $layer]
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      set placed [reach_grow [list [expr {$x + $bx0}] [expr {$y + $by0}] [expr {$x + $bx1}] [expr {$y + $by1}]] $grow $grow]
      foreach shape $shapes {
        if {[lindex $shape 0] eq $layer && [reach_overlap [lindex $shape 1] $placed]} {
          return 0
        }
      }
    }
  }
  return 1
}

# Keys of the pin windows whose bins a box touches
proc reach_keys {box bin_size bins} {
  lassign $box x0 y0 x1 y1
  set keys {}
  for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
    for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
      if {[dict exists $bins $bx,$by]} {
        foreach key [dict get $bins $bx,$by] {
          dict set keys $key 1
        }
      }
    }
  }
  return [dict keys $keys]
}

# Rectangles {layer_name box ...} of a wire shape or special box that reaches a pin window, else
# nothing. A shape or via far from every window is passed over on its bounding box alone, since
# the supply grid holds thousands of vias, some with hundreds of cuts.
proc reach_near_shapes {object bin_size bins} {
  if {![llength [reach_keys [reach_box $object] $bin_size $bins]]} {
    return {}
  }
  if {[$object isVia]} {
    return [reach_via_boxes $object]
  }
  return [list [[$object getTechLayer] getName] [reach_box $object]]
}

# Shapes of every net on the given layers that reach a pin window: key -> {layer_name box net}
# each. windows: key -> box; bins: bin -> keys
proc reach_collect {block layer_names bin_size bins windows} {
  set found {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  foreach net [$block getNets] {
    # The iterator reuses its shape object: each shape is read before the next one
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          lappend shapes {*}[reach_near_shapes [$path_shape cget -shape] $bin_size $bins]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        lappend shapes {*}[reach_near_shapes $sbox $bin_size $bins]
      }
    }
    foreach {layer box} $shapes {
      if {$layer ni $layer_names} {
        continue
      }
      foreach key [reach_keys $box $bin_size $bins] {
        if {[reach_overlap $box [dict get $windows $key]]} {
          dict lappend found $key [list $layer $box $net]
        }
      }
    }
  }
  return $found
}

# The router's access point of a pin, placed: {layer_name {x y}} each. The detailed router keeps
# the preferred access point of each pin (the one its access pattern for the instance uses),
# relative to the instance's lower left corner in its placed orientation; its other candidate
# points are not reachable from Tcl.
proc reach_router_points {iterm} {
  lassign [[$iterm getInst] getLocation] x0 y0
  set points {}
  foreach ap [$iterm getPrefAccessPoints] {
    lassign [$ap getPoint] x y
    lappend points [[$ap getLayer] getName] [list [expr {$x0 + $x}] [expr {$y0 + $y}]]
  }
  return $points
}

proc reach_um {value dbu} {
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Other nets' wiring over a pin's rectangles on one layer: {area count} with area in dbu^2
proc reach_over {rects shapes layer_name} {
  set hits {}
  foreach shape $shapes {
    if {[lindex $shape 0] ne $layer_name} {
      continue
    }
    foreach rect $rects {
      if {[reach_overlap [lindex $shape 1] $rect]} {
        lappend hits [lindex $shape 1]
        break
      }
    }
  }
  return [list [reach_common_area $rects $hits] [llength $hits]]
}

# One pin of a spare: {line state}, state open or blocked; fails on a pin it cannot classify.
# pin_layers: {layer_name rects ...}; shapes: {layer_name box net} of every net near the pin
proc reach_pin {block iterm pin_layers shapes} {
  set dbu [$block getDbUnitsPerMicron]
  set net [$iterm getNet]
  set other [lmap shape $shapes {expr {[lindex $shape 2] eq $net ? [continue] : $shape}}]
  set name "[reach_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
  set parts {}
  set landings 0
  set free 0
  foreach {layer_name rects} $pin_layers {
    set setup [reach_setup $block $layer_name]
    lassign $setup layers via spacing
    set over {}
    foreach layer $layers {
      lassign [reach_over $rects $other [$layer getName]] area count
      if {[$layer getType] eq "CUT"} {
        lappend over "[$layer getName] $count"
      } else {
        lappend over [format "%s %.4f" [$layer getName] [expr {double($area) / $dbu / $dbu}]]
      }
    }
    set points [reach_candidates $rects $setup]
    set open [llength [lmap point $points {
      expr {[reach_free $point [lindex $via 1] $spacing $other] ? 1 : [continue]}
    }]]
    lappend parts "$layer_name pin: [join $over {, }], tracks $open/[llength $points] free"
    incr landings [llength $points]
    incr free $open
  }
  set router [reach_router_points $iterm]
  set open 0
  foreach {layer_name point} $router {
    lassign [reach_setup $block $layer_name] layers via spacing
    incr open [reach_free $point [lindex $via 1] $spacing $other]
  }
  set router_count [expr {[llength $router] / 2}]
  lappend parts "router $open/$router_count free"
  incr landings $router_count
  incr free $open
  if {!$landings} {
    error "$name: no landing on the tracks and no router access point, cannot classify"
  }
  set state [expr {$free ? "open" : "blocked"}]
  set nets [llength [lsort -unique [lmap shape $other {lindex $shape 2}]]]
  set line [format "  pin %-4s %-6s net %-28s %s; nets near %d: %s" [[$iterm getMTerm] getName] \
    [string tolower [$iterm getIoType]] [expr {$net eq "NULL" ? "-" : [reach_name $net]}] \
    [join $parts "; "] $nets $state]
  return [list $line $state]
}

# Setup of a pin layer, kept once made: {layers via spacing grids margin}. The margin is how far
# a via placed on the pin, grown by the spacing, can reach beyond the pin's rectangles.
proc reach_setup {block layer_name} {
  if {[info exists ::reach_setups($layer_name)]} {
    return $::reach_setups($layer_name)
  }
  set tech [$block getTech]
  set layers [reach_layers [$tech findLayer $layer_name]]
  set spacing {}
  set grow 0
  foreach layer $layers {
    dict set spacing [$layer getName] [$layer getSpacing]
    set grow [expr {max($grow, [$layer getSpacing])}]
  }
  set grids [list [$block findTrackGrid [lindex $layers 2]] [$block findTrackGrid [lindex $layers 0]]]
  if {"NULL" in $grids} {
    error "no track grid on [[lindex $layers 2] getName] or $layer_name"
  }
  set via [reach_via $tech [lindex $layers 0]]
  set reach 0
  foreach box [concat {*}[dict values [lindex $via 1]]] {
    foreach value $box {
      set reach [expr {max($reach, abs($value))}]
    }
  }
  set ::reach_setups($layer_name) [list $layers $via $spacing $grids [expr {2 * $reach + $grow}]]
  return $::reach_setups($layer_name)
}

proc reach_bounds {rects} {
  set xs [concat {*}[lmap rect $rects {list [lindex $rect 0] [lindex $rect 2]}]]
  set ys [concat {*}[lmap rect $rects {list [lindex $rect 1] [lindex $rect 3]}]]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Signal pins of the spares, each with a search window around it, binned at 1 um:
# {pins windows bins layer_names}, pins {inst iterm pin_layers} each, windows and bins keyed by
# the pin's index
proc reach_pins {block spares} {
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  set windows {}
  set bins {}
  set layer_names {}
  foreach inst $spares {
    if {![$inst isPlaced]} {
      error "[reach_name $inst] is not placed, cannot classify its pins"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_layers [reach_pin_shapes $iterm]
      set margin 0
      foreach {layer_name rects} $pin_layers {
        set setup [reach_setup $block $layer_name]
        set margin [expr {max($margin, [lindex $setup 4])}]
        lappend layer_names {*}[lmap layer [lindex $setup 0] {$layer getName}]
      }
      set key [llength $pins]
      lappend pins [list $inst $iterm $pin_layers]
      set window [reach_grow [reach_bounds [concat {*}[dict values $pin_layers]]] $margin $margin]
      dict set windows $key $window
      lassign $window x0 y0 x1 y1
      for {set bx [expr {$x0 / $dbu}]} {$bx <= $x1 / $dbu} {incr bx} {
        for {set by [expr {$y0 / $dbu}]} {$by <= $y1 / $dbu} {incr by} {
          dict lappend bins $bx,$by $key
        }
      }
    }
  }
  return [list $pins $windows $bins [lsort -unique $layer_names]]
}

# Spare cells of the block, by name
proc reach_spares {block} {
  set spares [lmap inst [$block getInsts] {expr {[reach_is_spare $inst] ? $inst : [continue]}}]
  if {![llength $spares]} {
    error "no spare cells (spare_*) in the database"
  }
  set named [lsort -dictionary -index 0 [lmap inst $spares {list [reach_name $inst] $inst}]]
  return [lmap pair $named {lindex $pair 1}]
}

proc reach_header {limit counts references} {
  set lines {}
  lappend lines "# generated by [reach_path $::reach_script] from [reach_path $::env(SPARES_ODB)]"
  lappend lines "# Access: a pin is open when the via to the layer above can sit on it, at a router access"
  lappend lines "# point or where a track of the layer above crosses it, with the via's rectangles grown by"
  lappend lines "# each layer's minimum spacing touching no other net's wiring (dbWire and special nets); the"
  lappend lines "# pin's own net does not count. Per pin layer: other nets' wiring over the pin's rectangles"
  lappend lines "# on that layer and the layer above (um2) and cuts between them (count), then free landings"
  lappend lines "# on the tracks and at the router's access point (none on a pin without a net)."
  lappend lines "# Reach: every pin open and the spare's centre within $limit um (Manhattan) of the nearest"
  lappend lines "# reference cell's centre (SPARE_REACH_UM)."
  foreach {pattern count} $counts {
    lappend lines "reference $pattern: $count cells"
  }
  lappend lines "reference cells: [llength $references]"
  return $lines
}

# Summary by spare type: summary holds type,field counts
proc reach_summary {types summary} {
  set fields {spares reachable other blocked far}
  set lines [list [format "%-10s %6s %10s %6s %8s %8s" type {*}$fields]]
  set totals [lrepeat [llength $fields] 0]
  foreach type $types {
    set row [lmap field $fields {expr {[dict exists $summary $type,$field] ? [dict get $summary $type,$field] : 0}}]
    set totals [lmap total $totals value $row {expr {$total + $value}}]
    lappend lines [format "%-10s %6d %10d %6d %8d %8d" $type {*}$row]
  }
  lappend lines [format "%-10s %6d %10d %6d %8d %8d" all {*}$totals]
  return $lines
}

# Report lines: the header, every spare with its pins, and the summary by type
proc reach_report {block} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [reach_setting SPARE_REACH_UM 25]
  # Split on white space, not as a Tcl list, which would drop the backslash of \[
  set patterns [regexp -all -inline {\S+} [reach_setting SPARE_REFERENCES {}]]
  if {![llength $patterns]} {
    error "SPARE_REFERENCES names no reference pattern"
  }
  set spares [reach_spares $block]
  lassign [reach_references $block $patterns] references counts
  lassign [reach_pins $block $spares] pins windows bins layer_names
  set found [reach_collect $block $layer_names $dbu $bins $windows]

  set pin_lines {}
  set blocked {}
  set key 0
  foreach pin $pins {
    lassign $pin inst iterm pin_layers
    set shapes [expr {[dict exists $found $key] ? [dict get $found $key] : {}}]
    incr key
    lassign [reach_pin $block $iterm $pin_layers $shapes] line state
    dict lappend pin_lines $inst $line
    dict incr blocked $inst [expr {$state ne "open"}]
  }

  set lines [reach_header $limit $counts $references]
  set summary {}
  foreach inst $spares {
    set type [reach_type $inst]
    lassign [reach_nearest $inst $references] distance nearest
    lassign [$inst getLocation] x y
    set pins_blocked [dict get $blocked $inst]
    set near [expr {$distance <= $limit * $dbu}]
    set reach [expr {$near && !$pins_blocked}]
    dict incr summary $type,spares
    dict incr summary $type,[expr {$reach ? "reachable" : "other"}]
    dict incr summary $type,blocked [expr {$pins_blocked > 0}]
    dict incr summary $type,far [expr {!$near}]
    lappend lines [format "spare %-20s %-22s at %9s %9s distance %8s um to %s, %d pins blocked: %s" \
      [reach_name $inst] [[$inst getMaster] getName] [reach_um $x $dbu] [reach_um $y $dbu] \
      [reach_um $distance $dbu] [reach_name $nearest] $pins_blocked [expr {$reach ? "reachable" : "not reachable"}]]
    lappend lines {*}[dict get $pin_lines $inst]
  }
  lappend lines {*}[reach_summary [lsort -unique [lmap inst $spares {reach_type $inst}]] $summary]
  return $lines
}

# The test sources this file for its procedures only
if {![info exists ::spare_reach_procedures_only]} {
  if {[catch {
    if {![info exists ::env(SPARES_ODB)] || ![file exists $::env(SPARES_ODB)]} {
      error "no database: SPARES_ODB=[reach_setting SPARES_ODB {}]"
    }
    read_db $::env(SPARES_ODB)
    set lines [reach_report [ord::get_db_block]]
    puts [join $lines \n]
    set out [reach_setting SPARE_REACH_OUT {}]
    if {$out ne ""} {
      set file [open $out w]
      puts $file [join $lines \n]
      close $file
    }
  } message]} {
    puts "FAIL: $message"
    exit 1
  }
  exit 0
}
