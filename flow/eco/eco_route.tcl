# Detailed routing of an ECO on a routed block
#
# Only the nets whose wires the edits destroyed are routed anew; the router keeps the others. It
# can stop on a pin of an untouched net that lost its access point beside a new cell (DRT-1231),
# and it can leave violations on untouched nets. Those nets lose their wires too and the router
# runs again, for a few rounds.
#
# The clock nets lose their non-default rule (double spacing) while the router runs and get it
# back after. Loaded with its wires, revision a's slice gives the router 379 spacing violations
# (130 on M1, 249 on M2) before any edit, every one of them beside a clock net under the rule,
# where the route that made those wires ended clean. The wires keep the spacing they were routed
# with; only new wires beside them are held to the default spacing.

# Pins that the router found without an access point since the log position
proc eco_pins_without_access {log start} {
  set file [open $log r]
  seek $file $start
  set text [read $file]
  close $file
  return [regexp -all -inline -line {Pin (\S+) does not have access point} $text]
}

# Signal nets named in a violation of the router's report
proc eco_violation_nets {report} {
  global block
  set nets [dict create]
  if { ![file exists $report] } {
    return {}
  }
  set file [open $report r]
  set text [read $file]
  close $file
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source $sources {
      if { ![string match net:* $source] } {
        continue
      }
      set name [string map {\\ {}} [string range $source 4 end]]
      set net [$block findNet $name]
      if { $net == "NULL" } {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
      }
      if { $net != "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

proc eco_violation_count {report} {
  if { ![file exists $report] } {
    utl::error ECO 11 "the router wrote no report $report"
  }
  set file [open $report r]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

proc eco_reroute {nets reason} {
  global rerouted
  foreach net $nets {
    utl::info ECO 7 "routing [$net getName] again: $reason"
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}

# The detailed router routes only nets that have guides. A start read from a DEF has none, and the
# incremental global route gives guides only to the nets that the edits created or connected anew:
# a net that merely lost its wires, even with a pin disconnected and connected again, kept none, and
# the router left it open (sign-off's lvs: 11 nets open on the top of revision b). Nets without
# guides therefore keep their wires; the router's own repair passes may still move them.
proc eco_reroute_guided {nets reason} {
  set guided {}
  foreach net $nets {
    if { [llength [$net getGuides]] > 0 } {
      lappend guided $net
    } else {
      utl::info ECO 17 "[$net getName] keeps its wires: it has no guides"
    }
  }
  if { [llength $guided] == 0 } {
    utl::error ECO 18 "no net named by the router can be routed again ($reason)"
  }
  eco_reroute $guided $reason
}

proc eco_detailed_route {log report {iterations 10} {rounds 4}} {
  global block
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule != "NULL" } {
      lappend rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
  utl::info ECO 12 "[expr {[llength $rules] / 2}] nets routed without their non-default rule"
  eco_route_rounds $log $report $iterations $rounds
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
}

proc eco_route_rounds {log report iterations rounds} {
  global block
  for {set round 0} {$round < $rounds} {incr round} {
    set start [file size $log]
    file delete -force $report
    if { [catch {detailed_route -output_drc $report -verbose 1 -droute_end_iter $iterations} message] } {
      set nets {}
      foreach {line pin} [eco_pins_without_access $log $start] {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if { $inst == "NULL" } {
          continue
        }
        set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
        if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
          lappend nets [$iterm getNet]
        }
      }
      if { [llength $nets] == 0 } {
        error $message
      }
      eco_reroute_guided [lsort -unique $nets] "a pin without access point"
      continue
    }
    set count [eco_violation_count $report]
    if { $count == 0 } {
      return
    }
    # each round's report is kept, since the next round writes the report afresh
    file copy -force $report $report.round$round
    set nets [eco_violation_nets $report]
    if { [llength $nets] == 0 } {
      utl::error ECO 10 "$count violations left on no signal net; see $report"
    }
    eco_reroute_guided $nets "a violation after round $round"
  }
  utl::error ECO 8 "detailed routing left violations after $rounds rounds"
}
