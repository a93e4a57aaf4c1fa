# Apply metal-only connection edits to a routed database, with branches routed by eco_branch.tcl
#
# Only odb edits: each edited pin leaves its old net, whose wire is trimmed back to the branch
# point; it joins its new net, whose wire gets the branch appended (dbWireEncoder append, so the
# encoding of the existing shapes stays as it was). No router runs here, so no other net can move.
# Checks (each failure stops the script after the report is written):
#   - every other net's wire elements are the same as before;
#   - a target net keeps all its elements and gains exactly its branch; an old net only loses;
#   - every edited net is joined (its wire is one group and touches all its pins), and an old
#     net's metal no longer touches the pin that left it;
#   - the added shapes lie on the layers of the run.
# The DRC check of the result is eco_check.tcl, run on the written database.
#
# Environment:
#   ECO_DB        routed database (read only)
#   ECO_EDITS     edit list (eco_edits.tcl), the one given to eco_branch.tcl
#   ECO_BRANCHES  branches.tcl written by eco_branch.tcl
#   ECO_LAYERS    the routing layers of the run, bottom and top
#   ECO_OUT       folder for eco.odb, eco.def, start.def and eco_checks.txt

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/eco_wire.tcl
source $script_dir/eco_digest.tcl
source $script_dir/eco_edits.tcl

set out $::env(ECO_OUT)
file mkdir $out
lassign $::env(ECO_LAYERS) bottom top
read_db $::env(ECO_DB)
set tech [[ord::get_db] getTech]
set block [ord::get_db_block]
source $::env(ECO_BRANCHES)

set log [open $out/eco_checks.txt w]
proc note {text} {
  global log
  puts $log $text
  puts $text
}
set failures 0
proc fail {text} {
  global failures
  note "FAIL: $text"
  incr failures
}

# the layers a branch may use: the routing layers of the run and the pin layer below them
set allowed {}
set layer [[[$tech findLayer $bottom] getLowerLayer] getLowerLayer]
while { $layer != "NULL" } {
  lappend allowed [$layer getName]
  if { [$layer getName] eq $top } {
    break
  }
  set layer [$layer getUpperLayer]
}
note "layers of the run: [join $allowed {, }]"

write_def $out/start.def
set before [eco_digest_all]
set start [clock milliseconds]

set edits [eco_edits_read $::env(ECO_EDITS)]
set edited {}
set branch_of [dict create]
foreach branch $eco_branches {
  lassign $branch pin target elements
  dict set branch_of $pin $elements
}
set left {}
foreach edit $edits {
  lassign $edit pin target
  set iterm [eco_edits_iterm $pin]
  set result [eco_edits_disconnect $iterm]
  set old [dict get $result net]
  if { $old != "NULL" } {
    lappend edited [$old getName]
    lappend left [list $old $iterm]
  }
  note "edit $pin: left [expr {$old == "NULL" ? "no net" : [$old getName]}]: [dict get $result removed] elements removed, [dict get $result shortened] shortened"
  if { $target eq "-" } {
    continue
  }
  if { ![dict exists $branch_of $pin] } {
    fail "no branch for $pin in $::env(ECO_BRANCHES)"
    continue
  }
  set net [eco_edits_find Net $target]
  $iterm connect $net
  set elements [dict get $branch_of $pin]
  eco_wire::append $net $elements
  lappend edited [$net getName]
  note "edit $pin: joined [$net getName] with a branch of [llength $elements] elements"
  foreach element $elements {
    foreach box [eco_wire::boxes $element] {
      if { [lindex $box 0] ni $allowed } {
        fail "branch of $pin has a shape on [lindex $box 0]"
      }
    }
  }
}
note "edit seconds: [expr {([clock milliseconds] - $start) / 1000.0}]"

# other nets unchanged; edited nets keep or lose only what they should
set after [eco_digest_all]
set edited [lsort -unique $edited]
set comparison [eco_digest_compare $before $after $edited]
note "other nets with changed wires: [llength [dict get $comparison changed]] of [expr {[dict size $after] - [llength $edited]}]"
if { [llength [dict get $comparison changed]] } {
  fail "other nets changed: [lrange [dict get $comparison changed] 0 9]"
}
set targets {}
foreach edit $edits {
  lassign $edit pin target
  if { $target ne "-" } {
    lappend targets [[eco_edits_find Net $target] getName]
  }
}
foreach name $edited {
  set detail [dict get $comparison detail $name]
  note "net $name: [dict get $detail old] elements before, [dict get $detail kept] kept, [dict get $detail removed] removed, [dict get $detail added] added"
  set net [$block findNet $name]
  set connectivity [eco_wire::connectivity $net]
  note "net $name: [dict get $connectivity reached] of [dict get $connectivity pins] pins reached, [dict get $connectivity groups] group(s)"
  if { ![dict get $connectivity joined] } {
    fail "net $name is not joined: missing [dict get $connectivity missing]"
  }
  if { $name in $targets && [dict get $detail removed] } {
    fail "target net $name lost elements"
  }
}
foreach pair $left {
  lassign $pair old iterm
  if { [eco_wire::touches_pin $old $iterm] } {
    fail "[$old getName] still touches [eco_edits_pin_name $iterm]"
  }
}

write_db $out/eco.odb
write_def $out/eco.def
set file [open $out/edited_nets.txt w]
puts $file [join $edited \n]
close $file
note "failures: $failures"
close $log
if { $failures } {
  error "the edits failed their checks; see $out/eco_checks.txt"
}
