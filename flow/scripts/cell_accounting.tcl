# Placed cells of a level's database by unit and by the flow step that made them, and where the
# hold buffers sit; exits 1 when a cell is left unclassified or the parts miss the total
#
#   CELLS_ODB=6_final.odb openroad -exit -no_init flow/scripts/cell_accounting.tcl
#
# Counted are the placed cells less fillers, decaps and macros. Flow cells are told by the name
# their maker gives them (leaf of the instance path) and must be cells with one signal input and
# one signal output. Design cells carry Yosys's cell or register names, or an instance name from the
# RTL; each belongs to the unit named by its path's first part (u_*), else to the level's own module.
# Spare cells (spare_cells.tcl) are told by their name, spare_*, and counted apart; a database
# without them gives no spare lines. Any other cell is unclassified. Sign-off's placed_cells and
# vt_count's logic cells are the counted cells less the taps and end caps.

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

# A line of key=value fields
proc report {label args} {
  puts [join [concat [list $label] [lmap {key value} $args {string cat $key = $value}]]]
}

proc ratio {part whole} {
  return [format %.2f [expr {$whole ? double($part) / $whole : 0}]]
}

# Leaf of an instance path: the part after the last unescaped slash
proc leaf_of {name} {
  return [lindex [regexp -all -inline {(?:[^/\\]|\\.)+} $name] end]
}

proc unit_of {name} {
  set first [lindex [split [plain $name] {/.}] 0]
  return [expr {[string match u_* $first] ? $first : "(level)"}]
}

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

# Flow cells by leaf name: category, part, pattern, maker
set ::flow_names {
  clock_tree tree      {^clkbuf_}                          "clock_tree_synthesis buffers"
  clock_tree dummy     {^clkload[0-9]+$}                   "clock_tree_synthesis dummy loads"
  clock_tree delay     {^delaybuf_[0-9]+_}                 "clock_tree_synthesis latency buffers"
  clock_tree macro     {^macro_clock_buffer_[0-9]+$}       "macro_clock.tcl SRAM clock buffers"
  clock_tree chain     {^macro_chain_[0-9]+_buffer_[0-9]+$} "macro_clock.tcl macro clock chains"
  clock_tree chain_delay {^macro_chain_[0-9]+_delay_[0-9]+_buffer$} "macro_clock.tcl chain delay buffers"
  clock_tree root_delay {^clock_delay_[0-9]+_buffer$}      "macro_clock.tcl register tree delay buffers"
  clock_tree leaf      {^clock_leaf_[0-9]+_buffer$}        "clock_leaves.tcl split leaf buffers"
  clock_tree port_leaf {^port_leaf_[0-9]+_buffer$}         "clock_leaves.tcl port register leaf buffers"
  clock_tree port_leaf_delay {^port_leaf_[0-9]+_delay_[0-9]+_buffer$} "clock_leaves.tcl port leaf delay buffers"
  hold       hold      {^hold[0-9]+$}                      "repair_timing -hold"
  repair     input     {^input[0-9]+$}                     "buffer_ports input buffers"
  repair     output    {^output[0-9]+$}                    "buffer_ports output buffers"
  repair     place     {^place[0-9]+$}                     "repair_design in timing-driven global placement"
  repair     wire      {^wire[0-9]+$}                      "repair_design long wires"
  repair     load_slew {^load_slew[0-9]+$}                 "repair_design slew"
  repair     max_cap   {^max_cap[0-9]+$}                   "repair_design capacitance"
  repair     fanout    {^fanout[0-9]+$}                    "repair_design fanout"
  repair     rebuffer  {^rebuffer[0-9]+$}                  "repair_timing rebuffering"
  repair     split     {^split[0-9]+$}                     "repair_timing load splitting"
  scan       driver    {^scan_out_[0-9]+_driver$}          "scan_stitch.tcl scan output drivers"
}

proc classify {inst} {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match spare_* [$inst getName]]} {
    if {$type in {CORE_TIEHIGH CORE_TIELOW}} {
      return {spare tie}
    }
    return [list spare [expr {[$master isSequential] ? "flop" : "gate"}]]
  }
  if {$type eq "CORE_WELLTAP" || [$master isEndCap]} {
    return [list tap [expr {[string match PHY_EDGE_ROW* [$inst getName]] ? "end_cap" : "tap"}]]
  }
  if {$type in {CORE_TIEHIGH CORE_TIELOW}} {
    return [list tie [string tolower [string range $type 5 end]]]
  }
  set leaf [leaf_of [$inst getName]]
  foreach {category part pattern maker} $::flow_names {
    if {[regexp -- $pattern $leaf]} {
      if {![is_repeater $master]} {
        error "[plain [$inst getName]] is named like $maker but is a [$master getName]"
      }
      return [list $category $part]
    }
  }
  # Design cells carry Yosys's names or an instance name from the RTL
  if {$type eq "CORE" && ([regexp {^_[0-9]+_$|\$_} $leaf] || [regexp {(^|\.)u_[a-z0-9_]+$} [plain $leaf]])} {
    return [list unit [unit_of [$inst getName]]]
  }
  return {}
}

proc count_cells {block} {
  set ::counts {}
  set ::masters {}
  set apart {}
  set counted 0
  set unplaced 0
  set unclassified {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
      incr unplaced
    }
    if {[$master isBlock]} {
      dict incr apart macros
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      dict incr apart [expr {[string match DECAP* [$master getName]] ? "decaps" : "fillers"}]
      continue
    }
    incr counted
    set class [classify $inst]
    if {![llength $class]} {
      lappend unclassified [plain [$inst getName]]
      continue
    }
    dict incr ::counts $class
    dict incr ::masters "[lindex $class 0] [$master getName]"
  }
  if {$unplaced} {
    error "$unplaced instances are not placed"
  }
  if {[llength $unclassified]} {
    error "[llength $unclassified] cells unclassified, first [lrange $unclassified 0 4]"
  }
  set total [llength [$block getInsts]]
  foreach kind {macros fillers decaps} {
    dict incr apart $kind 0
  }
  puts [format "instances total=%d macros=%d fillers=%d decaps=%d counted=%d" $total \
    [dict get $apart macros] [dict get $apart fillers] [dict get $apart decaps] $counted]
  return [expr {$total - [tcl::mathop::+ {*}[dict values $apart]]}]
}

proc category_total {category} {
  set sum 0
  dict for {key number} $::counts {
    if {[lindex $key 0] eq $category} {
      incr sum $number
    }
  }
  return $sum
}

proc report_counts {counted} {
  set units [lmap key [dict keys $::counts] {expr {[lindex $key 0] eq "unit" ? [lindex $key 1] : [continue]}}]
  foreach unit [lsort -dictionary $units] {
    puts "cells unit $unit [dict get $::counts [list unit $unit]]"
  }
  set categories {clock_tree hold repair scan tie tap}
  if {[category_total spare]} {
    lappend categories spare
  }
  foreach category $categories {
    puts "cells $category [category_total $category]"
    foreach {name part pattern maker} $::flow_names {
      if {$name eq $category && [dict exists $::counts [list $category $part]]} {
        puts "cells $category.$part [dict get $::counts [list $category $part]] pattern=$pattern ($maker)"
      }
    }
    foreach key [lsort [dict keys $::counts]] {
      if {[lindex $key 0] eq $category && $category in {tie tap spare}} {
        puts "cells $category.[lindex $key 1] [dict get $::counts $key]"
      }
    }
    set types {}
    dict for {key number} $::masters {
      if {[lindex $key 0] eq $category} {
        lappend types [lindex $key 1]:$number
      }
    }
    puts "cell_types $category [join [lsort $types] ,]"
  }

  # The parts against the instances less those set apart
  set sum [tcl::mathop::+ 0 {*}[dict values $::counts]]
  if {$sum != $counted} {
    error "parts add up to $sum, not the $counted counted cells"
  }
  set taps [category_total tap]
  puts "total counted=$counted parts=$sum"
  puts "figure placed_cells=[expr {$counted - $taps}] (counted less taps and end caps:\
    sign-off placed_cells, vt_count logic cells)"
  puts "figure design_cells=[category_total unit] (unit cells: neither flow buffers, ties nor taps)"
  if {[category_total spare]} {
    puts "figure spare_cells=[category_total spare] (spare_* cells, in placed_cells, not in design_cells)"
  }
}

# Hold buffers: chains, what drives them and what they serve

proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [leaf_of [$inst getName]]]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc bus_of {name} {
  regsub {\[[0-9]+\]$} [plain $name] {} bus
  return $bus
}

proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return "macro([unit_of [$inst getName]]:[$master getName]:[bus_of [[$iterm getMTerm] getName]])"
  }
  if {[$master isSequential]} {
    return "register([unit_of [$inst getName]]:[[$iterm getMTerm] getName])"
  }
  return "logic([unit_of [$inst getName]])"
}

# Source of a chain: back through other repeaters to a port or a cell
proc chain_source {hold} {
  set net [[input_of $hold] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port "input_port([bus_of [$bterm getName]])"]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none undriven]
    }
    set inst [$driver getInst]
    if {[is_hold $inst]} {
      return [list hold [plain [$inst getName]]]
    }
    if {![is_repeater [$inst getMaster]]} {
      return [list cell [pin_kind $driver]]
    }
    set net [[input_of $inst] getNet]
  }
  return [list none undriven]
}

# Endpoints of a chain with the hold buffers on the way to each
proc chain_ends {hold} {
  set ends {}
  set buffers [list $hold]
  set pending [list [list [[output_of $hold] getNet] 1]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list "output_port([bus_of [$bterm getName]])" $depth]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_hold $inst]} {
        lappend buffers $inst
        lappend pending [list [[output_of $inst] getNet] [expr {$depth + 1}]]
      } elseif {[is_repeater [$inst getMaster]] && [[output_of $inst] getNet] ne "NULL"} {
        lappend pending [list [[output_of $inst] getNet] $depth]
      } else {
        lappend ends [list [pin_kind $iterm] $depth]
      }
    }
  }
  return [list $buffers $ends]
}

# Coarse kinds: input_port, output_port, register_PIN (D, SI, SE, QN), macro_MASTER, logic
proc coarse {kind} {
  if {[regexp {^register\(.*:([A-Z]+)\)$} $kind -> pin]} {
    return register_$pin
  }
  if {[regexp {^macro\([^:]*:([^:]+):} $kind -> master]} {
    return macro_$master
  }
  return [lindex [split $kind (] 0]
}

proc report_holds {block} {
  set holds [lmap inst [$block getInsts] {expr {[is_hold $inst] ? $inst : [continue]}}]
  if {![llength $holds]} {
    report hold buffers 0
    return
  }
  set chains 0
  set on_chains 0
  set paths {}
  set groups {}
  set summary {}
  foreach hold $holds {
    lassign [chain_source $hold] kind source
    if {$kind eq "hold"} {
      continue
    }
    incr chains
    lassign [chain_ends $hold] buffers ends
    incr on_chains [llength $buffers]
    set sinks [lsort -unique [lmap end $ends {lindex $end 0}]]
    set depths [lmap end $ends {lindex $end 1}]
    lappend paths {*}$depths
    set entry [list [llength $buffers] [llength $ends] [tcl::mathop::+ 0 {*}$depths]]
    dict lappend groups "$source [join $sinks +]" $entry
    dict lappend summary "[coarse $source] [join [lsort -unique [lmap sink $sinks {coarse $sink}]] +]" $entry
  }
  if {$on_chains != [llength $holds]} {
    error "hold chains hold $on_chains buffers of [llength $holds]"
  }
  report hold buffers [llength $holds] chains $chains buffers_per_chain [ratio [llength $holds] $chains] \
    endpoints [llength $paths] buffers_to_endpoint_mean [ratio [tcl::mathop::+ 0 {*}$paths] [llength $paths]] \
    max [tcl::mathfunc::max 0 {*}$paths]
  set units {}
  foreach hold $holds {
    dict incr units [unit_of [$hold getName]]
  }
  dict for {unit number} $units {
    report hold_in unit $unit buffers $number
  }
  report_hold_groups hold_summary $summary
  report_hold_groups hold_serves $groups
}

# One line for each source and set of sinks, most buffers first
proc report_hold_groups {label groups} {
  set rows {}
  dict for {key entries} $groups {
    set buffers [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]]
    set ends [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]]
    set depth [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]]
    lappend rows [list $buffers $key [llength $entries] $ends [ratio $depth $ends]]
  }
  foreach row [lsort -integer -decreasing -index 0 $rows] {
    lassign $row buffers key count ends mean
    lassign $key source sinks
    report $label source $source sinks $sinks buffers $buffers chains $count \
      buffers_per_chain [ratio $buffers $count] endpoints $ends buffers_to_endpoint_mean $mean
  }
}

proc account {} {
  puts "# generated by [info script] from [relative $::env(CELLS_ODB)]"
  read_db $::env(CELLS_ODB)
  set block [ord::get_db_block]
  report_counts [count_cells $block]
  report_holds $block
}

if {[catch {account} message]} {
  puts "FAIL: $message"
  exit 1
}
exit 0
