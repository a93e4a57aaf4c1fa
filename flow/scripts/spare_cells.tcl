# Spare cells for metal-only changes
#
#   source flow/scripts/spare_cells.tcl
#   insert_spare_cells
#
# Called after global placement and before scan_stitch.tcl, which takes the
# spare flops into the chains of their clock domain. Instances and nets are
# named spare_*, so that cell_accounting.tcl counts them apart.

# Settings: the environment variable, else the default here
#
# SPARE_SHARE: the plan's half percent of the placed cells
# SPARE_BASE_CELLS: the cell count the share applies to; empty counts the
#   cells placed when the hook runs. Repair and hold buffers come later:
#   revision a's final layouts hold 13% (slice) and 47% (top) more cells.
# SPARE_GATES: both polarities of a two-input function, an inverter,
#   AND-OR and OR-AND gates for select and enable fixes, and a BUFx4 for a
#   drive fix; x1 is the smallest drive the flow allows (x1p* and xp* are
#   dont_use)
# SPARE_FLOPS: scan flops in each group, two so that a fix that needs a
#   register finds one near
# SPARE_DENSE: patterns of instance or net names, one denser area for each
#   that matches: the slice's sequencer and its lane address stage (issue
#   and stage addresses in u_seq; msr_lane has no address logic), the top's
#   APB block. A pattern that matches nothing in the level is skipped.
# SPARE_DENSE_SHARE: share of the groups in the denser areas; half puts
#   several times the mean density of spares beside the control logic that
#   an ECO most likely changes
# SPARE_PITCH: pitch of the candidate sites (um); 4 um leaves a candidate
#   in a channel as narrow as the top's spine and about a thousand on either
#   level
# SPARE_CLOCK: clock port of the spare flops, ungated
proc spare_setting {name} {
  set defaults {
    SPARE_SHARE 0.005
    SPARE_BASE_CELLS {}
    SPARE_GATES {NAND2x1 NOR2x1 INVx1 AOI22x1 OAI22x1 AOI21x1 BUFx4}
    SPARE_FLOPS 2
    SPARE_DENSE {u_seq/* u_seq/*issue_addr* u_seq/*stage_addr* u_apb/*}
    SPARE_DENSE_SHARE 0.5
    SPARE_PITCH 4.0
    SPARE_CLOCK clk
  }
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return [dict get $defaults $name]
}

proc spare_is_placed_cell {master} {
  return [expr {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && ![$master isEndCap]}]
}

# Chain count of a clock domain in SCAN_CHAINS
proc spare_chain_count {clock} {
  foreach {domain first count} $::env(SCAN_CHAINS) {
    if {$domain eq $clock} {
      return $count
    }
  }
  utl::error FLW 960 "No scan chains on clock $clock in SCAN_CHAINS"
}

# The design's most used scan flop, whose library suffix the gates take
proc spare_flop_master {block} {
  set uses {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL" && [$master isSequential]} {
      dict incr uses [$master getName]
    }
  }
  if {![dict size $uses]} {
    utl::error FLW 961 "No scan flops in the design"
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $uses]
  return [lindex $ranked 0]
}

proc spare_master {db name} {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 962 "Spare cell $name is not in the libraries"
  }
  if {[info exists ::env(DONT_USE_CELLS)]} {
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        utl::error FLW 963 "Spare cell $name is dont_use ($pattern)"
      }
    }
  }
  return $master
}

# Placed cells: counted as sign-off counts them, without taps and end caps
proc spare_placed_cells {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[spare_is_placed_cell [$inst getMaster]]} {
      incr count
    }
  }
  return $count
}

# Group count: the share over the cells of one group, rounded to a multiple
# that gives every chain of the clock domain an even number of spare flops,
# so that no chain changes its length's parity
proc spare_group_count {placed group_cells flops chains} {
  set target [expr {[spare_setting SPARE_SHARE] * $placed / double($group_cells)}]
  if {$flops == 0} {
    return [expr {max(1, round($target))}]
  }
  set step [expr {2 * $chains}]
  set a $flops
  set b $step
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  set step [expr {$step / $a}]
  return [expr {$step * max(1, round($target / $step))}]
}

# Rows by their y: a list of x intervals each, with the row orientation
proc spare_rows {block} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $rows
}

# Boxes no group may touch: macros with their halos, and every placement
# blockage, soft or hard
proc spare_keepouts {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow {0 0 0 0}
    if {$halo ne "NULL"} {
      set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lappend boxes [list [expr {[$box xMin] - [lindex $grow 0]}] [expr {[$box yMin] - [lindex $grow 1]}] \
      [expr {[$box xMax] + [lindex $grow 2]}] [expr {[$box yMax] + [lindex $grow 3]}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Is the box x0 y0 x1 y1 on rows over its full width, clear of every keepout?
proc spare_box_free {rows row_height keepouts x0 y0 x1 y1} {
  for {set y $y0} {$y < $y1} {incr y $row_height} {
    if {![dict exists $rows $y]} {
      return 0
    }
    set covered 0
    foreach interval [dict get $rows $y] {
      if {[lindex $interval 0] <= $x0 && $x1 <= [lindex $interval 1]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      return 0
    }
  }
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# Free group sites (lower left corners on the row and site grid) at the
# candidate pitch inside a box
proc spare_candidates {block box size} {
  lassign $box x0 y0 x1 y1
  lassign $size width height
  set rows [spare_rows $block]
  set keepouts [spare_keepouts $block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core [$block getCoreArea]
  set pitch [expr {round([spare_setting SPARE_PITCH] * [$block getDbUnitsPerMicron])}]
  set candidates {}
  for {set y [expr {$y0 + $pitch / 2}]} {$y < $y1} {incr y $pitch} {
    set row_y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    for {set x [expr {$x0 + $pitch / 2}]} {$x < $x1} {incr x $pitch} {
      set site_x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
      if {[spare_box_free $rows $row_height $keepouts $site_x $row_y \
          [expr {$site_x + $width}] [expr {$row_y + $height}]]} {
        lappend candidates [list $site_x $row_y]
      }
    }
  }
  return $candidates
}

proc spare_distance {a b} {
  set dx [expr {[lindex $a 0] - [lindex $b 0]}]
  set dy [expr {[lindex $a 1] - [lindex $b 1]}]
  return [expr {$dx * $dx + $dy * $dy}]
}

proc spare_nearest {points point} {
  set best -1
  set best_distance 0
  set index 0
  foreach other $points {
    set distance [spare_distance $other $point]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Pick count candidates spread evenly: farthest-point picks from those
# already taken, then a few Lloyd steps that move each pick to the candidate
# nearest the centre of the candidates it is closest to. Taken sites stay
# where they are and keep their share of the area.
proc spare_spread {candidates count taken} {
  set picks {}
  set candidates [lmap candidate $candidates {expr {$candidate in $taken ? [continue] : $candidate}}]
  if {[llength $candidates] < $count} {
    utl::error FLW 964 "Only [llength $candidates] free sites for $count spare groups"
  }
  set lowest {}
  foreach candidate $candidates {
    lappend lowest [expr {[llength $taken] ? [spare_distance $candidate [lindex $taken [spare_nearest $taken $candidate]]] : 0}]
  }
  if {![llength $taken]} {
    # No site yet: start nearest the centre of the candidates
    set xs [lmap candidate $candidates {lindex $candidate 0}]
    set ys [lmap candidate $candidates {lindex $candidate 1}]
    set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set first [lindex $candidates [spare_nearest $candidates $centre]]
    lappend picks $first
    set lowest [lmap candidate $candidates {spare_distance $candidate $first}]
  }
  while {[llength $picks] < $count} {
    set best 0
    for {set i 1} {$i < [llength $candidates]} {incr i} {
      if {[lindex $lowest $i] > [lindex $lowest $best]} {
        set best $i
      }
    }
    set pick [lindex $candidates $best]
    lappend picks $pick
    set lowest [lmap candidate $candidates distance $lowest {
      expr {min($distance, [spare_distance $candidate $pick])}
    }]
  }
  for {set step 0} {$step < 8} {incr step} {
    set sites [concat $picks $taken]
    set sums [lrepeat [llength $picks] {0 0 0}]
    foreach candidate $candidates {
      set owner [spare_nearest $sites $candidate]
      if {$owner < [llength $picks]} {
        lassign [lindex $sums $owner] sx sy n
        lset sums $owner [list [expr {$sx + [lindex $candidate 0]}] [expr {$sy + [lindex $candidate 1]}] [incr n]]
      }
    }
    set moved 0
    for {set i 0} {$i < [llength $picks]} {incr i} {
      lassign [lindex $sums $i] sx sy n
      if {!$n} {
        continue
      }
      set site [lindex $candidates [spare_nearest $candidates [list [expr {$sx / $n}] [expr {$sy / $n}]]]]
      if {$site ne [lindex $picks $i] && $site ni $picks && $site ni $taken} {
        lset picks $i $site
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  return $picks
}

# Cells of a dense area: instances whose name matches, and the drivers of
# nets whose name matches (the address logic has Yosys cell names; only its
# nets carry the signal name)
proc spare_area_cells {block pattern} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [spare_is_placed_cell [$inst getMaster]]} {
      dict set cells $inst 1
    }
  }
  foreach net [$block getNets] {
    if {![string match $pattern [string map {\\ {}} [$net getName]]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [spare_is_placed_cell [[$iterm getInst] getMaster]]} {
        dict set cells [$iterm getInst] 1
      }
    }
  }
  return [dict keys $cells]
}

# Box of a dense area: the 10th to 90th percentile of its cells' x and y,
# since global placement leaves a few cells of a unit far from the rest; at
# least two pitches wide and high
proc spare_area_box {block cells} {
  set xs [lsort -integer [lmap inst $cells {lindex [$inst getLocation] 0}]]
  set ys [lsort -integer [lmap inst $cells {lindex [$inst getLocation] 1}]]
  set n [llength $cells]
  set low [expr {$n / 10}]
  set high [expr {$n - 1 - $n / 10}]
  set box [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
  set pitch [expr {round([spare_setting SPARE_PITCH] * [$block getDbUnitsPerMicron])}]
  foreach {low_index high_index} {0 2 1 3} {
    set lower [lindex $box $low_index]
    set upper [lindex $box $high_index]
    if {$upper - $lower < 2 * $pitch} {
      set middle [expr {($lower + $upper) / 2}]
      lset box $low_index [expr {$middle - $pitch}]
      lset box $high_index [expr {$middle + $pitch}]
    }
  }
  return $box
}

proc spare_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 965 "[$inst getName]: no pin $pin on [[$inst getMaster] getName]"
  }
  $iterm connect $net
}

proc spare_place {inst x y rows} {
  set orient R0
  foreach interval [dict get $rows $y] {
    if {[lindex $interval 0] <= $x && $x < [lindex $interval 1]} {
      set orient [lindex $interval 2]
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# One group at a site: the flops in the lower row, the tie cell and the
# gates in the row above; the detailed placer legalizes them. Returns the
# new instances.
proc spare_group {block group site masters} {
  lassign $masters tie_master gate_masters flop_master flops
  lassign $site x y
  set rows [spare_rows $block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set prefix spare_$group
  set low [odb::dbNet_create $block ${prefix}_low]
  $low setSigType SIGNAL
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $low
    }
  }
  set made [list $tie]
  set gates [list $tie]
  set names {}
  foreach master $gate_masters {
    set base [string tolower [lindex [split [$master getName] _] 0]]
    set name ${prefix}_$base
    if {[dict exists $names $base]} {
      append name _[dict get $names $base]
    }
    dict incr names $base
    set gate [odb::dbInst_create $block $master $name]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend gates $gate
  }
  set clock [[$block findBTerm [spare_setting SPARE_CLOCK]] getNet]
  set enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
  set flop_cells {}
  for {set k 0} {$k < $flops} {incr k} {
    set flop [odb::dbInst_create $block $flop_master ${prefix}_flop$k]
    spare_connect $flop D $low
    spare_connect $flop CLK $clock
    spare_connect $flop SE $enable
    # QN net named here, so that the chain stitch keeps the spare_ name
    set output [odb::dbNet_create $block ${prefix}_flop${k}_qn]
    $output setSigType SIGNAL
    spare_connect $flop QN $output
    lappend flop_cells $flop
  }
  set left $x
  foreach flop $flop_cells {
    spare_place $flop $left $y $rows
    incr left [[$flop getMaster] getWidth]
  }
  set left $x
  foreach gate $gates {
    spare_place $gate $left [expr {$y + $row_height}] $rows
    incr left [[$gate getMaster] getWidth]
  }
  return [concat $flop_cells $gates]
}

proc spare_report {block cells} {
  if {![info exists ::env(REPORTS_DIR)]} {
    return
  }
  set dbu [$block getDbUnitsPerMicron]
  set report [open $::env(REPORTS_DIR)/spare_cells.rpt w]
  puts $report "# Spare cells at insertion, before detailed placement (um)"
  puts $report [format "%-28s %-24s %9s %9s" instance master x y]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    puts $report [format "%-28s %-24s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  close $report
}

proc insert_spare_cells {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_port [$block findBTerm [spare_setting SPARE_CLOCK]]
  if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    utl::error FLW 966 "No net on clock port [spare_setting SPARE_CLOCK]"
  }
  set enable_port [$block findBTerm $::env(SCAN_ENABLE)]
  if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    utl::error FLW 967 "No net on scan enable port $::env(SCAN_ENABLE)"
  }

  # Masters: the design's scan flop, gates with its library suffix. The
  # scan flop is exempt from DONT_USE_CELLS, which the top sets on SDF* only
  # to keep synthesis and sizing from picking scan flops.
  set flop_name [spare_flop_master $block]
  set flop_master [$db findMaster $flop_name]
  set suffix [join [lrange [split $flop_name _] 1 end] _]
  set tie_master [spare_master $db TIELOx1_$suffix]
  set gate_masters [lmap gate [spare_setting SPARE_GATES] {spare_master $db ${gate}_$suffix}]
  set flops [spare_setting SPARE_FLOPS]
  set masters [list $tie_master $gate_masters $flop_master $flops]

  set placed [spare_setting SPARE_BASE_CELLS]
  if {$placed eq ""} {
    set placed [spare_placed_cells $block]
  }
  set group_cells [expr {1 + [llength $gate_masters] + $flops}]
  set chains [spare_chain_count [spare_setting SPARE_CLOCK]]
  set groups [spare_group_count $placed $group_cells $flops $chains]

  # Group footprint: two rows, as wide as the wider of them
  set gate_width [$tie_master getWidth]
  foreach master $gate_masters {
    incr gate_width [$master getWidth]
  }
  set width [expr {max($gate_width, $flops * [$flop_master getWidth])}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set size [list $width [expr {2 * $row_height}]]

  # Dense areas first, then the whole core around them
  set areas {}
  foreach pattern [spare_setting SPARE_DENSE] {
    set cells [spare_area_cells $block $pattern]
    if {[llength $cells]} {
      lappend areas $pattern [spare_area_box $block $cells]
    } else {
      utl::info FLW 968 "Spare cells: no cells match $pattern"
    }
  }
  set dense [expr {[dict size $areas] ? round($groups * [spare_setting SPARE_DENSE_SHARE]) : 0}]
  set sites {}
  set index 0
  dict for {pattern box} $areas {
    set count [expr {$dense / [dict size $areas] + ($index < $dense % [dict size $areas])}]
    incr index
    if {!$count} {
      continue
    }
    set picks [spare_spread [spare_candidates $block $box $size] $count $sites]
    lappend sites {*}$picks
    utl::info FLW 969 [format "Spare cells: %d groups in %s (%.1f %.1f %.1f %.1f)" $count $pattern \
      {*}[lmap value $box {expr {double($value) / $dbu}}]]
  }
  set core [$block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  lappend sites {*}[spare_spread [spare_candidates $block $core_box $size] [expr {$groups - [llength $sites]}] $sites]

  set cells {}
  set group 0
  foreach site $sites {
    lappend cells {*}[spare_group $block $group $site $masters]
    incr group
  }

  # Supplies first: global_connect skips a dont_touch cell. Repair must then leave the gates and
  # ties as they are; a dont_touch flop would stop the clock tree builder (ODB-0370).
  global_connect
  foreach inst $cells {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  set area 0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  spare_report $block $cells
  utl::info FLW 970 [format "Spare cells: %d groups, %d cells (%d flops) on %d placed cells, %.2f um2" \
    $groups [llength $cells] [expr {$groups * $flops}] $placed $area]
}
