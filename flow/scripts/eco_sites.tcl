# Room for the ECOs in a slice's layout: free sites beside the sequencer and each lane's address
# stage, and the ungated clock leaf nearest msr_pack's output stage; exits 1 on a miss
#
#   ECO_ODB=6_final.odb [ECO_RADIUS=10] [ECO_SEQUENCER=u_seq] [ECO_LANES=3]
#   [ECO_ADDRESS_STAGE=regexp] [ECO_PACK_OUTPUT=regexp] [ECO_CLOCK_PORT=clk]
#   openroad -exit -no_init flow/scripts/eco_sites.tcl
#
# A row site is free when no cell covers it or only a filler or decap does, since an ECO removes
# those; logic cells, taps, end caps and macros hold their sites. A region is every row site whose
# centre lies within ECO_RADIUS um of a cell's outline, the outline grown on each side.
# Names are matched with their escapes removed. ECO_ADDRESS_STAGE captures a packed field and a bit
# index; each field's bits are split evenly over the lanes, lane 0 lowest, as the packed
# [LANES-1:0][W-1:0] registers of msr_seq are. A clock leaf is ungated when only buffers and
# inverters (cells with one signal input and one signal output) lie between it and the clock port.
# Distances are Manhattan, between instance or pin box centres.

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# A path under the working folder as the repository names it
proc relative {path} {
  set folder [pwd]/
  if {[string first $folder $path] == 0} {
    return [string range $path [string length $folder] end]
  }
  return $path
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc plain_name {object} {
  return [plain [$object getName]]
}

# A line of key=value fields
proc report {label args} {
  puts [join [concat [list $label] [lmap {key value} $args {string cat $key = $value}]]]
}

proc decimals {value} {
  return [format %.2f $value]
}

proc unit_of {inst} {
  set first [lindex [split [plain_name $inst] {/.}] 0]
  return [expr {[string match u_* $first] ? $first : "(level)"}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc instances_matching {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp -- $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no instance matches $pattern"
  }
  return $found
}

# Site occupancy

proc site_class {master} {
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    return [expr {[string match DECAP* [$master getName]] ? "decap" : "filler"}]
  }
  return held
}

# Rows by their lower edge; rows cut by macros share one
proc index_rows {} {
  set ::rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    dict lappend ::rows [$box yMin] [list $row [$box xMin] [$box xMax] [$box yMax] \
      [$row getSpacing] [$row getSiteCount]]
    dict set ::row_origin $row [list [$box xMin] [$box yMin] [$row getSpacing]]
  }
  set ::row_edges [lsort -integer [dict keys $::rows]]
  set site [[lindex [$::block getRows] 0] getSite]
  set ::site_width [$site getWidth]
  set ::site_height [$site getHeight]
}

# Row edges above low and below high
proc edges_between {low high} {
  set start [expr {[lsearch -bisect -integer $::row_edges $low] + 1}]
  set edges {}
  foreach edge [lrange $::row_edges $start end] {
    if {$edge >= $high} {
      break
    }
    lappend edges $edge
  }
  return $edges
}

# Site ranges [first, last) of each row that a cell covers, by class
proc index_cells {} {
  set ::cover {}
  foreach inst [$::block getInsts] {
    if {![$inst isPlaced]} {
      error "[$inst getName] is not placed"
    }
    set class [site_class [$inst getMaster]]
    set box [$inst getBBox]
    foreach edge [edges_between [expr {[$box yMin] - $::site_height}] [$box yMax]] {
      foreach entry [dict get $::rows $edge] {
        lassign $entry row x_min x_max y_max pitch count
        if {$y_max <= [$box yMin] || $x_max <= [$box xMin] || $x_min >= [$box xMax]} {
          continue
        }
        set first [expr {max(0, ([$box xMin] - $x_min) / $pitch)}]
        set last [expr {min($count, ([$box xMax] - $x_min + $pitch - 1) / $pitch)}]
        dict lappend ::cover "$row $class" [list $first $last]
      }
    }
  }
  dict for {key ranges} $::cover {
    dict set ::cover $key [lsort -integer -index 0 $ranges]
  }
}

# Merged site ranges of each row whose site centres lie in the grown outlines
proc region_of {insts radius} {
  set grow [expr {round($radius * $::dbu)}]
  set region {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x_low [expr {[$box xMin] - $grow}]
    set x_high [expr {[$box xMax] + $grow}]
    set y_low [expr {[$box yMin] - $grow}]
    set y_high [expr {[$box yMax] + $grow}]
    # Rows whose site centres lie between y_low and y_high
    set half [expr {$::site_height / 2}]
    foreach edge [edges_between [expr {$y_low - $half - 1}] [expr {$y_high - $half + 1}]] {
      foreach entry [dict get $::rows $edge] {
        lassign $entry row x_min x_max y_max pitch count
        set first [expr {max(0, int(ceil(double($x_low - $x_min) / $pitch - 0.5)))}]
        set last [expr {min($count, int(floor(double($x_high - $x_min) / $pitch - 0.5)) + 1)}]
        if {$first < $last} {
          dict lappend region $row [list $first $last]
        }
      }
    }
  }
  dict for {row ranges} $region {
    dict set region $row [merge_ranges $ranges]
  }
  return $region
}

proc merge_ranges {ranges} {
  set merged {}
  foreach range [lsort -integer -index 0 $ranges] {
    lassign $range first last
    if {[llength $merged] && $first <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $last)}]
    } else {
      lappend merged [list $first $last]
    }
  }
  return $merged
}

proc overlap {ranges first last} {
  set total 0
  foreach range $ranges {
    lassign $range low high
    if {$low >= $last} {
      break
    }
    set total [expr {$total + max(0, min($high, $last) - max($low, $first))}]
  }
  return $total
}

# Free runs of at least width sites inside one region range, counted as cells of that width
proc slots {held first last width} {
  set slots 0
  set start $first
  foreach range $held {
    lassign $range low high
    if {$high <= $start} {
      continue
    }
    if {$low >= $last} {
      break
    }
    set slots [expr {$slots + max(0, min($low, $last) - $start) / $width}]
    set start [expr {max($start, $high)}]
  }
  return [expr {$slots + max(0, $last - $start) / $width}]
}

proc extend {bounds x_low y_low x_high y_high} {
  if {![llength $bounds]} {
    return [list $x_low $y_low $x_high $y_high]
  }
  lassign $bounds a b c d
  return [list [expr {min($a, $x_low)}] [expr {min($b, $y_low)}] \
    [expr {max($c, $x_high)}] [expr {max($d, $y_high)}]]
}

# Utilization is held sites over all row sites of the region
proc region_figures {name cells region flop_width} {
  set sites 0
  set held 0
  set fillers 0
  set decaps 0
  set flops 0
  set bounds {}
  dict for {row ranges} $region {
    lassign [dict get $::row_origin $row] x_min y_min pitch
    set bounds [extend $bounds [expr {$x_min + [lindex $ranges 0 0] * $pitch}] $y_min \
      [expr {$x_min + [lindex $ranges end 1] * $pitch}] [expr {$y_min + $::site_height}]]
    set held_ranges [expr {[dict exists $::cover "$row held"] ? [dict get $::cover "$row held"] : {}}]
    foreach range $ranges {
      lassign $range first last
      incr sites [expr {$last - $first}]
      incr held [overlap $held_ranges $first $last]
      foreach class {filler decap} {
        if {[dict exists $::cover "$row $class"]} {
          incr ${class}s [overlap [dict get $::cover "$row $class"] $first $last]
        }
      }
      incr flops [slots $held_ranges $first $last $flop_width]
    }
  }
  set free [expr {$sites - $held}]
  set empty [expr {$free - $fillers - $decaps}]
  if {$empty < 0} {
    error "$name: cells overlap (fill and held sites exceed the region)"
  }
  set site_area [expr {[um $::site_width] * [um $::site_height]}]
  report region name $name cells $cells bbox_um [join [lmap value $bounds {decimals [um $value]}] ,] \
    sites $sites area_um2 [format %.1f [expr {$sites * $site_area}]] \
    free_sites $free free_um2 [format %.1f [expr {$free * $site_area}]] \
    empty_sites $empty filler_sites $fillers decap_sites $decaps held_sites $held \
    utilization_pct [format %.1f [expr {$sites ? 100.0 * $held / $sites : 0}]] flop_slots $flops
}

# Address stage registers by lane
proc lanes_of {insts pattern lanes} {
  set fields {}
  foreach inst $insts {
    if {![regexp -- $pattern [plain_name $inst] -> field bit]} {
      error "$pattern captures no field and bit in [plain_name $inst]"
    }
    dict lappend fields $field [list $bit $inst]
  }
  set by_lane {}
  dict for {field bits} $fields {
    set count [llength $bits]
    set top [tcl::mathfunc::max {*}[lmap entry $bits {lindex $entry 0}]]
    if {$count % $lanes || $top != $count - 1} {
      error "field $field has $count bits up to $top, not $lanes equal lane slices"
    }
    set width [expr {$count / $lanes}]
    foreach entry $bits {
      lassign $entry bit inst
      dict lappend by_lane [expr {$bit / $width}] $inst
    }
    report address_field name $field bits $count lane_width $width
  }
  return $by_lane
}

# Clock tree

proc signal_pins {master direction} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction} {
      lappend pins $mterm
    }
  }
  return $pins
}

proc is_repeater {master} {
  return [expr {[$master getType] eq "CORE" && ![$master isSequential] \
    && [llength [signal_pins $master INPUT]] == 1 && [llength [signal_pins $master OUTPUT]] == 1}]
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" \
    && [$master isSequential] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Nets reached from the port through repeaters only
proc ungated_nets {port_name} {
  set port [$::block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no clock port $port_name"
  }
  set found {}
  set pending [list [$port getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_repeater [$inst getMaster]]} {
        continue
      }
      set output [output_of $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found [$output getNet]
        lappend pending [$output getNet]
      }
    }
  }
  return $found
}

# First cell other than a repeater upstream of a clock pin
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "port:[[lindex [$net getBTerms] 0] getName]"
    }
    set inst [$driver getInst]
    if {![is_repeater [$inst getMaster]]} {
      return [plain_name $inst]
    }
    set net [[input_of $inst] getNet]
  }
  return none
}

proc pack_leaves {pack_pattern port_name ranked} {
  set registers [instances_matching $pack_pattern]
  set x 0.0
  set y 0.0
  set sources {}
  set leaf_nets {}
  foreach inst $registers {
    lassign [centre [$inst getBBox]] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      error "[plain_name $inst] matches $pack_pattern but has no clock pin"
    }
    set source [clock_source $clock]
    dict incr sources $source
    dict set leaf_nets $source [plain_name [$clock getNet]] 1
  }
  set point [list [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]]
  report pack_output registers [llength $registers] \
    centroid_um [decimals [um [lindex $point 0]]],[decimals [um [lindex $point 1]]]
  dict for {source count} $sources {
    report pack_output_clock source $source registers $count \
      leaf_nets [join [dict keys [dict get $leaf_nets $source]] ,]
  }

  set leaves {}
  foreach net [ungated_nets $port_name] {
    set driver [driver_of $net]
    set sinks 0
    set registers 0
    set nearest ""
    set units {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr sinks
      if {![is_register_clock $iterm]} {
        continue
      }
      incr registers
      dict incr units [unit_of [$iterm getInst]]
      set distance [manhattan [centre [$iterm getBBox]] $point]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance [$iterm getInst]]
      }
    }
    if {$registers} {
      lappend leaves [list [lindex $nearest 0] $net $driver $sinks $registers $units [lindex $nearest 1]]
    }
  }
  if {![llength $leaves]} {
    error "no ungated clock leaf drives a register from $port_name"
  }
  set rank 0
  foreach leaf [lrange [lsort -real -index 0 $leaves] 0 [expr {$ranked - 1}]] {
    lassign $leaf distance net driver sinks registers units sink
    set inst [$driver getInst]
    report ungated_leaf rank [incr rank] net [plain_name $net] driver [plain_name $inst] \
      driver_cell [[$inst getMaster] getName] sinks $sinks register_sinks $registers \
      driver_distance_um [decimals [um [manhattan [centre [$driver getBBox]] $point]]] \
      nearest_sink [plain_name $sink] nearest_sink_distance_um [decimals [um $distance]] \
      sink_units [join [lmap {unit count} $units {string cat $unit : $count}] ,]
  }
}

proc measure {} {
  puts "# generated by [info script] from [relative $::env(ECO_ODB)]"
  read_db $::env(ECO_ODB)
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
  set radius [setting ECO_RADIUS 10]
  set sequencer [setting ECO_SEQUENCER u_seq]
  set lanes [setting ECO_LANES 3]
  set stage_default [string cat ^ $sequencer {/issue_(bank|onehot|addr)\[([0-9]+)\]\$}]
  set stage_pattern [setting ECO_ADDRESS_STAGE $stage_default]
  set pack_pattern [setting ECO_PACK_OUTPUT {^u_pack/px_}]

  index_rows
  index_cells
  report rule free empty,filler,decap held logic,tap,end_cap,macro radius_um $radius \
    site_um [format %.3fx%.3f [um $::site_width] [um $::site_height]]

  set sequencer_cells [instances_matching "^$sequencer/"]
  set stage [instances_matching $stage_pattern]
  # Slots for the narrowest register of the address stage
  set widths [lmap inst $stage {expr {[[$inst getMaster] getWidth] / $::site_width}}]
  set flop_width [tcl::mathfunc::min {*}$widths]
  report pattern sequencer ^$sequencer/ address_stage $stage_pattern pack_output $pack_pattern
  report flop_slot sites $flop_width

  set all {}
  foreach edge $::row_edges {
    foreach entry [dict get $::rows $edge] {
      dict set all [lindex $entry 0] [list [list 0 [lindex $entry 5]]]
    }
  }
  region_figures all_rows 0 $all $flop_width
  region_figures sequencer [llength $sequencer_cells] [region_of $sequencer_cells $radius] $flop_width

  set by_lane [lanes_of $stage $stage_pattern $lanes]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    if {![dict exists $by_lane $lane]} {
      error "no address stage register for lane $lane"
    }
    set insts [dict get $by_lane $lane]
    region_figures lane${lane}_address [llength $insts] [region_of $insts $radius] $flop_width
  }
  region_figures lanes_address_union [llength $stage] [region_of $stage $radius] $flop_width

  pack_leaves $pack_pattern [setting ECO_CLOCK_PORT clk] 3
}

if {[catch {measure} message]} {
  puts "FAIL: $message"
  exit 1
}
exit 0
