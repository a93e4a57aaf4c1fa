# Scan chains re-stitched on the clock tree, ahead of hold repair
#
#   source flow/scripts/scan_restitch.tcl
#   restitch_scan_chains
#
# Runs in the cts step's POST_CTS_TCL after the tree, detailed placement,
# read_sdc of the functional SDC and estimate_parasitics -placement, before
# repair. scan_stitch.tcl orders the chains after global placement, when no
# tree exists, so neighbouring flops on a chain hang on clock leaves up to 28
# ps apart at FF and hold repair puts a delay cell on over a third of the
# slice's hops. The strips stay as scan_stitch.tcl cuts them; each strip is
# walked leaf by leaf, the flops of a leaf in a row, and from leaf to leaf the
# next one is picked near and, where one is, clocked no later than the last
# flop.
#
# Settings: SCAN_CHAINS, SCAN_BUFFER, SCAN_INVERTER and REPORTS_DIR as for
# scan_stitch.tcl, SCAN_HOP_MAX_UM (default below) and SCAN_END_WINDOW_PS
# (unset: no window; see end_window_ps). Spare flops
# (instances named spare_*) join their domain's chains, an even number on
# each, so that the spares never change a chain's polarity.
#
# The procedures that trace and measure chains serve chain_report.tcl too.

namespace eval scan_restitch {
  # Hop cap (um). SDFH has QN only, so the SI wire loads the functional net.
  # Measured on the slice at SS with placement parasitics, an SDFHx1's clock
  # to QN grows by 0.93 ps per um of SI wire (SDFHx2 0.36), so 25 um cost
  # up to 23 ps. With 25 um the slice's worst setup slack at SS stayed within
  # 0.6 ps of its value before the re-stitch; 15 um left 11% more SI pins for
  # hold repair. A hop goes past the cap where no flop within it is left,
  # inside a wide leaf, or to a leaf that has waited its last choice.
  variable hop_max_um 25.0

  # Hold slack of a hop at FF, estimated as base + (launch - capture
  # arrival) - share * (both clock paths below their common net): a linear fit
  # on the slice's 877 leaf-to-leaf hops (residual 7.8 ps; the share is close
  # to the SDC's 5% early and late derate on the paths that CRPR does not
  # credit). A hop estimated under target counts as uphill: repair works to
  # 10 ps, and the target leaves the fit's spread above it.
  variable hold_base_ps 21.0
  variable noncommon_share 0.066
  variable hold_target_ps 15.0
  # SS arrivals spread about twice as far as FF ones
  variable skew_slow_ps 8.0

  # Next-leaf choice: costs in um of hop length. An uphill hop costs about a
  # delay cell, worth a detour of 100 um; each leaf skipped in the sweep
  # order costs 4 um. The choice looks at the next 30 leaves of the sweep,
  # but the oldest leaf left waits for 12 choices at most. On the slice these
  # values left 198 SI pins under the repair margin, against 244 with 14
  # leaves, 6 choices and 60 um.
  variable uphill_um 100.0
  variable skip_um 4.0
  variable window 30
  variable max_skips 12
  variable over_cap_um 1000.0

  # Width of a sweep column over the leaves (um), about two leaf diameters
  variable column_um 20.0

  # A chain's first flop (after scan_in) and last (before scan_out) are port
  # registers, which the plan holds within 30 ps of the mean clock arrival.
  # With SCAN_END_WINDOW_PS set, both lie within that many ps of their
  # domain's mean arrival at the slow and at the fast corner, as estimated
  # here; 0 leaves them where the walk puts them (the walk starts at the
  # leaf nearest the scan_in port, whatever its arrival).
  variable end_window_ps 0.0
  # Mean arrival {slow fast} of each domain's scan flops
  variable domain_means {}
}

proc scan_restitch::setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Output iterm that drives a net, or ""
proc scan_restitch::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_restitch::is_clock_gate {master} {
  return [expr {[$master findMTerm GCLK] ne "NULL"}]
}

proc scan_restitch::is_register {master} {
  return [expr {[$master isSequential] && ![is_clock_gate $master]}]
}

proc scan_restitch::is_scan_flop {master} {
  return [expr {![$master isBlock] && [$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL" \
    && [is_register $master]}]
}

proc scan_restitch::signal_iterms {inst direction} {
  return [lmap iterm [$inst getITerms] {
    expr {[$iterm is${direction}Signal] ? $iterm : [continue]}
  }]
}

proc scan_restitch::is_repeater {inst} {
  return [expr {![[$inst getMaster] isBlock] && [llength [signal_iterms $inst Input]] == 1 \
    && [llength [signal_iterms $inst Output]] == 1}]
}

proc scan_restitch::is_inverter {inst} {
  return [string match *INV* [[$inst getMaster] getName]]
}

# Clock domain of a clock pin: the port reached upstream through clock gates
# and repeaters (as in scan_stitch.tcl)
proc scan_restitch::clock_domain {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_clock_gate [$inst getMaster]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[lindex [signal_iterms $inst Input] 0] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return ""
}

# A synchronizer's first stage: its D comes, through repeaters at most,
# from a register of another clock domain (as in scan_stitch.tcl)
proc scan_restitch::is_sync_first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    if {[is_register [$source getMaster]]} {
      set clock [$source findITerm CLK]
      return [expr {$clock ne "NULL" && [clock_domain $clock] ne $domain}]
    }
    if {![is_repeater $source]} {
      return 0
    }
    set net [[lindex [signal_iterms $source Input] 0] getNet]
  }
  return 0
}

proc scan_restitch::is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc scan_restitch::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_restitch::iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_restitch::bterm_point {bterm} {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

proc scan_restitch::manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Scan port bit: bus bit or scalar port
proc scan_restitch::scan_port {block base index} {
  set bterm [$block findBTerm "$base\[$index\]"]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm $base]
  }
  if {$bterm eq "NULL"} {
    utl::error FLW 981 "Scan port $base\[$index\] not found"
  }
  return $bterm
}

# Tracing

# Next chain element downstream of a net through repeaters: {flop inst
# inversions}, {port name inversions}, {macro inst inversions} or {}
proc scan_restitch::next_link {net out_name} {
  set queue [list [list $net 0]]
  set seen {}
  set macro {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {$out_name in [lmap bterm [$net getBTerms] {$bterm getName}]} {
      return [list port $out_name $inversions]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        if {$macro eq ""} {
          set macro [list macro $inst $inversions]
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$inst getMaster]]} {
        return [list flop $inst $inversions]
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
  return $macro
}

# One chain from its scan_in bit: {flops end inversions}, end being the
# scan_out port's name, "macro", "loop" or "open"
proc scan_restitch::trace_chain {block index} {
  set out_name [[scan_port $block scan_out $index] getName]
  set net [[scan_port $block scan_in $index] getNet]
  set flops {}
  set visited {}
  set inversions 0
  while {1} {
    set link [next_link $net $out_name]
    if {![llength $link]} {
      return [list $flops open $inversions]
    }
    lassign $link kind target hops
    incr inversions $hops
    if {$kind eq "port"} {
      return [list $flops $out_name $inversions]
    }
    if {$kind eq "macro"} {
      return [list $flops macro $inversions]
    }
    if {[dict exists $visited [$target getName]]} {
      return [list $flops loop $inversions]
    }
    dict set visited [$target getName] 1
    lappend flops $target
    incr inversions
    set net [[$target findITerm QN] getNet]
  }
}

# Hop figures of a chain: lengths (um) from QN to the next SI; with
# arrivals (dict inst name -> {slow fast}, ps) also the hops that run to a
# later clock arrival at FF
proc scan_restitch::hop_figures {flops dbu {arrivals {}}} {
  set lengths {}
  set leaves 0
  set later 0
  set worst 0.0
  set previous ""
  foreach inst $flops {
    if {$previous ne ""} {
      set length [manhattan [iterm_point [$previous findITerm QN]] [iterm_point [$inst findITerm SI]]]
      lappend lengths [expr {double($length) / $dbu}]
      if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
        incr leaves
      }
      if {[dict size $arrivals]} {
        set rise [expr {[lindex [dict get $arrivals [$inst getName]] 1] \
          - [lindex [dict get $arrivals [$previous getName]] 1]}]
        # Differences under a picosecond are wire differences within a leaf
        if {$rise > 1.0} {
          incr later
          set worst [expr {max($worst, $rise)}]
        }
      }
    }
    set previous $inst
  }
  set lengths [lsort -real $lengths]
  set count [llength $lengths]
  if {!$count} {
    set lengths {0.0}
    set count 1
  }
  return [dict create leaves $leaves later $later worst $worst \
    min [lindex $lengths 0] median [lindex $lengths [expr {$count / 2}]] \
    p90 [lindex $lengths [expr {min($count - 1, int(0.9 * $count))}]] max [lindex $lengths end] \
    lengths $lengths]
}

# Chain and hop tables of traced chains: rows of {index clock flops end
# inversions}; the chain table has scan_stitch.tcl's format
proc scan_restitch::write_reports {block rows chain_file hop_file {arrivals {}}} {
  set dbu [$block getDbUnitsPerMicron]
  set chains [open $chain_file w]
  puts $chains [format "%-6s %-8s %7s  %-7s %s" chain clock flops ends last]
  set hops [open $hop_file w]
  set header [format "%-6s %-8s %7s %6s %6s %7s %7s %7s %7s" chain clock flops spares leaves \
    min median p90 max]
  if {[dict size $arrivals]} {
    append header [format " %6s %7s" later worst]
  }
  puts $hops "$header  last"
  set all {}
  foreach row $rows {
    lassign $row index clock flops end inversions
    set last [expr {[llength $flops] ? [[lindex $flops end] getName] : "-"}]
    # Every flop inverts, so the cells after the last flop invert when the
    # chain is odd: the end cell reads INV then, as in scan_stitch.tcl
    puts $chains [format "%-6d %-8s %7d  %-7s %s" $index $clock [llength $flops] \
      [expr {($inversions - [llength $flops]) % 2 ? "INV" : "BUF"}] $last]
    set figures [hop_figures $flops $dbu $arrivals]
    lappend all {*}[dict get $figures lengths]
    set spares [llength [lmap inst $flops {expr {[is_spare $inst] ? $inst : [continue]}}]]
    set line [format "%-6d %-8s %7d %6d %6d %7.1f %7.1f %7.1f %7.1f" $index $clock [llength $flops] $spares \
      [dict get $figures leaves] [dict get $figures min] [dict get $figures median] [dict get $figures p90] \
      [dict get $figures max]]
    if {[dict size $arrivals]} {
      append line [format " %6d %7.1f" [dict get $figures later] [dict get $figures worst]]
    }
    puts $hops "$line  $last"
  }
  # Hop lengths of every chain, in bins of 5 um
  set bins {}
  foreach length $all {
    dict incr bins [expr {min(12, int($length / 5))}]
  }
  puts $hops "\nhop length (um)  hops"
  foreach bin [lsort -integer [dict keys $bins]] {
    set label [expr {$bin == 12 ? ">= 60" : "[expr {5 * $bin}]-[expr {5 * $bin + 5}]"}]
    puts $hops [format "%-16s %5d" $label [dict get $bins $bin]]
  }
  close $chains
  close $hops
}

# Ordering

# Clock arrivals of a clock pin (ps): the latest over the corners is the
# slow corner's, the earliest the fast corner's
proc scan_restitch::clock_arrivals {inst} {
  set pin [get_pins [$inst getName]/CLK]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# Clock nets from a flop's leaf up to the port, each with the fast corner's
# arrival at its driver's output (cached by net name in tree_cache)
proc scan_restitch::clock_path {iterm} {
  variable tree_cache
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set name [$net getName]
    if {![info exists tree_cache($name)]} {
      set driver [net_driver $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
      set arrival [get_property $pin arrival_min_rise]
      if {![string is double -strict $arrival]} {
        set arrival [get_property $pin arrival_min_fall]
      }
      if {[is_clock_gate [$inst getMaster]]} {
        set upstream [[$inst findITerm CLK] getNet]
      } elseif {[is_repeater $inst]} {
        set upstream [[lindex [signal_iterms $inst Input] 0] getNet]
      } else {
        set upstream NULL
      }
      set tree_cache($name) [list $arrival $upstream]
    }
    lassign $tree_cache($name) arrival upstream
    lappend path [list $name $arrival]
    set net $upstream
  }
  return $path
}

# Fast corner arrival where two flops' clock paths part: the deepest common net
proc scan_restitch::common_arrival {path_a path_b} {
  set nets_a [dict create {*}[concat {*}$path_a]]
  foreach entry $path_b {
    lassign $entry name arrival
    if {[dict exists $nets_a $name]} {
      return $arrival
    }
  }
  return 0.0
}

# Estimated FF hold slack of a hop from flop a to flop b
proc scan_restitch::hold_estimate {arrivals a b} {
  variable hold_base_ps
  variable noncommon_share
  set fast_a [lindex [dict get $arrivals [$a getName]] 1]
  set fast_b [lindex [dict get $arrivals [$b getName]] 1]
  set common [common_arrival [leaf_path $a] [leaf_path $b]]
  return [expr {$hold_base_ps + $fast_a - $fast_b - $noncommon_share * ($fast_a + $fast_b - 2 * $common)}]
}

proc scan_restitch::leaf_path {inst} {
  variable path_cache
  set clock [$inst findITerm CLK]
  set name [[$clock getNet] getName]
  if {![info exists path_cache($name)]} {
    set path_cache($name) [clock_path $clock]
  }
  return $path_cache($name)
}

# A hop from flop a to flop b that hold repair would likely buffer
proc scan_restitch::is_uphill {arrivals a b} {
  variable hold_target_ps
  variable skew_slow_ps
  set slow_a [lindex [dict get $arrivals [$a getName]] 0]
  set slow_b [lindex [dict get $arrivals [$b getName]] 0]
  set slow_rise [expr {$slow_b - $slow_a}]
  return [expr {[hold_estimate $arrivals $a $b] < $hold_target_ps || $slow_rise > $skew_slow_ps}]
}

# A flop may start or end a chain: within end_window_ps of its domain's mean
# arrival at both corners, or any flop without a window
proc scan_restitch::in_end_window {arrivals inst clock} {
  variable end_window_ps
  variable domain_means
  if {$end_window_ps <= 0} {
    return 1
  }
  lassign [dict get $arrivals [$inst getName]] slow fast
  lassign [dict get $domain_means $clock] mean_slow mean_fast
  return [expr {abs($slow - $mean_slow) <= $end_window_ps && abs($fast - $mean_fast) <= $end_window_ps}]
}

# Strips: the domain's flops by x, cut into count strips of equal flop count
proc scan_restitch::cut_strips {flops count} {
  set sorted [lsort -integer -index 0 [lmap inst $flops {list [lindex [centre $inst] 0] $inst}]]
  set sorted [lmap entry $sorted {lindex $entry 1}]
  set total [llength $sorted]
  set strips {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$total / $count + ($chain < $total % $count)}]
    lappend strips [lrange $sorted $start [expr {$start + $length - 1}]]
    incr start $length
  }
  return $strips
}

proc scan_restitch::spare_count {flops} {
  return [llength [lmap inst $flops {expr {[is_spare $inst] ? $inst : [continue]}}]]
}

# Even spares on every strip: a strip with an odd count trades its eastmost
# spare for the next strip's westmost other flop, or takes the next strip's
# westmost spare for its own eastmost other flop, whichever moves less. Both
# keep the lengths and pass the odd count on eastwards.
proc scan_restitch::even_spares {strips clock} {
  for {set k 0} {$k < [llength $strips] - 1} {incr k} {
    set here [lindex $strips $k]
    if {[spare_count $here] % 2 == 0} {
      continue
    }
    set next [lindex $strips [expr {$k + 1}]]
    set options {}
    # Give: eastmost spare here against the westmost other flop there
    set give_here [lsearch -all -index 0 [lmap inst $here {list [is_spare $inst]}] 1]
    set give_there [lsearch -all -index 0 [lmap inst $next {list [is_spare $inst]}] 0]
    if {[llength $give_here] && [llength $give_there]} {
      lappend options [list [lindex $give_here end] [lindex $give_there 0]]
    }
    # Take: westmost spare there against the eastmost other flop here
    set take_here [lsearch -all -index 0 [lmap inst $here {list [is_spare $inst]}] 0]
    set take_there [lsearch -all -index 0 [lmap inst $next {list [is_spare $inst]}] 1]
    if {[llength $take_here] && [llength $take_there]} {
      lappend options [list [lindex $take_here end] [lindex $take_there 0]]
    }
    if {![llength $options]} {
      utl::error FLW 982 "Chain strip $k of $clock: odd spare flop count and nothing to trade with strip [expr {$k + 1}]"
    }
    set best ""
    foreach option $options {
      lassign $option i j
      set move [expr {abs([lindex [centre [lindex $here $i]] 0] - [lindex [centre [lindex $next $j]] 0])}]
      if {$best eq "" || $move < [lindex $best 0]} {
        set best [list $move $i $j]
      }
    }
    lassign $best move i j
    set a [lindex $here $i]
    set b [lindex $next $j]
    lset strips $k $i $b
    lset strips [expr {$k + 1}] $j $a
    utl::info FLW 983 "Chain strip $k of $clock: spare flop count made even by trading [$a getName] for [$b getName]"
  }
  if {[spare_count [lindex $strips end]] % 2} {
    utl::error FLW 984 "Clock $clock has an odd number of spare flops: no split gives every chain an even count"
  }
  return $strips
}

# Flop of a list whose SI lies nearest a point
proc scan_restitch::nearest_flop {flops point} {
  set best ""
  foreach inst $flops {
    set length [manhattan $point [iterm_point [$inst findITerm SI]]]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $inst]
    }
  }
  return [lindex $best 1]
}

# Flops of one leaf in a row: nearest first, from the entry point
proc scan_restitch::leaf_walk {flops from} {
  set order {}
  set point $from
  while {[llength $flops]} {
    set best ""
    for {set k 0} {$k < [llength $flops]} {incr k} {
      set length [manhattan $point [iterm_point [[lindex $flops $k] findITerm SI]]]
      if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length $k]
      }
    }
    set inst [lindex $flops [lindex $best 1]]
    lappend order $inst
    set flops [lreplace $flops [lindex $best 1] [lindex $best 1]]
    set point [iterm_point [$inst findITerm QN]]
  }
  return $order
}

# Leaves of a strip in sweep order: columns of leaf centres, up the first,
# down the next, an even number of them so that the sweep ends at the south;
# the first column is the one on the scan_in port's side
proc scan_restitch::leaf_sweep {groups start dbu} {
  variable column_um
  set centres {}
  dict for {leaf flops} $groups {
    set x 0.0
    set y 0.0
    foreach inst $flops {
      lassign [centre $inst] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
    }
    dict set centres $leaf [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
  }
  set xs [lmap {leaf point} $centres {lindex $point 0}]
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set width [expr {max(1.0, $right - $left + 1)}]
  set columns [expr {2 * max(1, round($width / (2.0 * $column_um * $dbu)))}]
  set from_east [expr {abs([lindex $start 0] - $right) < abs([lindex $start 0] - $left)}]
  set entries {}
  dict for {leaf point} $centres {
    lassign $point x y
    set column [expr {min($columns - 1, int(($x - $left) * $columns / $width))}]
    if {$from_east} {
      set column [expr {$columns - 1 - $column}]
    }
    lappend entries [list $column [expr {$column % 2 ? -$y : $y}] $leaf]
  }
  set entries [lsort -real -index 1 $entries]
  set entries [lsort -integer -index 0 $entries]
  return [lmap entry $entries {lindex $entry 2}]
}

# Order one strip: leaf by leaf along the sweep. The next leaf is one of the
# next few in the sweep, the cheapest by hop length, skipped leaves, an
# uphill clock and the hop cap.
proc scan_restitch::strip_order {flops arrivals start dbu {clock ""}} {
  variable hop_max_um
  variable uphill_um
  variable skip_um
  variable window
  variable max_skips
  variable over_cap_um
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set pending [leaf_sweep $groups $start $dbu]
  set order {}
  set point $start
  set skipped 0
  while {[llength $pending]} {
    set best ""
    # The oldest leaf left waits for a few choices at most: a leaf left
    # behind for long ends up far from the walk, at the chain's end
    set choices [expr {$skipped >= $max_skips ? 1 : min($window, [llength $pending])}]
    for {set k 0} {$k < $choices} {incr k} {
      set leaf [lindex $pending $k]
      set entry [nearest_flop [dict get $groups $leaf] $point]
      set length [expr {double([manhattan $point [iterm_point [$entry findITerm SI]]]) / $dbu}]
      set cost [expr {$length + $k * $skip_um}]
      if {[llength $order] && [is_uphill $arrivals [lindex $order end] $entry]} {
        set cost [expr {$cost + $uphill_um}]
      }
      if {[llength $order] && $length > $hop_max_um} {
        set cost [expr {$cost + $over_cap_um}]
      }
      if {![llength $order] && ![in_end_window $arrivals $entry $clock]} {
        set cost [expr {$cost + $over_cap_um}]
      }
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $k $leaf]
      }
    }
    # The first leaf: the nearest of all whose entry flop lies in the window,
    # if none of the choices above does
    if {![llength $order] && [lindex $best 0] >= $over_cap_um} {
      for {set k 0} {$k < [llength $pending]} {incr k} {
        set leaf [lindex $pending $k]
        set entry [nearest_flop [dict get $groups $leaf] $point]
        if {![in_end_window $arrivals $entry $clock]} {
          continue
        }
        set length [expr {double([manhattan $point [iterm_point [$entry findITerm SI]]]) / $dbu}]
        if {$length < [lindex $best 0]} {
          set best [list $length $k $leaf]
        }
      }
    }
    # Every leaf of the window beyond the cap: the nearest of all, if within it
    if {$choices > 1 && [lindex $best 0] >= $over_cap_um} {
      for {set k 0} {$k < [llength $pending]} {incr k} {
        set leaf [lindex $pending $k]
        set entry [nearest_flop [dict get $groups $leaf] $point]
        set length [expr {double([manhattan $point [iterm_point [$entry findITerm SI]]]) / $dbu}]
        if {$length <= $hop_max_um && $length + $over_cap_um < [lindex $best 0]} {
          set best [list [expr {$length + $over_cap_um}] $k $leaf]
        }
      }
    }
    lassign $best cost k leaf
    set skipped [expr {$k ? $skipped + 1 : 0}]
    set walk [leaf_walk [dict get $groups $leaf] $point]
    lappend order {*}$walk
    set point [iterm_point [[lindex $walk end] findITerm QN]]
    set pending [lreplace $pending $k $k]
  }
  return $order
}

# A chain must not end on a synchronizer's first stage, nor, with a window,
# outside it: it ends on the latest flop of the walk that is neither
proc scan_restitch::end_off_synchronizer {order clock {arrivals {}}} {
  set last [lindex $order end]
  if {![is_sync_first_stage $last $clock] && [in_end_window $arrivals $last $clock]} {
    return $order
  }
  for {set k [expr {[llength $order] - 2}]} {$k >= 0} {incr k -1} {
    set inst [lindex $order $k]
    if {![is_sync_first_stage $inst $clock] && [in_end_window $arrivals $inst $clock]} {
      return [concat [lreplace $order $k $k] [list $inst]]
    }
  }
  utl::error FLW 984 "Chain on $clock: no flop to end it on (outside the synchronizers and the window)"
}

# Stitching

# Net that a chain's first SI sits on: the scan_in port's net, or the
# output of the port's input buffers
proc scan_restitch::chain_head_net {block index} {
  set queue [list [[scan_port $block scan_in $index] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        lappend queue [[lindex [signal_iterms $inst Output] 0] getNet]
      }
    }
  }
  utl::error FLW 985 "Chain $index: no SI pin downstream of its scan_in port"
}

# Repeaters left without loads once the old links are gone, then their nets
# (nets by name, as one may go before its turn)
proc scan_restitch::remove_open_repeaters {block names} {
  set removed 0
  while {[llength $names]} {
    set names [lassign $names name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} {
      continue
    }
    set inst [$driver getInst]
    set input [[lindex [signal_iterms $inst Input] 0] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
      lappend names [$input getName]
    }
    incr removed
  }
  return $removed
}

# Re-stitch every chain of SCAN_CHAINS; reports scan_chains.rpt and
# scan_hops.rpt in REPORTS_DIR
proc restitch_scan_chains {} {
  set scan_restitch::hop_max_um [scan_restitch::setting SCAN_HOP_MAX_UM $scan_restitch::hop_max_um]
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  array unset scan_restitch::tree_cache
  array unset scan_restitch::path_cache

  # Scan flops by domain, with their clock arrivals
  set domains {}
  set arrivals {}
  foreach inst [$block getInsts] {
    if {![scan_restitch::is_scan_flop [$inst getMaster]]} {
      continue
    }
    set domain [scan_restitch::clock_domain [$inst findITerm CLK]]
    if {$domain eq ""} {
      utl::error FLW 986 "Scan flop [$inst getName] has no clock"
    }
    dict lappend domains $domain $inst
    dict set arrivals [$inst getName] [scan_restitch::clock_arrivals $inst]
  }
  set scan_restitch::end_window_ps [scan_restitch::setting SCAN_END_WINDOW_PS 0.0]
  set scan_restitch::domain_means {}
  dict for {domain flops} $domains {
    set slow 0.0
    set fast 0.0
    foreach inst $flops {
      lassign [dict get $arrivals [$inst getName]] a b
      set slow [expr {$slow + $a}]
      set fast [expr {$fast + $b}]
    }
    set n [llength $flops]
    dict set scan_restitch::domain_means $domain [list [expr {$slow / $n}] [expr {$fast / $n}]]
  }
  set configured [lmap {clock first count} $::env(SCAN_CHAINS) {set clock}]
  foreach domain [dict keys $domains] {
    if {$domain ni $configured} {
      utl::error FLW 987 "Clock domain $domain has scan flops but no chains in SCAN_CHAINS"
    }
  }

  # New orders, before any pin changes
  set plans {}
  foreach {clock first count} $::env(SCAN_CHAINS) {
    if {![dict exists $domains $clock]} {
      utl::error FLW 988 "No scan flops on clock $clock"
    }
    set strips [scan_restitch::even_spares [scan_restitch::cut_strips [dict get $domains $clock] $count] $clock]
    for {set chain 0} {$chain < $count} {incr chain} {
      set index [expr {$first + $chain}]
      set start [scan_restitch::bterm_point [scan_restitch::scan_port $block scan_in $index]]
      set order [scan_restitch::strip_order [lindex $strips $chain] $arrivals $start $dbu $clock]
      set order [scan_restitch::end_off_synchronizer $order $clock $arrivals]
      if {$scan_restitch::end_window_ps > 0} {
        lassign [dict get $scan_restitch::domain_means $clock] mean_slow mean_fast
        foreach {end inst} [list first [lindex $order 0] last [lindex $order end]] {
          lassign [dict get $arrivals [$inst getName]] slow fast
          utl::info FLW 983 [format "Chain %d %s flop %s: %+.1f ps (slow), %+.1f ps (fast) from the mean" \
            $index $end [$inst getName] [expr {$slow - $mean_slow}] [expr {$fast - $mean_fast}]]
        }
      }
      set name [string map {[ _ ] {}} [[scan_restitch::scan_port $block scan_out $index] getName]]
      set driver [$block findInst ${name}_driver]
      if {$driver eq "NULL"} {
        utl::error FLW 989 "Chain $index: scan output driver ${name}_driver not found"
      }
      lappend plans [list $index $clock $order [scan_restitch::chain_head_net $block $index] $driver]
    }
  }

  # Old links off
  set old_nets {}
  foreach plan $plans {
    lassign $plan index clock order head driver
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        lappend old_nets [[$si getNet] getName]
        $si disconnect
      }
    }
    set input [$driver findITerm A]
    if {[$input getNet] ne "NULL"} {
      lappend old_nets [[$input getNet] getName]
      $input disconnect
    }
  }

  # New links, and the end cell that keeps the chain uninverted
  foreach plan $plans {
    lassign $plan index clock order head driver
    set net $head
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]_QN"]
        [$inst findITerm QN] connect $net
      }
    }
    set cell [expr {[llength $order] % 2 ? $::env(SCAN_INVERTER) : $::env(SCAN_BUFFER)}]
    if {[[$driver getMaster] getName] ne $cell} {
      set master [$db findMaster $cell]
      if {$master eq "NULL" || ![$driver swapMaster $master]} {
        utl::error FLW 990 "Chain $index: cannot make [$driver getName] a $cell"
      }
    }
    [$driver findITerm A] connect $net
    $driver setLocation {*}[scan_restitch::centre [lindex $order end]]
    $driver setPlacementStatus PLACED
  }
  set removed [scan_restitch::remove_open_repeaters $block [lsort -unique $old_nets]]
  utl::info FLW 991 "Scan chains re-stitched on the clock tree; $removed repeaters of old links removed"

  # The moved end cells
  detailed_placement
  estimate_parasitics -placement

  # Reports from the chains as traced, so that they show what was built
  set rows {}
  foreach plan $plans {
    lassign $plan index clock
    lassign [scan_restitch::trace_chain $block $index] flops end inversions
    if {$end ne [[scan_restitch::scan_port $block scan_out $index] getName] || $inversions % 2} {
      utl::error FLW 992 "Chain $index re-stitched but traced to $end with $inversions inversions"
    }
    lappend rows [list $index $clock $flops $end $inversions]
  }
  scan_restitch::write_reports $block $rows $::env(REPORTS_DIR)/scan_chains.rpt \
    $::env(REPORTS_DIR)/scan_hops.rpt $arrivals
}
