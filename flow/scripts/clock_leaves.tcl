# Clock leaves that reach far from their driver
#
# The tree builder clusters the sinks of a gated clock by the buffer's load
# alone. At the top it once gave one leaf buffer eight flops 83 um away in a
# row of 128; routed, their clock pins saw 118 ps of slew at TT against the
# 60 ps that sign-off allows, while the builder's own wire estimate saw no
# fault. Registers farther than the reach from their driver are moved onto a
# leaf buffer of their own beside them. It is fed from the net that feeds
# their old leaf buffer, so that it stands in the tree as that buffer's
# sibling and their clock arrives about as before: a chain of repeaters from
# the old leaf clocked one port register 104 ps after the mean at SS, where
# sign-off allows 45. Where the old driver is a clock gate, the new buffer
# hangs on the gate's output.
# Needs macro_clock.tcl (new_clock_net, new_clock_buffer, is_clock_buffer).

# Registers only: the clock gates' own inputs sit on the tree's upper nets,
# whose wide routes kept their slew low
proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] \
    && [$master findMTerm GCLK] eq "NULL"}]
}

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Far sinks in groups, each within half a reach of its first member
proc far_sink_groups {sinks limit} {
  set groups {}
  foreach sink $sinks {
    set point [iterm_point $sink]
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] anchor members
      if {[manhattan $anchor $point] <= $limit / 2} {
        lset groups $index [list $anchor [concat $members [list $sink]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $point [list $sink]]
    }
  }
  return $groups
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [iterm_point $iterm] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc split_far_clock_sinks {buffer_cell reach} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$reach * $dbu}]

  # Nets first, so that the new ones are not visited
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend candidates $net
    }
  }

  set leaves 0
  foreach net $candidates {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set start [iterm_point $driver]
    set feed $net
    if {[is_clock_buffer [$driver getInst]]} {
      set feed [[[$driver getInst] findITerm A] getNet]
    }
    set far {}
    foreach iterm [$net getITerms] {
      if {[is_clock_sink $iterm] && [manhattan $start [iterm_point $iterm]] > $limit} {
        lappend far $iterm
      }
    }

    foreach group [far_sink_groups $far $limit] {
      set sinks [lindex $group 1]
      set end [centroid $sinks]
      set output [new_clock_net clock_leaf_${leaves}_net]
      new_clock_buffer $master clock_leaf_${leaves}_buffer $feed $output $end
      foreach sink $sinks {
        $sink disconnect
        $sink connect $output
      }
      utl::info FLW 940 [format "%s: %d sinks %.1f um away, now on a leaf buffer of their own fed from %s" \
        [$net getName] [llength $sinks] [expr {[manhattan $start $end] / double($dbu)}] [$feed getName]]
      incr leaves
    }
  }
  detailed_placement
  estimate_parasitics -placement
  utl::info FLW 941 "$leaves clock leaves split at a reach of $reach um"
}

# Port registers near the mean
#
# Port budgets count from the mean clock arrival at the port registers, and the
# plan holds each of them within 30 ps of it. The tree builder balances ungated
# leaves against the gated ones coarsely, and at the top the reorder buffer's
# ungated output registers at the east end of the spine came out 35.6 ps after
# the mean at SS. Each ungated leaf whose port registers lie further than the
# limit (ps, fast corner) from the mean hands them to a leaf buffer of its own
# beside them, fed from the nearest free-tree net that arrives at least a
# buffer's delay before the mean; delay buffers in front of it then bring them
# to the mean. Registers behind a clock gate stay on it.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"}]
}

proc port_registers {clock} {
  set sources {}
  foreach object [all_clocks] {
    lappend sources {*}[lmap source [get_property $object sources] {get_name $source}]
  }
  set found {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_name $port]
    if {[string match scan_* $name] || $name in $sources} {
      continue
    }
    lappend found {*}[get_fanout -from $port -endpoints_only -flat]
  }
  foreach port [get_ports -filter "direction == output"] {
    if {[string match scan_* [get_name $port]]} {
      continue
    }
    lappend found {*}[get_fanin -to $port -startpoints_only -flat]
  }

  set registers {}
  foreach pin $found {
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || ![is_register $inst]} {
      continue
    }
    set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {$clock_pin eq "" || [lsearch -exact [lmap object [get_property $clock_pin clocks] {get_name $object}] $clock] < 0} {
      continue
    }
    dict set registers [$inst getName] [$inst findITerm CLK]
  }
  return [dict values $registers]
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [fast_arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

proc balance_port_registers {buffer_cell delay_cell clock limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set delay_master [[ord::get_db] findMaster $delay_cell]
  set dbu [$block getDbUnitsPerMicron]
  set root [[$block findBTerm $clock] getNet]
  estimate_parasitics -placement

  # Feed points: the free tree, apart from the macros' own chains
  set drivers {}
  set free_nets [list [$root getName]]
  foreach driver [free_tree_nets $root] {
    lappend free_nets [[$driver getNet] getName]
    if {![string match macro_* [[$driver getInst] getName]]} {
      lappend drivers $driver
    }
  }

  set registers [port_registers $clock]
  set mean [mean_arrival $registers]
  set groups [dict create]
  foreach iterm $registers {
    set net [$iterm getNet]
    if {abs([fast_arrival $iterm] - $mean) > $limit && [$net getName] in $free_nets} {
      dict lappend groups [$net getName] $iterm
    }
  }
  utl::info FLW 942 [format "%d port registers, mean %.1f ps (fast); %d ungated leaves hold registers further than %.1f ps" \
    [llength $registers] $mean [dict size $groups] $limit]

  # A leaf buffer beside each group, fed from the nearest early enough net
  set entries {}
  set index 0
  dict for {name sinks} $groups {
    set place [centroid $sinks]
    set feed ""
    foreach driver $drivers {
      if {[fast_arrival $driver] > $mean - 2 * $limit} {
        continue
      }
      set length [manhattan $place [iterm_point $driver]]
      if {$feed eq "" || $length < [lindex $feed 0]} {
        set feed [list $length $driver]
      }
    }
    set output [new_clock_net port_leaf_${index}_net]
    set buffer [new_clock_buffer $master port_leaf_${index}_buffer [[lindex $feed 1] getNet] $output $place]
    foreach sink $sinks {
      $sink disconnect
      $sink connect $output
    }
    lappend entries [list $index $buffer $sinks $name]
    incr index
  }
  detailed_placement
  estimate_parasitics -placement

  # Delay buffers in front of each leaf buffer while they bring it nearer the mean
  foreach entry $entries {
    lassign $entry index buffer sinks name
    set place [iterm_point [$buffer findITerm A]]
    set source [[[$buffer findITerm A] getNet] getName]
    set added 0
    while {[mean_arrival $sinks] < $mean && $added < 10} {
      set before [expr {abs([mean_arrival $sinks] - $mean)}]
      set input [$buffer findITerm A]
      set feed [$input getNet]
      set delayed [new_clock_net port_leaf_${index}_delay_${added}_net]
      set delay [new_clock_buffer $delay_master port_leaf_${index}_delay_${added}_buffer $feed $delayed $place]
      $input disconnect
      $input connect $delayed
      estimate_parasitics -placement
      if {abs([mean_arrival $sinks] - $mean) >= $before} {
        $input disconnect
        $input connect $feed
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delayed
        estimate_parasitics -placement
        break
      }
      incr added
    }
    utl::info FLW 943 [format "%d port registers of %s on a leaf buffer fed from %s by %d delay buffers: %.1f ps (fast), mean %.1f ps" \
      [llength $sinks] $name $source $added [mean_arrival $sinks] $mean]
  }
  detailed_placement
  estimate_parasitics -placement

  set mean [mean_arrival $registers]
  set worst 0.0
  foreach iterm $registers {
    set worst [expr {max($worst, abs([fast_arrival $iterm] - $mean))}]
  }
  utl::info FLW 944 [format "port registers within %.1f ps of their mean %.1f ps (fast)" $worst $mean]
}
