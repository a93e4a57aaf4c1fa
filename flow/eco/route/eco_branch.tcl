# Route the new branches of metal-only connection edits in a scratch session
#
# The detailed router keeps a net's wires only when it leaves the net alone: a net with wires is
# skipped in its incremental passes (the new pin stays open, with no violation reported), and
# global_route -end_incremental destroys the wires of every net whose pins changed. So the
# branches are routed here, on a copy of the database that is thrown away, as nets of their own:
#   - each edited pin is first disconnected from its old net, whose wire is trimmed back;
#   - the pin goes onto a temporary net eco_branch_K, together with a terminal eco_branch_K_target
#     whose pin shapes are the target net's metal on the routing layers of the run;
#   - the temporary nets get guides over pin and target on the layers of the run, the block is
#     cropped to windows around them, and detailed_route runs its first two passes, which are
#     incremental: the nets that have wires are not ripped up;
#   - every other net must come out of the router as it went in.
# The branch wires are written to a file; eco_apply.tcl adds them to the target nets of the
# original database.
#
# Environment:
#   ECO_DB       routed database (read only)
#   ECO_EDITS    edit list (eco_edits.tcl)
#   ECO_LAYERS   routing layers of the branches, bottom and top, for example "M2 M3"; pin access
#                adds the layer below the bottom one
#   ECO_OUT      folder for the branch file, the router's report and the log of checks
#   ECO_REACH    (optional) target shapes within this distance (um) of the pin serve as the
#                terminal, beyond the nearest one; default 10
#   ECO_WINDOW   (optional) the scratch block is cropped to the branches' guides grown by this
#                many um; default 15, 0 keeps the whole block
#   ECO_THREADS  (optional) threads, default 4

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/eco_wire.tcl
source $script_dir/eco_digest.tcl
source $script_dir/eco_edits.tcl

set out $::env(ECO_OUT)
file mkdir $out
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]
set reach_um [expr {[info exists ::env(ECO_REACH)] ? $::env(ECO_REACH) : 10}]
lassign $::env(ECO_LAYERS) bottom top

read_db $::env(ECO_DB)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Routing layers from bottom to top, and the layers (metal and cut) that a branch may use
proc eco_branch_layers {bottom top} {
  global tech
  set names {}
  set inside 0
  foreach layer [$tech getLayers] {
    if { [$layer getType] ne "ROUTING" } {
      continue
    }
    if { [$layer getName] eq $bottom } {
      set inside 1
    }
    if { $inside } {
      lappend names [$layer getName]
    }
    if { [$layer getName] eq $top } {
      break
    }
  }
  if { [lindex $names 0] ne $bottom || [lindex $names end] ne $top } {
    error "no routing layers from $bottom to $top"
  }
  return $names
}
set routing_layers [eco_branch_layers $bottom $top]

# Target shapes: the target net's boxes on the routing layers of the run, the nearest one and all
# within reach of the pin
proc eco_branch_target_boxes {net iterm} {
  global routing_layers reach_um dbu
  set pin [eco_wire::pin_boxes $iterm]
  set candidates {}
  foreach element [eco_wire::elements $net] {
    foreach box [eco_wire::boxes $element] {
      if { [lindex $box 0] in $routing_layers } {
        lappend candidates [list [eco_branch_gap $box $pin] $box]
      }
    }
  }
  if { [llength $candidates] == 0 } {
    error "net [$net getName] has no metal on [join $routing_layers {, }]"
  }
  set candidates [lsort -integer -index 0 $candidates]
  set limit [expr {max([lindex $candidates 0 0], 0) + round($reach_um * $dbu)}]
  set boxes {}
  foreach candidate $candidates {
    if { [lindex $candidate 0] <= $limit } {
      lappend boxes [lindex $candidate 1]
    }
  }
  return [list [lindex $candidates 0 0] [lsort -unique $boxes]]
}

# Manhattan gap between a box and the nearest of some boxes, any layer
proc eco_branch_gap {box boxes} {
  lassign $box - x1 y1 x2 y2
  set best -1
  foreach other $boxes {
    lassign $other - a1 b1 a2 b2
    set gap [expr {max(0, max($a1 - $x2, $x1 - $a2)) + max(0, max($b1 - $y2, $y1 - $b2))}]
    if { $best < 0 || $gap < $best } {
      set best $gap
    }
  }
  return $best
}

# Guides of a temporary net: one box over pin and target shapes, grown by two global routing
# cells, on the pin layer and every routing layer of the run
proc eco_branch_guides {net boxes} {
  global tech block bottom routing_layers
  set grid [$block getGCellGrid]
  set step [expr {[llength [$grid getGridX]] > 1 ? [lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0] : 5000}]
  set x1 [lindex $boxes 0 1]; set y1 [lindex $boxes 0 2]; set x2 [lindex $boxes 0 3]; set y2 [lindex $boxes 0 4]
  foreach box $boxes {
    lassign $box - a1 b1 a2 b2
    set x1 [expr {min($x1, $a1)}]; set y1 [expr {min($y1, $b1)}]
    set x2 [expr {max($x2, $a2)}]; set y2 [expr {max($y2, $b2)}]
  }
  set die [$block getDieArea]
  set x1 [expr {max([$die xMin], $x1 - 2 * $step)}]
  set y1 [expr {max([$die yMin], $y1 - 2 * $step)}]
  set x2 [expr {min([$die xMax], $x2 + 2 * $step)}]
  set y2 [expr {min([$die yMax], $y2 + 2 * $step)}]
  set pin_layer [[[$tech findLayer $bottom] getLowerLayer] getLowerLayer]
  foreach layer [concat [list [$pin_layer getName]] $routing_layers] {
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] [odb::new_Rect $x1 $y1 $x2 $y2] false
  }
}

set log [open $out/branch_checks.txt w]
proc note {text} {
  global log
  puts $log $text
  puts $text
}

# 1. the edits, with temporary nets in place of the target nets
set edits [eco_edits_read $::env(ECO_EDITS)]
set branches {}
set k 0
foreach edit $edits {
  lassign $edit pin target
  set iterm [eco_edits_iterm $pin]
  set result [eco_edits_disconnect $iterm]
  set old [dict get $result net]
  note "edit $pin: left [expr {$old == "NULL" ? "no net" : [$old getName]}], [dict get $result removed] elements removed, [dict get $result shortened] shortened, old metal touches the pin: [dict get $result touches]"
  if { [dict get $result touches] } {
    error "the old net's metal still touches $pin"
  }
  if { $target eq "-" } {
    continue
  }
  set net [eco_edits_find Net $target]
  lassign [eco_branch_target_boxes $net $iterm] gap boxes
  set temp [odb::dbNet_create $block "eco_branch_$k"]
  $iterm connect $temp
  set bterm [odb::dbBTerm_create $temp "eco_branch_${k}_target"]
  $bterm setIoType INPUT
  $bterm setSigType SIGNAL
  set bpin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  }
  $bpin setPlacementStatus FIRM
  lappend branches [list $pin $target $temp $boxes]
  note "edit $pin: branch eco_branch_$k to [$net getName], [format %.2f [expr {$gap / double($dbu)}]] um from the pin, [llength $boxes] target shapes"
  incr k
}

# 2. guides for the temporary nets; other nets keep theirs
foreach branch $branches {
  lassign $branch pin target temp boxes
  eco_branch_guides $temp [concat [eco_wire::pin_boxes [lindex [$temp getITerms] 0]] $boxes]
}

# 3. crop the scratch block to windows around the branches' guides (ECO_WINDOW um beyond each
# branch's guides, default 15; 0 keeps the whole block). Instances outside every window go, and
# nets that lie wholly outside them; wires that cross a window stay as they are. Pin access and
# the router's passes then cover the windows' cells only, which takes most of the time off a run;
# each branch must stay inside its guides' box grown by a third of the margin, and the region
# check of the result (eco_check.tcl) sees the whole block.
set window_um [expr {[info exists ::env(ECO_WINDOW)] ? $::env(ECO_WINDOW) : 15}]
set windows {}
set inner [dict create]
proc eco_branch_outside {box windows} {
  lassign $box x1 y1 x2 y2
  foreach window $windows {
    lassign $window wx1 wy1 wx2 wy2
    if { $x2 >= $wx1 && $x1 <= $wx2 && $y2 >= $wy1 && $y1 <= $wy2 } {
      return 0
    }
  }
  return 1
}
if { $window_um > 0 } {
  set margin [expr {round($window_um * $dbu)}]
  foreach branch $branches {
    set temp [lindex $branch 2]
    set gx1 ""
    foreach guide [$temp getGuides] {
      set box [$guide getBox]
      if { $gx1 eq "" } {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] gx1 gy1 gx2 gy2
      }
      set gx1 [expr {min($gx1, [$box xMin])}]; set gy1 [expr {min($gy1, [$box yMin])}]
      set gx2 [expr {max($gx2, [$box xMax])}]; set gy2 [expr {max($gy2, [$box yMax])}]
    }
    set third [expr {$margin / 3}]
    dict set inner [$temp getName] [list [expr {$gx1 - $third}] [expr {$gy1 - $third}] \
                                     [expr {$gx2 + $third}] [expr {$gy2 + $third}]]
    lappend windows [list [expr {$gx1 - $margin}] [expr {$gy1 - $margin}] [expr {$gx2 + $margin}] \
                       [expr {$gy2 + $margin}]]
  }
  set kept_cells 0
  set removed_cells 0
  set cut_nets [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [eco_branch_outside [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $windows] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
          dict set cut_nets [[$iterm getNet] getName] 1
        }
      }
      odb::dbInst_destroy $inst
      incr removed_cells
    } else {
      incr kept_cells
    }
  }
  # a net wholly outside goes with its ports: left without its wire, the router would route it
  # again (a port gets an access stub)
  set removed_nets 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" } {
      continue
    }
    set outside 1
    foreach element [eco_wire::elements $net] {
      foreach box [eco_wire::boxes $element] {
        if { ![eco_branch_outside [lrange $box 1 4] $windows] } {
          set outside 0
          break
        }
      }
      if { !$outside } {
        break
      }
    }
    if { $outside } {
      foreach bterm [$net getBTerms] {
        odb::dbBTerm_destroy $bterm
      }
      odb::dbNet_destroy $net
      incr removed_nets
    }
  }
  # a net that lost pins but crosses a window keeps its wire as it is; its guides go, since the
  # router checks that guides reach every pin (DRT-0222) and has nothing to route on it
  set cut_kept 0
  foreach name [dict keys $cut_nets] {
    set net [$block findNet $name]
    if { $net != "NULL" } {
      foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
      }
      incr cut_kept
    }
  }
  note "nets that cross a window and lost pins (guides removed): $cut_kept"
  foreach window $windows {
    note "window (um): [lmap v $window {format %.2f [expr {$v / double($dbu)}]}]"
  }
  note "cells kept $kept_cells, removed $removed_cells; nets wholly outside the windows removed: $removed_nets"
}

# 4. route. -droute_end_iter 1 runs passes 0 and 1; on a block that has wires the router runs its
# first three passes in incremental mode (FlexDR::main), which routes the nets without wires and
# rips up no net that has them. Later passes would rip up nets beside violations.
set before [eco_digest_all]
# Lowering the router's top layer below the layers of the block's ports stopped it on ORFS's gcd
# (DRT-0415 on the clock port's net, which has wires): by default the range is given by the
# branches' guides alone and checked on the result
if { [info exists ::env(ECO_HARD_LAYERS)] && $::env(ECO_HARD_LAYERS) } {
  set_routing_layers -signal $bottom-$top
}
set start [clock milliseconds]
# Pin access runs for every cell of the (cropped) block: with -no_pin_access the target terminals
# get no access point and the router stops (DRT-0218)
detailed_route -output_drc $out/branch_drc.rpt -droute_end_iter 1 -verbose 1
note "detailed_route seconds: [expr {([clock milliseconds] - $start) / 1000.0}]"
set after [eco_digest_all]

# 5. checks
set failures 0
set temps {}
foreach branch $branches {
  lappend temps [[lindex $branch 2] getName]
}
set comparison [eco_digest_compare $before $after $temps]
note "other nets changed by the router: [llength [dict get $comparison changed]] [lrange [dict get $comparison changed] 0 9]"
foreach name [lrange [dict get $comparison changed] 0 4] {
  set old [dict get $before $name]
  set new [dict get $after $name]
  note "  $name: [llength $old] elements before, [llength $new] after; first gone: [lindex [lmap e $old {expr {$e in $new ? [continue] : $e}}] 0]; first new: [lindex [lmap e $new {expr {$e in $old ? [continue] : $e}}] 0]"
}
if { [llength [dict get $comparison changed]] } {
  incr failures
}
# the router's violations: only overlaps of a branch with its own target net are expected
set expected 0
set unexpected 0
set existing 0
if { ![file exists $out/branch_drc.rpt] } {
  note "the router wrote no violation report"
  incr failures
} else {
  set file [open $out/branch_drc.rpt r]
  set text [read $file]
  close $file
  set pairs {}
  foreach branch $branches {
    lassign $branch pin target temp
    lappend pairs [list [$temp getName] [[eco_edits_find Net $target] getName]]
  }
  foreach {all type sources} [regexp -all -inline -line {violation type: (.*)\n\s*srcs: (.*)} $text] {
    set nets {}
    foreach source $sources {
      if { [string match net:* $source] } {
        lappend nets [string map {\\ {}} [string range $source 4 end]]
      }
    }
    set nets [lsort -unique $nets]
    set ok 0
    foreach pair $pairs {
      if { $type eq "Short" && [lsort $pair] eq $nets } {
        set ok 1
      }
    }
    set branch_nets [lmap name $nets {expr {$name in $temps ? $name : [continue]}}]
    if { $ok } {
      incr expected
    } elseif { [llength $branch_nets] } {
      incr unexpected
      note "violation on a branch: $type $sources"
    } else {
      # no branch among its sources, and the other nets came out unchanged: it was there before
      # the run (in the scratch block, whose cropped wires may end in the open)
      incr existing
    }
  }
  note "router violations: $expected branch-on-target overlaps (expected), $unexpected on branches, $existing not involving a branch (present before the run, or left by cropping the scratch block)"
  if { $unexpected } {
    incr failures
  }
}
# each branch joins its pin to the target shapes; its layers lie in the range of the run
set allowed [concat [list [[[[$tech findLayer $bottom] getLowerLayer] getLowerLayer] getName]] $routing_layers]
set result {}
foreach branch $branches {
  lassign $branch pin target temp boxes
  set elements [eco_wire::elements $temp]
  set terminals [list [list $pin [eco_wire::pin_boxes [lindex [$temp getITerms] 0]]] [list target $boxes]]
  set connectivity [eco_wire::connectivity_of $elements $terminals]
  set layers {}
  foreach element $elements {
    foreach box [eco_wire::boxes $element] {
      set layer [$tech findLayer [lindex $box 0]]
      if { [$layer getType] eq "ROUTING" } {
        lappend layers [$layer getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  set outside {}
  foreach name $layers {
    if { $name ni $allowed } {
      lappend outside $name
    }
  }
  note "branch [$temp getName] ($pin to $target): [llength $elements] elements on [join $layers {, }]; [dict get $connectivity reached] of 2 ends reached, [dict get $connectivity groups] group(s)"
  if { [dict exists $inner [$temp getName]] } {
    lassign [dict get $inner [$temp getName]] ix1 iy1 ix2 iy2
    foreach element $elements {
      foreach box [eco_wire::boxes $element] {
        lassign $box - x1 y1 x2 y2
        if { $x1 < $ix1 || $y1 < $iy1 || $x2 > $ix2 || $y2 > $iy2 } {
          note "branch [$temp getName] fails: shape $box leaves the window less its margin"
          incr failures
        }
      }
    }
  }
  if { ![dict get $connectivity joined] || [llength $outside] } {
    note "branch [$temp getName] fails: joined [dict get $connectivity joined], layers outside the range: $outside"
    incr failures
  }
  lappend result [list $pin $target $elements]
}
set file [open $out/branches.tcl w]
puts $file "# Branch wires routed by eco_branch.tcl from $::env(ECO_DB) with edits $::env(ECO_EDITS), layers $bottom to $top"
puts $file [list set eco_branches $result]
close $file
note "failures: $failures"
close $log
if { $failures } {
  error "branch routing failed its checks; see $out/branch_checks.txt"
}
