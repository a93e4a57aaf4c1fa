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
