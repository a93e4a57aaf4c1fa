# One session of the hand-off views (flow/scripts/handoff.py sets the environment):
#   HANDOFF_TASK=extract  parasitics and netlist of the final layout
#   HANDOFF_TASK=corner   Liberty and clock latency at one corner, and the abstract with HANDOFF_ABSTRACT=1
#   HANDOFF_TASK=sdc      one mode's SDC resolved against the layout, every corner loaded
# Liberty needs a session of its own for each corner: with several corners loaded the fast view
# takes the slow clock-to-output.
set task $::env(HANDOFF_TASK)
set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
set corners $::env(HANDOFF_CORNERS)
set roles {SS slow TT typical FF fast}
file mkdir $out $work
suppress_message STA 1212

# Libraries of every corner of the session, from HANDOFF_LIBS_<corner>
proc read_libraries {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach library $::env(HANDOFF_LIBS_$corner) {
        read_liberty -corner $corner $library
      }
    }
  } else {
    foreach library $::env(HANDOFF_LIBS_[lindex $corners 0]) {
      read_liberty $library
    }
  }
}

# Sign-off writes its SPEF with its own hierarchy divider, since the flat instance names hold '/'
proc read_parasitics {corner} {
  set spef $::env(HANDOFF_SPEF_$corner)
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  if {[llength $::corners] > 1} {
    read_spef -corner $corner $spef
  } else {
    read_spef $spef
  }
  sta::set_path_divider /
}

# A copy of the SDC without set_driving_cell: write_timing_model would count the clock port's
# driver into every arc, and the integrator times the drivers of its own nets
proc undriven_sdc {sdc} {
  set file [open $sdc]
  set lines [split [read $file] \n]
  close $file
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
  if {[lsearch -regexp $kept {set_driving_cell}] >= 0} {
    error "$sdc sets a driving cell in a form that the hand-off can't leave out"
  }
  set copy $::work/[file tail $sdc]
  set file [open $copy w]
  puts -nonewline $file [join $kept \n]
  close $file
  return $copy
}

# Clocks propagate once the tree is built, so that the SDC's budgets count from the mean
# register arrival (the sign-off helper reads this flag)
proc read_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
}

# write_sdc states no units, so the written file says them. Every corner's library holds the
# SRAMs, so a derate on their cells comes out once for each corner; the repeats are dropped.
proc units_and_single_derates {sdc} {
  set file [open $sdc]
  set lines [split [read -nonewline $file] \n]
  close $file
  set kept {}
  set seen {}
  foreach line $lines {
    if {[string match "set_timing_derate *" $line]} {
      if {[dict exists $seen $line]} {
        continue
      }
      dict set seen $line 1
    }
    lappend kept $line
    if {[string match "current_design *" $line]} {
      lappend kept "set_units -time ps -capacitance fF"
    }
  }
  set file [open $sdc w]
  puts $file [join $kept \n]
  close $file
}

# A supply net without a pin of its own (the top's grid) would go into the abstract with every
# shape of its grid as a pin; its pin is the straps on its highest layer, where the grid above
# lands. Made in this session only, for the abstract.
proc supply_pins {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND} || [llength [$net getBTerms]]} {
      continue
    }
    set straps {}
    set top -1
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $top} {
          set top [$layer getRoutingLevel]
          set straps {}
        }
        if {[$layer getRoutingLevel] == $top} {
          lappend straps $box
        }
      }
    }
    if {![llength $straps]} {
      error "supply net [$net getName] has no straps"
    }
    set term [odb::dbBTerm_create $net [$net getName]]
    $term setSigType [$net getSigType]
    $term setIoType INOUT
    set pin [odb::dbBPin_create $term]
    foreach box $straps {
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    $pin setPlacementStatus FIRM
    puts "supply pin [$net getName]: [llength $straps] straps on [[[lindex $straps 0] getTechLayer] getName]"
  }
}

read_libraries $corners
read_db $::env(HANDOFF_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

if {$task eq "extract"} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(HANDOFF_SPEF_[lindex $corners 0])
  # Fillers, taps and decaps have no signal pin and stay out of the netlist, as in sign-off's
  set physical {}
  set seen {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[dict exists $seen [$master getName]]} {
      continue
    }
    dict set seen [$master getName] 1
    set signals 0
    foreach term [$master getMTerms] {
      incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
} elseif {$task eq "corner"} {
  set corner [lindex $corners 0]
  set role [dict get $roles $corner]
  read_constraints [undriven_sdc $::env(HANDOFF_SDC)]
  read_parasitics $corner
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${level}_$role $out/${level}_$role.lib

  # Mean clock arrival at the level's registers from each clock port (ps), macros left out
  set latency [open $out/${level}_$role.latency w]
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    puts $latency [format "%s %.1f" $clock [mean_clock_arrival $clock]]
  }
  close $latency

  # The abstract blocks every layer that the level uses over its whole outline, so that a level
  # above routes across it only on the layers above
  if {$::env(HANDOFF_ABSTRACT) eq "1"} {
    supply_pins
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
  }
} elseif {$task eq "sdc"} {
  # The parasitics come first, so that the reference register of the port budgets is the one
  # nearest the mean arrival at every corner of the layout
  foreach corner $corners {
    read_parasitics $corner
  }
  read_constraints $::env(HANDOFF_SDC)
  set_cmd_units -time ps -capacitance fF
  write_sdc -no_timestamp -digits 3 $::env(HANDOFF_SDC_OUT)
  units_and_single_derates $::env(HANDOFF_SDC_OUT)
} else {
  error "unknown HANDOFF_TASK $task"
}
