# Seen-to-fail run of the spare cell check (check_spares.tcl): on a database with spare cells whose
# chains are stitched (a level's 6_final.odb, or its placed database), the check must pass as read
# and fail, naming the cell, once a spare gate's input is moved off its tie net, once a spare gate's
# output drives a load, once a spare flop is taken off its chain, once a spare flop is clocked behind
# a clock gate and once a spare gate's supply pin is left open; each change is undone before the
# next, and the check must pass again at the end.
#   SPARES_ODB=6_final.odb openroad -exit -no_init tests/spares/broken_spare_fails.tcl
set ::check_spares_procedures_only 1
source [file join [file dirname [info script]] .. .. flow scripts check_spares.tcl]
read_db $::env(SPARES_ODB)
set block [ord::get_db_block]

proc first_spare {block class} {
  foreach inst [$block getInsts] {
    if {[spares_is_spare $inst] && [spares_class $inst] eq $class} {
      return $inst
    }
  }
  error "no spare $class in the database"
}

proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no input"
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# Spare gates are dont_touch, which odb enforces on connections; an ECO
# lifts it for the gates it uses
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$net eq "NULL"} {
    $iterm disconnect
  } else {
    $iterm connect $net
  }
  $inst setDoNotTouch $kept
}

# Violations that name the instance
proc violations_of {block inst} {
  set violations [lindex [spares_find $block] 3]
  return [lmap text $violations {expr {[string match "[$inst getName]: *" $text] ? $text : [continue]}}]
}

set misses {}
set before [lindex [spares_find $block] 3]
puts "as read: [llength $before] violations"
if {[llength $before]} {
  error "the check fails on the database as read: [lindex $before 0]"
}

# A spare gate's input on the scan enable net
set gate [first_spare $block gate]
set input [first_input $gate]
set tie_net [$input getNet]
reconnect $input [[$block findBTerm [spares_setting SCAN_ENABLE scan_en]] getNet]
set found [violations_of $block $gate]
puts "input of [$gate getName] on the scan enable net: [llength $found] violations [lindex $found 0]"
if {![llength $found]} {
  lappend misses "gate input off its tie net"
}
reconnect $input $tie_net

# A spare gate's output driving another spare gate's input
set other [lindex [lmap inst [$block getInsts] {
  expr {[spares_is_spare $inst] && [spares_class $inst] eq "gate" && $inst ne $gate ? $inst : [continue]}
}] 0]
set load [first_input $other]
set load_net [$load getNet]
set net [odb::dbNet_create $block spare_test_load]
reconnect [output_of $gate] $net
reconnect $load $net
set found [violations_of $block $gate]
puts "output of [$gate getName] loaded by [$other getName]: [llength $found] violations [lindex $found 0]"
if {![llength $found]} {
  lappend misses "gate output loaded"
}
reconnect [output_of $gate] NULL
reconnect $load $load_net
odb::dbNet_destroy $net

# A spare flop off its chain: its scan input left open
set flop [first_spare $block flop]
set scan_input [$flop findITerm SI]
set chain_net [$scan_input getNet]
reconnect $scan_input NULL
set found [violations_of $block $flop]
puts "scan input of [$flop getName] open: [llength $found] violations [lindex $found 0]"
if {![llength $found]} {
  lappend misses "flop off its chain"
}
reconnect $scan_input $chain_net

# A spare flop clocked behind a clock gate
set gated NULL
foreach inst [$block getInsts] {
  set gate_output [$inst findITerm GCLK]
  if {$gate_output ne "NULL" && [$gate_output getNet] ne "NULL"} {
    set gated [$gate_output getNet]
    break
  }
}
if {$gated eq "NULL"} {
  error "no clock gate in the database"
}
set clock_pin [$flop findITerm CLK]
set clock_net [$clock_pin getNet]
reconnect $clock_pin $gated
set found [violations_of $block $flop]
puts "clock of [$flop getName] on [$gated getName]: [llength $found] violations [lindex $found 0]"
if {![llength $found]} {
  lappend misses "flop behind a clock gate"
}
reconnect $clock_pin $clock_net

# A spare gate's supply pin on no net
set supply [$gate findITerm VDD]
set supply_net [$supply getNet]
reconnect $supply NULL
set found [violations_of $block $gate]
puts "supply of [$gate getName] open: [llength $found] violations [lindex $found 0]"
if {![llength $found]} {
  lappend misses "gate supply open"
}
reconnect $supply $supply_net

set after [lindex [spares_find $block] 3]
puts "restored: [llength $after] violations"
if {[llength $after]} {
  lappend misses "restored database fails: [lindex $after 0]"
}
if {[llength $misses]} {
  error "the check missed: [join $misses {; }]"
}
puts "PASS: the check fails on each broken spare cell and passes on the database as read"
