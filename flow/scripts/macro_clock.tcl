# SRAM clock pins off the tree builder's macro tree
#
# The tree builder gives macros a tree of their own and then balances it
# against the registers' tree by its idea of the macros' insertion delay,
# which the SRAM views do not have: the SRAMs came out clocked far from their
# flops. They are taken off the clock before the tree is built and each is
# then driven from the register tree by a buffer of its own, fed from the
# tree level whose arrival lies closest to the flops' mean less an early
# offset (MACRO_CLOCK_EARLY, ps): an early SRAM clock gives its 50 ps input
# hold for free and its long clock-to-output more of the cycle.

proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Before the tree: remember each clock pin's net and take the pin off it
proc detach_macro_clocks {} {
  set ::macro_clock_nets {}
  foreach iterm [macro_clock_pins] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::macro_clock_nets [list $iterm [$net getName]]
    $iterm disconnect
  }
  utl::info FLW 930 "Took [llength $::macro_clock_nets] macro clock pins off the clock before the tree"
}

proc is_clock_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc fast_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_min_rise]
}

# Nets of the free tree: from the clock port through buffers only, so that no
# clock gate or inversion lies between the port and an SRAM
proc free_tree_nets {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_clock_buffer [$iterm getInst]]} {
        continue
      }
      set output [[$iterm getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found $output
        lappend pending [$output getNet]
      }
    }
  }
  return $found
}

proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set arrival [fast_arrival $clock]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

proc distance {iterm_a iterm_b} {
  set a [$iterm_a getBBox]
  set b [$iterm_b getBBox]
  return [expr {abs([$a xCenter] - [$b xCenter]) + abs([$a yCenter] - [$b yCenter])}]
}

proc nearest_driver {drivers iterm target feed_delay} {
  set best ""
  foreach driver $drivers {
    set error [expr {abs([fast_arrival $driver] + $feed_delay - $target)}]
    set cost [expr {round($error / 10.0) * 1e9 + [distance $driver $iterm]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $driver]
    }
  }
  return [lindex $best 1]
}

proc feed_from {buffer driver} {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [$driver getNet]
  set box [$driver getBBox]
  $buffer setLocation [$box xCenter] [$box yCenter]
  $buffer setPlacementStatus PLACED
}

# After the tree: one buffer for each SRAM clock, fed from the free-tree net
# whose arrival at the fast corner (where the 50 ps hold binds) is nearest
# the target, the nearer driver winning among those within 10 ps. The first
# pass guesses the buffer and wire delay; the second uses the measured one.
proc attach_macro_clocks {buffer_cell early} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set root [$block findNet [lindex $::macro_clock_nets 0 1]]
  estimate_parasitics -placement
  set drivers [free_tree_nets $root]
  set target [expr {[mean_register_arrival] - $early}]

  set buffers {}
  foreach entry $::macro_clock_nets {
    set iterm [lindex $entry 0]
    set index [llength $buffers]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $master macro_clock_buffer_$index]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    feed_from $buffer [nearest_driver $drivers $iterm $target 15.0]
    lappend buffers $buffer
  }
  detailed_placement
  estimate_parasitics -placement

  set first {}
  foreach entry $::macro_clock_nets buffer $buffers {
    set iterm [lindex $entry 0]
    set input [$buffer findITerm A]
    set feed_delay [expr {[fast_arrival $iterm] - [fast_arrival $input]}]
    lappend first [list [$input getNet] [expr {abs([fast_arrival $iterm] - $target)}]]
    feed_from $buffer [nearest_driver $drivers $iterm $target $feed_delay]
  }
  detailed_placement
  estimate_parasitics -placement

  # A farther driver has a longer wire than measured: keep the first choice where it was closer
  foreach entry $::macro_clock_nets buffer $buffers choice $first {
    lassign $choice net error
    if {abs([fast_arrival [lindex $entry 0]] - $target) > $error} {
      feed_from $buffer [$net getFirstOutput]
    }
  }
  detailed_placement
  estimate_parasitics -placement

  foreach entry $::macro_clock_nets buffer $buffers {
    set iterm [lindex $entry 0]
    utl::info FLW 932 [format "%s clock from %s at %.1f ps (fast), target %.1f ps" \
      [[$iterm getInst] getName] [[[$buffer findITerm A] getNet] getName] [fast_arrival $iterm] $target]
  }
}
