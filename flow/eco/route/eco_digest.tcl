# Wire elements of every net, for comparing a database before and after an edit

# dict: net name -> element list (special nets by their special wires' boxes). A rule that sets no
# shape is left out: on a via or a patch, and on a segment whose rule width is the layer's width.
# The router writes the clock nets' rule on every path when it writes them back, where the routed
# database had it on some.
proc eco_digest_all {} {
  set digest [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      set boxes {}
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box isVia]]
        }
      }
      dict set digest [$net getName] $boxes
    } else {
      set elements {}
      foreach element [eco_wire::elements $net] {
        lappend elements [eco_digest_element $element]
      }
      dict set digest [$net getName] $elements
    }
  }
  return $digest
}

# Compare two digests. Returns a dict: changed (net names whose elements differ, other than the
# nets listed in skip), and for each net in skip: kept, added, removed element counts.
proc eco_digest_compare {before after skip} {
  set changed {}
  set detail [dict create]
  foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
    set new [expr {[dict exists $after $name] ? [dict get $after $name] : {}}]
    if { $name in $skip } {
      set kept 0
      foreach element $old {
        if { $element in $new } {
          incr kept
        }
      }
      set added 0
      foreach element $new {
        if { $element ni $old } {
          incr added
        }
      }
      dict set detail $name [list old [llength $old] kept $kept removed [expr {[llength $old] - $kept}] \
                               added $added new [llength $new]]
    } elseif { $old ne $new } {
      lappend changed $name
    }
  }
  return [dict create changed $changed detail $detail]
}

proc eco_digest_element {element} {
  set rule [lindex $element end]
  if { $rule eq "" } {
    return $element
  }
  if { [lindex $element 0] eq "seg" } {
    lassign $element - name x1 y1 - x2 y2
    set layer [[[ord::get_db] getTech] findLayer $name]
    set horizontal [expr {$y1 == $y2}]
    if { [eco_wire::seg_width $layer $horizontal $rule] != [eco_wire::seg_width $layer $horizontal ""] } {
      return $element
    }
  }
  lset element end ""
  return $element
}
