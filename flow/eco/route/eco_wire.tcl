# Wire elements of a routed net, and their geometry
#
# A net's dbWire is read into a list of elements, one for each shape, in the order of its encoding:
#   {seg LAYER X1 Y1 EXT1 X2 Y2 EXT2 RULE}  a wire segment; EXT is "" for the default extension
#   {via VIA X Y LAYER RULE}                a tech via, entered from LAYER
#   {rect LAYER X Y DX1 DY1 DX2 DY2 RULE}   a patch, relative to the point X Y
# RULE names the non-default rule of the path (clock nets), or is "".
# The detailed router writes each segment, via and patch as a path of its own, so an element list
# encodes back to the same shapes. Junctions, block vias, virtual wires, non-default rules in the
# and terminal references are not written by the router; the decoder stops on them rather than drop
# them.

namespace eval eco_wire {
  # Raw opcode of a patch in the dbWire encoding (dbWireCodec: kRect), low five bits
  variable raw_rect 14
}

# Deltas of every patch of a wire, in encoding order. The Tcl binding of dbWireDecoder::getRect
# has no output arguments, so the deltas are read from the raw encoding (a patch is one opcode and
# three operands).
proc eco_wire::patch_deltas {wire} {
  variable raw_rect
  set deltas {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if { ([$wire getOpcode $i] & 0x1f) == $raw_rect } {
      lappend deltas [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
      incr i 3
    }
  }
  return $deltas
}

proc eco_wire::elements {net} {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return {}
  }
  set patches [patch_deltas $wire]
  set patch 0
  set elements {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set prev {}
  while 1 {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op == $odb::dbWireDecoder_PATH } {
      set layer [[$decoder getLayer] getName]
      set type [$decoder getWireType]
      if { $type ni {ROUTED FIXED} } {
        error "net [$net getName]: wire type $type is not supported"
      }
      set prev {}
      set rule ""
    } elseif { $op == $odb::dbWireDecoder_RULE } {
      set rule [[[$decoder getRule] getNonDefaultRule] getName]
    } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      if { $op == $odb::dbWireDecoder_POINT } {
        lassign [$decoder getPoint] x y
        set ext ""
      } else {
        lassign [$decoder getPoint_ext] x y ext
      }
      if { $prev ne {} } {
        lassign $prev px py pext
        # a repeated point (the router writes none) is no segment
        if { $px != $x || $py != $y } {
          lappend elements [list seg $layer $px $py $pext $x $y $ext $rule]
        }
      }
      set prev [list $x $y $ext]
    } elseif { $op == $odb::dbWireDecoder_TECH_VIA } {
      if { $prev eq {} } {
        error "net [$net getName]: via without a point"
      }
      set via [$decoder getTechVia]
      lassign $prev x y
      lappend elements [list via [$via getName] $x $y $layer $rule]
      set layer [expr {[[$via getBottomLayer] getName] eq $layer ? [[$via getTopLayer] getName] \
                         : [[$via getBottomLayer] getName]}]
      # the next point continues from the via on the other layer, with the default extension
      set prev [list $x $y ""]
    } elseif { $op == $odb::dbWireDecoder_RECT } {
      lassign $prev x y
      lappend elements [list rect $layer $x $y {*}[lindex $patches $patch] $rule]
      incr patch
    } else {
      set names {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE}
      error "net [$net getName]: wire opcode [lindex $names $op] is not supported"
    }
  }
  if { $patch != [llength $patches] } {
    error "net [$net getName]: [llength $patches] patches in the encoding, $patch decoded"
  }
  return $elements
}

# Layer rule of a non-default rule on a layer
proc eco_wire::layer_rule {rule layer} {
  set ndr [[ord::get_db_block] findNonDefaultRule $rule]
  if { $ndr == "NULL" } {
    set ndr [[[ord::get_db] getTech] findNonDefaultRule $rule]
  }
  if { $ndr == "NULL" } {
    error "no non-default rule $rule"
  }
  return [$ndr getLayerRule $layer]
}

# Start a path on a layer, under the element's non-default rule if it has one
proc eco_wire::new_path {encoder layer rule} {
  set layer [[[ord::get_db] getTech] findLayer $layer]
  if { $rule eq "" } {
    $encoder newPath $layer ROUTED
  } else {
    $encoder newPath $layer ROUTED [layer_rule $rule $layer]
  }
}

# Write elements as new paths with an encoder that has begun (or appends to) a wire
proc eco_wire::encode {encoder elements} {
  set tech [[ord::get_db] getTech]
  foreach element $elements {
    set kind [lindex $element 0]
    if { $kind eq "seg" } {
      lassign $element - layer x1 y1 e1 x2 y2 e2 rule
      new_path $encoder $layer $rule
      foreach {x y e} [list $x1 $y1 $e1 $x2 $y2 $e2] {
        if { $e eq "" } {
          $encoder addPoint $x $y
        } else {
          # three integers select the overload with an extension (the binding has no integer
          # type for the property argument); the round trip test in selftest.tcl checks it
          $encoder addPoint $x $y $e
        }
      }
    } elseif { $kind eq "via" } {
      lassign $element - name x y layer rule
      new_path $encoder $layer $rule
      $encoder addPoint $x $y
      $encoder addTechVia [$tech findVia $name]
    } elseif { $kind eq "rect" } {
      lassign $element - layer x y dx1 dy1 dx2 dy2 rule
      new_path $encoder $layer $rule
      $encoder addPoint $x $y
      $encoder addRect $dx1 $dy1 $dx2 $dy2
    } else {
      error "unknown wire element $element"
    }
  }
}

# Replace a net's wire by the elements (no wire when the list is empty)
proc eco_wire::replace {net elements} {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  if { [llength $elements] == 0 } {
    return
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  encode $encoder $elements
  $encoder end
}

# Add elements at the end of a net's wire; the encoding of the existing shapes stays as it was
proc eco_wire::append {net elements} {
  set encoder [odb::dbWireEncoder]
  if { [$net getWire] == "NULL" } {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append [$net getWire]
  }
  encode $encoder $elements
  $encoder end
}

# Width of a segment: the rule's width, else the layer's wrong-way width when it runs across the
# layer's direction, else the layer's width
proc eco_wire::seg_width {layer horizontal rule} {
  if { $rule ne "" } {
    return [[layer_rule $rule $layer] getWidth]
  }
  set width [$layer getWidth]
  set across [expr {$horizontal ? [$layer getDirection] eq "VERTICAL" : [$layer getDirection] eq "HORIZONTAL"}]
  if { $across && [$layer getWrongWayWidth] > 0 } {
    set width [$layer getWrongWayWidth]
  }
  return $width
}

# Boxes of one element: a list of {LAYER XL YL XH YH}
proc eco_wire::boxes {element} {
  set tech [[ord::get_db] getTech]
  set kind [lindex $element 0]
  if { $kind eq "seg" } {
    lassign $element - name x1 y1 e1 x2 y2 e2 rule
    set layer [$tech findLayer $name]
    if { $x1 > $x2 || $y1 > $y2 } {
      lassign [list $x2 $y2 $e2 $x1 $y1 $e1] x1 y1 e1 x2 y2 e2
    }
    set horizontal [expr {$y1 == $y2}]
    set half [expr {[seg_width $layer $horizontal $rule] / 2}]
    if { $e1 eq "" } { set e1 $half }
    if { $e2 eq "" } { set e2 $half }
    if { $horizontal } {
      return [list [list $name [expr {$x1 - $e1}] [expr {$y1 - $half}] [expr {$x2 + $e2}] [expr {$y2 + $half}]]]
    }
    return [list [list $name [expr {$x1 - $half}] [expr {$y1 - $e1}] [expr {$x2 + $half}] [expr {$y2 + $e2}]]]
  }
  if { $kind eq "via" } {
    lassign $element - name x y
    set result {}
    foreach box [[$tech findVia $name] getBoxes] {
      lappend result [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $result
  }
  lassign $element - name x y dx1 dy1 dx2 dy2 rule
  return [list [list $name [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]]
}

# Two boxes on one layer that overlap or touch are connected
proc eco_wire::touch {a b} {
  lassign $a la ax1 ay1 ax2 ay2
  lassign $b lb bx1 by1 bx2 by2
  return [expr {$la eq $lb && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# Pin shapes of an instance terminal (placed): a list of {LAYER XL YL XH YH}
proc eco_wire::pin_boxes {iterm} {
  set result {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    lappend result [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $result
}

proc eco_wire::bterm_boxes {bterm} {
  set result {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend result [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $result
}

# Element boxes as a flat list of {ELEMENT_INDEX LAYER XL YL XH YH}
proc eco_wire::indexed_boxes {elements} {
  set result {}
  set i 0
  foreach element $elements {
    foreach box [boxes $element] {
      lappend result [list $i {*}$box]
    }
    incr i
  }
  return $result
}

# Connected groups of elements (by touching boxes on a layer; a via joins its layers).
# Returns a list with the group number of each element.
proc eco_wire::groups {elements} {
  set n [llength $elements]
  set parent {}
  for {set i 0} {$i < $n} {incr i} {
    lappend parent $i
  }
  set boxes [indexed_boxes $elements]
  set count [llength $boxes]
  for {set a 0} {$a < $count} {incr a} {
    set ba [lindex $boxes $a]
    for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
      set bb [lindex $boxes $b]
      if { [touch [lrange $ba 1 end] [lrange $bb 1 end]] } {
        set ra [find_root parent [lindex $ba 0]]
        set rb [find_root parent [lindex $bb 0]]
        if { $ra != $rb } {
          lset parent $ra $rb
        }
      }
    }
  }
  set result {}
  for {set i 0} {$i < $n} {incr i} {
    lappend result [find_root parent $i]
  }
  return $result
}

proc eco_wire::find_root {parent_name i} {
  upvar 1 $parent_name parent
  while { [lindex $parent $i] != $i } {
    set i [lindex $parent $i]
  }
  return $i
}

# Terminals of a net as a list of {NAME BOXES}
proc eco_wire::terminals {net} {
  set result {}
  foreach iterm [$net getITerms] {
    lappend result [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [pin_boxes $iterm]]
  }
  foreach bterm [$net getBTerms] {
    lappend result [list [$bterm getName] [bterm_boxes $bterm]]
  }
  return $result
}

# Connectivity of a net's wire: a dict with
#   pins      terminals of the net
#   reached   terminals that a shape of the wire touches
#   groups    connected groups of the wire
#   joined    1 when the wire is one group and reaches every terminal
#   missing   names of terminals that no shape touches
# A net with one terminal and no wire counts as joined.
proc eco_wire::connectivity {net} {
  return [connectivity_of [elements $net] [terminals $net]]
}

# The same for a list of elements and a list of terminals {NAME BOXES}
proc eco_wire::connectivity_of {elements terminals} {
  set groups [groups $elements]
  set boxes [indexed_boxes $elements]
  set reached 0
  set missing {}
  set touched_groups {}
  foreach terminal $terminals {
    lassign $terminal name pins
    set hit 0
    foreach box $boxes {
      foreach pin $pins {
        if { [touch [lrange $box 1 end] $pin] } {
          set hit 1
          lappend touched_groups [lindex $groups [lindex $box 0]]
        }
      }
    }
    if { $hit } {
      incr reached
    } else {
      lappend missing $name
    }
  }
  set group_count [llength [lsort -unique $groups]]
  set joined [expr {$reached == [llength $terminals] && $group_count <= 1}]
  if { [llength $terminals] <= 1 && [llength $elements] == 0 } {
    set joined 1
  }
  return [dict create pins [llength $terminals] reached $reached groups $group_count joined $joined \
            missing $missing]
}

# Whether any shape of a net's wire touches the pins of an instance terminal
proc eco_wire::touches_pin {net iterm} {
  set pins [pin_boxes $iterm]
  foreach element [elements $net] {
    foreach box [boxes $element] {
      foreach pin $pins {
        if { [touch $box $pin] } {
          return 1
        }
      }
    }
  }
  return 0
}

# Trimming: the shapes of a net that serve only one of its pins
#
# The wire is read as a graph. Its nodes are the points of one layer where segments end or split,
# vias land and patches sit; a segment is split wherever another element's point lies on it. Edges
# are the pieces of segments and the vias; patches hang on their node. The pieces that touch the
# pin and no other pin of the net go first; after them, every piece left dangling at a node where a
# removed piece ended goes too, until a branch point or another pin is reached. Only the shapes
# found so are removed: stubs elsewhere on the net stay.

proc eco_wire::node_key {layer x y} {
  return "$layer,$x,$y"
}

# Graph edges of a wire: a list of {ELEMENT KIND NODE1 NODE2 BOXES FROM TO}; FROM and TO give the
# piece of a segment (point indices along it, 0 to the segment's end)
proc eco_wire::graph_edges {elements} {
  set tech [[ord::get_db] getTech]
  # points of each layer where something ends or lands
  set points [dict create]
  foreach element $elements {
    set kind [lindex $element 0]
    if { $kind eq "seg" } {
      lassign $element - layer x1 y1 - x2 y2
      dict lappend points $layer [list $x1 $y1] [list $x2 $y2]
    } elseif { $kind eq "via" } {
      lassign $element - name x y
      set via [$tech findVia $name]
      dict lappend points [[$via getBottomLayer] getName] [list $x $y]
      dict lappend points [[$via getTopLayer] getName] [list $x $y]
    } else {
      lassign $element - layer x y
      dict lappend points $layer [list $x $y]
    }
  }
  set edges {}
  set index 0
  foreach element $elements {
    set kind [lindex $element 0]
    if { $kind eq "seg" } {
      lassign $element - layer x1 y1 e1 x2 y2 e2 rule
      # the points on the segment, in order from its first point
      set along [list [list $x1 $y1]]
      foreach point [lsort -unique [dict get $points $layer]] {
        lassign $point x y
        if { ($x1 == $x2 && $x == $x1 && $y > min($y1, $y2) && $y < max($y1, $y2))
             || ($y1 == $y2 && $y == $y1 && $x > min($x1, $x2) && $x < max($x1, $x2)) } {
          lappend along $point
        }
      }
      lappend along [list $x2 $y2]
      set along [lsort -command [list eco_wire::by_distance $x1 $y1] $along]
      set last [expr {[llength $along] - 1}]
      for {set i 0} {$i < $last} {incr i} {
        lassign [lindex $along $i] ax ay
        lassign [lindex $along [expr {$i + 1}]] bx by
        set ea [expr {$i == 0 ? $e1 : ""}]
        set eb [expr {$i + 1 == $last ? $e2 : ""}]
        set piece [list seg $layer $ax $ay $ea $bx $by $eb $rule]
        lappend edges [list $index seg [node_key $layer $ax $ay] [node_key $layer $bx $by] [boxes $piece] \
                         $i [expr {$i + 1}] $along]
      }
    } elseif { $kind eq "via" } {
      lassign $element - name x y
      set via [$tech findVia $name]
      lappend edges [list $index via [node_key [[$via getBottomLayer] getName] $x $y] \
                       [node_key [[$via getTopLayer] getName] $x $y] [boxes $element] 0 0 {}]
    } else {
      lassign $element - layer x y
      lappend edges [list $index rect [node_key $layer $x $y] "" [boxes $element] 0 0 {}]
    }
    incr index
  }
  return $edges
}

proc eco_wire::by_distance {x y a b} {
  set da [expr {abs([lindex $a 0] - $x) + abs([lindex $a 1] - $y)}]
  set db [expr {abs([lindex $b 0] - $x) + abs([lindex $b 1] - $y)}]
  return [expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}]
}

proc eco_wire::boxes_touch {boxes pins} {
  foreach box $boxes {
    foreach pin $pins {
      if { [touch $box $pin] } {
        return 1
      }
    }
  }
  return 0
}

# Elements of a net's wire without the shapes that serve only the pin of iterm (which is still on
# the net). Returns a dict: elements, removed (elements dropped), shortened (segments cut back),
# edges_removed (graph pieces dropped).
proc eco_wire::trim {net iterm} {
  set elements [elements $net]
  set edges [graph_edges $elements]
  set target [pin_boxes $iterm]
  set others {}
  foreach terminal [terminals $net] {
    lassign $terminal name pins
    if { $name ne "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" } {
      lappend others {*}$pins
    }
  }
  set count [llength $edges]
  set removed [lrepeat $count 0]
  set keeps_other [lrepeat $count 0]
  set frontier [dict create]
  for {set e 0} {$e < $count} {incr e} {
    set edge [lindex $edges $e]
    set boxes [lindex $edge 4]
    lset keeps_other $e [boxes_touch $boxes $others]
    if { ![lindex $keeps_other $e] && [boxes_touch $boxes $target] } {
      lset removed $e 1
      foreach node [lrange $edge 2 3] {
        dict set frontier $node 1
      }
    }
  }
  # remove pieces left dangling at the frontier
  set changed 1
  while { $changed } {
    set changed 0
    set degree [dict create]
    for {set e 0} {$e < $count} {incr e} {
      set edge [lindex $edges $e]
      if { [lindex $removed $e] || [lindex $edge 1] eq "rect" } {
        continue
      }
      foreach node [lrange $edge 2 3] {
        dict incr degree $node
      }
    }
    for {set e 0} {$e < $count} {incr e} {
      set edge [lindex $edges $e]
      if { [lindex $removed $e] || [lindex $edge 1] eq "rect" || [lindex $keeps_other $e] } {
        continue
      }
      foreach node [lrange $edge 2 3] {
        if { [dict exists $frontier $node] && [dict get $degree $node] == 1 } {
          lset removed $e 1
          foreach other [lrange $edge 2 3] {
            dict set frontier $other 1
          }
          set changed 1
          break
        }
      }
      if { $changed } {
        break
      }
    }
  }
  # patches go with the last piece at their node
  set degree [dict create]
  for {set e 0} {$e < $count} {incr e} {
    set edge [lindex $edges $e]
    if { ![lindex $removed $e] && [lindex $edge 1] ne "rect" } {
      foreach node [lrange $edge 2 3] {
        dict incr degree $node
      }
    }
  }
  for {set e 0} {$e < $count} {incr e} {
    set edge [lindex $edges $e]
    set node [lindex $edge 2]
    if { [lindex $edge 1] eq "rect" && [dict exists $frontier $node] && ![dict exists $degree $node]
         && ![lindex $keeps_other $e] } {
      lset removed $e 1
    }
  }
  # rebuild the elements; a segment with some pieces removed keeps its runs of pieces left
  set pieces [dict create]
  for {set e 0} {$e < $count} {incr e} {
    dict lappend pieces [lindex $edges $e 0] $e
  }
  set result {}
  set dropped 0
  set shortened 0
  set index 0
  foreach element $elements {
    set kept {}
    foreach e [dict get $pieces $index] {
      if { ![lindex $removed $e] } {
        lappend kept $e
      }
    }
    set all [llength [dict get $pieces $index]]
    if { [llength $kept] == $all } {
      lappend result $element
    } elseif { [llength $kept] == 0 } {
      incr dropped
    } else {
      incr shortened
      lassign $element - layer x1 y1 e1 x2 y2 e2 rule
      set along [lindex $edges [lindex $kept 0] 7]
      set last [expr {[llength $along] - 1}]
      set runs {}
      foreach e $kept {
        lassign [lrange [lindex $edges $e] 5 6] from to
        if { [llength $runs] && [lindex $runs end 1] == $from } {
          lset runs end 1 $to
        } else {
          lappend runs [list $from $to]
        }
      }
      foreach run $runs {
        lassign $run from to
        lassign [lindex $along $from] ax ay
        lassign [lindex $along $to] bx by
        lappend result [list seg $layer $ax $ay [expr {$from == 0 ? $e1 : ""}] $bx $by \
                          [expr {$to == $last ? $e2 : ""}] $rule]
      }
    }
    incr index
  }
  return [dict create elements $result removed $dropped shortened $shortened \
            edges_removed [llength [lsearch -all $removed 1]]]
}
