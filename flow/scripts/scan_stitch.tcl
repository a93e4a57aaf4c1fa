# Scan chains by location, one clock domain at a time
#
# SCAN_CHAINS holds {clock port, index of its first scan_in/scan_out bit,
# chain count} for each domain, so no chain mixes clocks. A domain's scan
# flops are cut into strips of equal flop count from west to east; inside a
# strip the chain runs up and down an even number of sub-columns, so it starts
# and ends at the south, where the scan ports are.
#
# SDFH has QN only, so every flop inverts the shifted bit. A chain of odd
# length ends in an inverter and one of even length in a buffer, so every
# chain passes scan_in to scan_out uninverted.
set block [ord::get_db_block]
set db [ord::get_db]
# Target width of a sub-column (um), global because hooks run inside a procedure
set ::subcolumn_width 4.0

# Output iterm that drives a net, or ""
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_clock_gate {master} {
  return [expr {[$master findMTerm GCLK] ne "NULL"}]
}

proc is_register {master} {
  return [expr {[$master isSequential] && ![is_clock_gate $master]}]
}

# Single-input cell (buffer or inverter): its input iterm, else ""
proc repeater_input {inst} {
  set inputs [lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
  set outputs [lmap iterm [$inst getITerms] {
    expr {[$iterm isOutputSignal] ? $iterm : [continue]}
  }]
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

# Clock domain of a clock pin: the port reached upstream through clock gates
# and repeaters, or the register output that makes a divided clock
proc clock_domain {iterm} {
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
    set master [$inst getMaster]
    if {[is_clock_gate $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[set input [repeater_input $inst]] ne ""} {
      set net [$input getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return ""
}

# A synchronizer's first stage: its D comes, through repeaters at most,
# from a register of another clock domain
proc is_sync_first_stage {inst domain} {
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
    set input [repeater_input $source]
    if {$input eq ""} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order one strip: up the first sub-column, down the next, and so on
proc strip_order {flops subcolumn_width} {
  set xs [lmap inst $flops {lindex [centre $inst] 0}]
  set left [tcl::mathfunc::min {*}$xs]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $left + 1)}]
  set columns [expr {2 * max(1, round($width / (2.0 * $subcolumn_width)))}]
  set entries {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set column [expr {min($columns - 1, int(double($x - $left) * $columns / $width))}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend entries [list $column $key [$inst getName] $inst]
  }
  set entries [lsort -integer -index 1 $entries]
  set entries [lsort -integer -index 0 $entries]
  return [lmap entry $entries {lindex $entry 3}]
}

# Net on a pin, created if the pin is open
proc pin_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "scan_[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Scan port bit: bus bit or scalar port
proc scan_port {block base index} {
  set bterm [$block findBTerm "$base\[$index\]"]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm $base]
  }
  if {$bterm eq "NULL"} {
    utl::error FLW 941 "Scan port $base\[$index\] not found"
  }
  return $bterm
}

# Drive a scan output port from a chain's last net through a buffer or
# inverter. The port gets a net of its own; the tie cell that held it low in
# the RTL goes once nothing else uses it.
proc drive_scan_out {block db bterm net invert near} {
  set old_net [$bterm getNet]
  $bterm disconnect
  if {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
    set loads [lmap iterm [$old_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads]} {
      foreach iterm [$old_net getITerms] {
        set inst [$iterm getInst]
        $iterm disconnect
        if {![string match TIE* [[$inst getMaster] getName]]} {
          utl::error FLW 947 "[$bterm getName] was driven by [$inst getName], not a tie cell"
        }
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $old_net
    }
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set port_net [odb::dbNet_create $block "${name}_port"]
  $bterm connect $port_net

  set cell [expr {$invert ? $::env(SCAN_INVERTER) : $::env(SCAN_BUFFER)}]
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 942 "Scan output cell $cell not found"
  }
  set inst [odb::dbInst_create $block $master "${name}_driver"]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $port_net
    }
  }
  $inst setLocation {*}[centre $near]
  $inst setPlacementStatus PLACED
}

# Scan flops by clock domain
set enable_net [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
set domains {}
set unclocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL" || ![is_register $master]} {
    continue
  }
  set domain [clock_domain [$inst findITerm CLK]]
  if {$domain eq ""} {
    lappend unclocked [$inst getName]
    continue
  }
  dict lappend domains $domain $inst
}
if {[llength $unclocked]} {
  utl::error FLW 943 "Scan flops without a clock: [lrange $unclocked 0 9]"
}
set configured [lmap {clock first count} $::env(SCAN_CHAINS) {set clock}]
foreach domain [dict keys $domains] {
  if {$domain ni $configured} {
    utl::error FLW 944 "Clock domain $domain has scan flops but no chains in SCAN_CHAINS"
  }
}

# Chains
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-8s %7s  %-7s %s" chain clock flops ends last]
foreach {clock first count} $::env(SCAN_CHAINS) {
  if {![dict exists $domains $clock]} {
    utl::error FLW 945 "No scan flops on clock $clock"
  }
  set flops [lsort -integer -index 0 [lmap inst [dict get $domains $clock] {
    list [lindex [centre $inst] 0] $inst
  }]]
  set flops [lmap entry $flops {lindex $entry 1}]
  set total [llength $flops]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$total / $count + ($chain < $total % $count)}]
    set order [strip_order [lrange $flops $start [expr {$start + $length - 1}]] \
      [expr {$::subcolumn_width * [$block getDbUnitsPerMicron]}]]
    incr start $length

    # A chain must not end on a synchronizer's first stage: end it on the
    # latest flop that is not one
    if {[is_sync_first_stage [lindex $order end] $clock]} {
      for {set k [expr {[llength $order] - 2}]} {$k >= 0} {incr k -1} {
        if {![is_sync_first_stage [lindex $order $k] $clock]} {
          set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]
          break
        }
      }
    }

    set index [expr {$first + $chain}]
    set scan_in [scan_port $block scan_in $index]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [string map {[ _ ] {}} [$scan_in getName]]]
      $scan_in connect $net
    }
    foreach inst $order {
      [$inst findITerm SE] connect $enable_net
      [$inst findITerm SI] connect $net
      set net [pin_net $block [$inst findITerm QN]]
    }
    set invert [expr {[llength $order] % 2}]
    drive_scan_out $block $db [scan_port $block scan_out $index] $net $invert [lindex $order end]
    puts $report [format "%-6d %-8s %7d  %-7s %s" $index $clock [llength $order] \
      [expr {$invert ? "INV" : "BUF"}] [[lindex $order end] getName]]
  }
}
close $report
utl::info FLW 946 "Scan chains stitched: $::env(SCAN_CHAINS)"
