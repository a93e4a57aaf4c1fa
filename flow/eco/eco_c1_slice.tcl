# Revision c1 of the slice as a metal-only ECO on revision c's routed database, in two sessions of
# the flow's run target (flow/eco/eco_c1.mk, make eco-c1-slice):
#
#   ECO_STEP=patch  the edits applied (eco_c1_edits.tcl) and the wires of the edited nets made ready
#                   for routing; writes patched.def and route_nets.txt for eco_c1_route.tcl
#   ECO_STEP=apply  the same edits on a fresh read of the start database, the routed wires
#                   (routed.tcl from eco_c1_route.tcl) put on their nets, the checks, and the
#                   results: 6_final.odb, 6_final.def, 6_final.v
#
# Both steps run eco_c1_patch on the start database, which gives the same database in both.
# The edited nets are treated by what the edits do to them:
#   - a net that only loses pins keeps its wire less the whole elements that served only those
#     pins (eco_wire::trim); it is routed again in full if trimming had to cut a segment back or
#     the trimmed wire does not join its pins, and loses its wire when it is left with one pin;
#   - a net that gains a pin, and a new net, lose their wires and are routed in full.
# No other net's wire is touched: the apply step checks that (with the DEF comparison after it,
# compare_def.py), that every edited net's wire reaches every pin of the net as one connected
# group, that no pin that left a net is still touched by that net's metal, and that the new shapes
# lie on the layers of the run. Each failed check is written to the report and stops the step.
#
# Environment:
#   ECO_STEP         patch or apply
#   ECO_START        revision c's 6_final.odb
#   ECO_EDITS_FILE   the edit list (flow/eco/eco_c1_slice.edits)
#   ECO_OUT          work folder of the stage
#   ECO_LAYERS       routing layers of the run, bottom and top, for example "M2 M3"
#   ECO_ROUTED       (apply) routed.tcl written by eco_c1_route.tcl
#   ECO_RESULTS      (apply) folder for 6_final.odb, 6_final.def and 6_final.v

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
set script_dir [file dirname [file normalize [info script]]]
source $script_dir/eco_c1_edits.tcl
source $script_dir/route/eco_wire.tcl

set step $::env(ECO_STEP)
set out $::env(ECO_OUT)
file mkdir $out
lassign $::env(ECO_LAYERS) bottom top

read_db $::env(ECO_START)
set tech [[ord::get_db] getTech]
set block [ord::get_db_block]

set log [open $out/eco_c1_$step.txt w]
proc note {text} {
  global log
  puts $log $text
  flush $log
  puts $text
}
set failures 0
proc fail {text} {
  global failures
  note "FAIL: $text"
  incr failures
}

proc eco_c1_iterm {pin} {
  set split [string last / $pin]
  set inst [eco_c1_inst [string range $pin 0 [expr {$split - 1}]]]
  return [$inst findITerm [string range $pin [expr {$split + 1}] end]]
}

# Layers, bottom to top (metal and cut), from the pin layer below the bottom routing layer to the
# top routing layer: the new shapes must lie on these
proc eco_c1_allowed_layers {} {
  global tech bottom top
  set names {}
  set layer [[[$tech findLayer $bottom] getLowerLayer] getLowerLayer]
  while { $layer != "NULL" } {
    lappend names [$layer getName]
    if { [$layer getName] eq $top } {
      return $names
    }
    set layer [$layer getUpperLayer]
  }
  error "no layer $top above $bottom"
}

# The edits and the wires made ready for routing. Returns a dict: result (eco_c1_apply's), route
# (names of the nets to route), left (pairs of the old net's name and the pin that left it), before
# (the element lists of the edited nets before the edits, by name).
proc eco_c1_patch {} {
  global block
  set edits [eco_c1_read $::env(ECO_EDITS_FILE)]
  # the wires of the nets that will lose pins, trimmed while the pins are still on them: the
  # shapes that serve only the leaving pin go, and the pieces left dangling behind them
  set before [dict create]
  set cut [dict create]
  set left {}
  foreach edit $edits {
    set iterm [eco_c1_iterm [lindex $edit 0]]
    if { $iterm == "NULL" } {
      # eco_c1_apply stops on it with its message
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    if { ![dict exists $before [$net getName]] } {
      dict set before [$net getName] [eco_wire::elements $net]
    }
    set trim [eco_wire::trim $net $iterm]
    eco_wire::replace $net [dict get $trim elements]
    if { [dict get $trim shortened] } {
      dict set cut [$net getName] 1
    }
    lappend left [list [$net getName] [lindex $edit 0]]
    note "trim [$net getName] for [lindex $edit 0]: [dict get $trim removed] elements removed, [dict get $trim shortened] shortened"
  }
  set result [eco_c1_apply $edits]
  eco_c1_check $result
  foreach name [concat [dict get $result tapped] [dict get $result new]] {
    if { ![dict exists $before $name] } {
      dict set before $name [eco_wire::elements [eco_c1_net $name]]
    }
  }
  # nets that gain a pin and new nets are routed in full
  set route [lsort -unique [concat [dict get $result tapped] [dict get $result new]]]
  # a net that only lost pins is routed again when its trimmed wire no longer joins its pins or
  # still touches a pin that left it
  foreach name [dict get $result old] {
    if { $name in $route } {
      continue
    }
    set net [eco_c1_net $name]
    # a net left with one pin needs no wire: a stub left on it would only break the minimum area
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      note "net $name: one pin left, wire removed"
      continue
    }
    # a segment cut back ends where no router checked its end against its neighbours (in the
    # slice, a cut-back M2 end broke the corner spacing to another net): such a net is routed again
    if { [dict exists $cut $name] } {
      note "net $name: trimming cut a segment back; routed in full"
      lappend route $name
      continue
    }
    set connectivity [eco_wire::connectivity $net]
    set touching {}
    foreach pair $left {
      lassign $pair old pin
      if { $old eq $name && [eco_wire::touches_pin $net [eco_c1_iterm $pin]] } {
        lappend touching $pin
      }
    }
    if { ![dict get $connectivity joined] || [llength $touching] } {
      note "net $name: trimmed wire joined [dict get $connectivity joined], touches left pins: $touching; routed in full"
      lappend route $name
    } else {
      note "net $name: trimmed wire kept ([dict get $connectivity reached] of [dict get $connectivity pins] pins reached)"
    }
  }
  set route [lsort -unique $route]
  foreach name $route {
    set net [eco_c1_net $name]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict create result $result route $route left $left before $before]
}

note "start $::env(ECO_START), edits $::env(ECO_EDITS_FILE), layers $bottom to $top"
set patch [eco_c1_patch]
set result [dict get $patch result]
set route [dict get $patch route]
foreach key {old tapped new} {
  note "$key nets: [llength [dict get $result $key]]: [dict get $result $key]"
}
note "nets to route: [llength $route]"

if { $step eq "patch" } {
  write_def $out/patched.def
  set file [open $out/route_nets.txt w]
  puts $file [join $route \n]
  close $file
  close $log
  exit
}

# apply: the routed wires on their nets
source $::env(ECO_ROUTED)
set routed [dict create]
foreach item $eco_routed {
  lassign $item name elements
  dict set routed $name $elements
}
foreach name $route {
  set net [eco_c1_net $name]
  if { [dict exists $routed $name] } {
    eco_wire::replace $net [dict get $routed $name]
  } elseif { [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 } {
    fail "net $name was not routed"
  }
}
foreach name [dict keys $routed] {
  if { $name ni $route } {
    fail "routed.tcl holds net $name, which the edits do not route"
  }
}

# Whether every box lies inside one of the other boxes on its layer
proc eco_c1_inside {boxes others} {
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    set found 0
    foreach other $others {
      lassign $other olayer ox1 oy1 ox2 oy2
      if { $olayer eq $layer && $x1 >= $ox1 && $y1 >= $oy1 && $x2 <= $ox2 && $y2 <= $oy2 } {
        set found 1
        break
      }
    }
    if { !$found } {
      return 0
    }
  }
  return 1
}

# checks on every edited net: joined by geometry, and the new shapes on the layers of the run
set allowed [eco_c1_allowed_layers]
set edited [lsort -unique [concat [dict get $result old] [dict get $result tapped] [dict get $result new]]]
set added_layers {}
set removed_layers {}
set region {}
foreach name $edited {
  set net [eco_c1_net $name]
  set old [dict get $patch before $name]
  set new [eco_wire::elements $net]
  set added [lmap element $new {expr {$element in $old ? [continue] : $element}}]
  set removed [lmap element $old {expr {$element in $new ? [continue] : $element}}]
  # an added element whose shapes lie inside removed ones (a piece of the old wire that the router
  # drew again) adds no new metal
  set old_boxes {}
  foreach element $removed {
    lappend old_boxes {*}[eco_wire::boxes $element]
  }
  set layers {}
  set inside 0
  foreach element $added {
    set boxes [eco_wire::boxes $element]
    if { [eco_c1_inside $boxes $old_boxes] } {
      incr inside
      continue
    }
    foreach box $boxes {
      lappend layers [lindex $box 0]
      lappend region $box
    }
  }
  set layers [lsort -unique $layers]
  lappend added_layers {*}$layers
  foreach element $removed {
    foreach box [eco_wire::boxes $element] {
      lappend removed_layers [lindex $box 0]
      lappend region $box
    }
  }
  set connectivity [eco_wire::connectivity $net]
  note "net $name: [llength $old] elements before, [llength $new] after, [llength $added] added ($inside of them inside removed ones), [llength $removed] removed; new shapes on [join $layers {, }]; [dict get $connectivity reached] of [dict get $connectivity pins] pins reached, [dict get $connectivity groups] group(s)"
  if { ![dict get $connectivity joined] } {
    fail "net $name is not joined: pins missing [dict get $connectivity missing], [dict get $connectivity groups] group(s)"
  }
  foreach layer $layers {
    if { $layer ni $allowed } {
      fail "net $name has a new shape on $layer, outside the layers of the run ([join $allowed {, }])"
    }
  }
}
foreach pair [dict get $patch left] {
  lassign $pair name pin
  if { [eco_wire::touches_pin [eco_c1_net $name] [eco_c1_iterm $pin]] } {
    fail "net $name still touches $pin, which left it"
  }
}
proc eco_c1_by_layer {names} {
  global tech
  set order {}
  foreach name [lsort -unique $names] {
    lappend order [list [[$tech findLayer $name] getNumber] $name]
  }
  return [lmap item [lsort -integer -index 0 $order] {lindex $item 1}]
}
note "layers of the new shapes: [join [eco_c1_by_layer $added_layers] {, }]"
note "layers of the removed shapes: [join [eco_c1_by_layer $removed_layers] {, }]"
note "edited nets: [llength $edited] ([llength [dict get $result old]] lost pins, [llength [dict get $result tapped]] gained pins, [llength [dict get $result new]] new); routed: [llength $route]"

# the region of the change, for the DRC comparison: the added and removed shapes, in um
set dbu [$block getDbUnitsPerMicron]
set x1 [lindex $region 0 1]; set y1 [lindex $region 0 2]; set x2 [lindex $region 0 3]; set y2 [lindex $region 0 4]
foreach box $region {
  lassign $box - a1 b1 a2 b2
  set x1 [expr {min($x1, $a1)}]; set y1 [expr {min($y1, $b1)}]
  set x2 [expr {max($x2, $a2)}]; set y2 [expr {max($y2, $b2)}]
}
set file [open $out/region.txt w]
puts $file [lmap value [list $x1 $y1 $x2 $y2] {format %.3f [expr {$value / double($dbu)}]}]
close $file
set file [open $out/edited_nets.txt w]
puts $file [join $edited \n]
close $file

note "failures: $failures"
if { $failures } {
  close $log
  error "the ECO failed its checks; see $out/eco_c1_apply.txt"
}

# the results, written as the flow's final step writes them
set results $::env(ECO_RESULTS)
write_db $results/6_final.odb
deleteRoutingObstructions
write_def $results/6_final.def
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
close $log
