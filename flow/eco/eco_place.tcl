# Placement of ECO cells in free sites beside their logic
#
# Existing cells stay where they are. A new cell goes to the nearest stretch of a row that holds
# only fillers and decaps, and those are removed.

proc eco_is_fill {master} {
  return [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]
}

# Rows by their lower edge, each a list of pieces (macros split a row): x range, site width,
# orientation
proc eco_rows {block} {
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  return $rows
}

# Occupied stretches of every row: logic, taps and macros (fixed) and fill (removable)
proc eco_occupancy {block rows new} {
  set fixed [dict create]
  set fill [dict create]
  set ys [lsort -integer [dict keys $rows]]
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
      if { ![dict exists $rows $y] } {
        continue
      }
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

# Target of a new cell: the mean position of the placed cells on its nets
proc eco_target {inst placed} {
  set sx 0
  set sy 0
  set n 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if { $cell == $inst || ![dict exists $placed [$cell getName]] } {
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

# A new cell keeps a gap of free sites from the cells beside it: the routed vias on a neighbour's
# M1 pins, and the pin access the router worked out for it, stay clear of the new cell's shapes.
proc eco_place {new {gap_sites 1}} {
  global block
  set rows [eco_rows $block]
  lassign [eco_occupancy $block $rows $new] fixed fill
  set ys [lsort -integer [dict keys $rows]]
  set height [expr {[lindex $ys 1] - [lindex $ys 0]}]

  # centres of placed cells, for the targets
  set placed [dict create]
  foreach inst [$block getInsts] {
    if { [lsearch -exact $new $inst] < 0 && [$inst getPlacementStatus] ni {NONE UNPLACED} } {
      set box [$inst getBBox]
      dict set placed [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }

  # cells next to placed logic first; a cell fed only by new cells follows them
  set pending $new
  set removed_fill 0
  while { [llength $pending] > 0 } {
    set next {}
    set progress 0
    foreach inst $pending {
      set target [eco_target $inst $placed]
      if { $target == {} } {
        lappend next $inst
        continue
      }
      lassign $target tx ty
      set width [[$inst getMaster] getWidth]
      set best {}
      set best_cost {}
      foreach y $ys {
        set dy [expr {abs($y + $height / 2 - $ty)}]
        if { $best_cost != {} && $dy >= $best_cost } {
          continue
        }
        foreach piece [dict get $rows $y] {
          lassign $piece x0 x1 site orient
          set gap [expr {$gap_sites * $site}]
          set end $x0
          set stretches {}
          foreach stretch [expr {[dict exists $fixed $y] ? [dict get $fixed $y] : {}}] {
            lassign $stretch a b
            if { $b > $x0 && $a < $x1 } {
              lappend stretches $stretch
            }
          }
          lappend stretches [list $x1 $x1]
          foreach stretch $stretches {
            lassign $stretch a b
            set a [expr {min($a, $x1)}]
            # free sites between placed cells, less the gap on each side that has a cell
            set low [expr {$end > $x0 ? $end + $gap : $end}]
            set high [expr {$a < $x1 ? $a - $gap : $a}]
            if { $high - $low >= $width } {
              set x [expr {$tx - $width / 2}]
              set x [expr {max($low, min($x, $high - $width))}]
              set x [expr {$x0 + (($x - $x0 + $site - 1) / $site) * $site}]
              if { $x + $width > $high } {
                set x [expr {$x - $site}]
              }
              if { $x >= $low } {
                set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
                if { $best_cost == {} || $cost < $best_cost } {
                  set best_cost $cost
                  set best [list $x $y $orient]
                }
              }
            }
            set end [expr {max($end, $b)}]
          }
        }
      }
      if { $best == {} } {
        utl::error ECO 2 "no free site for [$inst getName]"
      }
      lassign $best x y orient
      set x_end [expr {$x + $width}]
      # fill under the cell goes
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
      dict set fixed $y [lsort -integer -index 0 [concat [expr {[dict exists $fixed $y] ? [dict get $fixed $y] : {}}] \
        [list [list $x $x_end]]]]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] [list [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
      set progress 1
    }
    if { !$progress } {
      utl::error ECO 3 "no placed neighbour for [llength $next] cells"
    }
    set pending $next
  }
  utl::info ECO 4 "placed [llength $new] cells, removed $removed_fill fill cells"
}

# Fill goes before detailed routing and comes back after it, as in the flow, which fills the routed
# block: the router would otherwise check the fill cells' M1 against the vias beside them.
proc eco_remove_fill {} {
  global block
  set count 0
  foreach inst [$block getInsts] {
    if { [eco_is_fill [$inst getMaster]] } {
      odb::dbInst_destroy $inst
      incr count
    }
  }
  utl::info ECO 9 "removed $count fill cells before routing"
}

proc eco_fill {} {
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
}

# Outlines of the ECO's cells in um, for the picture of the change (flow/eco/eco_image.py)
proc eco_write_boxes {file added resized} {
  global block
  set units [[$block getTech] getDbUnitsPerMicron]
  set out [open $file w]
  foreach {kind names} [list added $added resized $resized] {
    foreach name $names {
      set inst [$block findInst $name]
      if { $inst == "NULL" } {
        utl::error ECO 13 "no instance $name for the picture"
      }
      set box [$inst getBBox]
      puts $out [format "%s %.3f %.3f %.3f %.3f %s" $kind [expr {[$box xMin] / double($units)}] \
        [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] \
        [expr {[$box yMax] / double($units)}] $name]
    }
  }
  close $out
}
