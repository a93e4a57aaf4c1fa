# Self-test of the checks on bad inputs; each check must be seen to fail once.
#   ECO_DB   a routed database;  ECO_OUT  folder
# 1. round trip: every net's wire decoded and encoded again gives the same elements
# 2. connectivity: a net with one segment removed is reported as not joined
# 3. for compare_drc.py: writes bad.odb, where one net gets a segment over a neighbour's wire
source [file dirname [file normalize [info script]]]/eco_wire.tcl
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set out $::env(ECO_OUT)
file mkdir $out
set failures 0

# 1
set nets 0
set differ 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  incr nets
  set elements [eco_wire::elements $net]
  eco_wire::replace $net $elements
  if { [eco_wire::elements $net] ne $elements } {
    incr differ
  }
}
puts "round trip: $nets nets, $differ differ"
if { $differ } { incr failures }

# 2: the first net with three or more pins, and a segment whose removal leaves it open
set shown 0
foreach net [$block getNets] {
  if { $shown || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 3 } {
    continue
  }
  set elements [eco_wire::elements $net]
  set good [eco_wire::connectivity $net]
  for {set i 0} {$i < [llength $elements]} {incr i} {
    if { [lindex $elements $i 0] ne "seg" } {
      continue
    }
    set cut [lreplace $elements $i $i]
    set bad [eco_wire::connectivity_of $cut [eco_wire::terminals $net]]
    puts "connectivity of [$net getName]: intact joined [dict get $good joined] ($good); without element $i ([lindex $elements $i]) joined [dict get $bad joined] ($bad)"
    if { [dict get $good joined] != 1 || [dict get $bad joined] != 0 } {
      incr failures
    }
    set shown 1
    break
  }
}
if { !$shown } { incr failures }

# 3: a net's wire gets an M2 segment laid over a different net's M2 segment
set victim ""
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" || $victim ne "" } {
    continue
  }
  foreach element [eco_wire::elements $net] {
    if { [lindex $element 0] eq "seg" && [lindex $element 1] eq "M2" } {
      set victim [list $net $element]
      break
    }
  }
}
lassign $victim vnet velement
foreach net [$block getNets] {
  if { $net != $vnet && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] != "NULL" } {
    eco_wire::append $net [list $velement]
    puts "bad.odb: [$net getName] gets [list $velement] of [$vnet getName]"
    set file [open $out/bad_nets.txt w]
    puts $file [$net getName]
    close $file
    break
  }
}
write_db $out/bad.odb
puts "selftest failures: $failures"
if { $failures } { error "self-test failed" }
