# Revision c1's connection edits on revision c's routed database (metal-only: no cell is added,
# removed, moved or resized)
#
#   source flow/eco/eco_c1_edits.tcl
#   set edits [eco_c1_read ECO_EDITS_FILE]
#   eco_c1_apply $edits         connect each listed pin to its net; returns the nets it touched
#
# An edit list has one edit a line, PIN NET (flow/eco/eco_c1_slice.edits): the pin (INSTANCE/PIN as
# the database names it, brackets unescaped) leaves its net and joins NET. A NET that does not exist
# yet is created; its name must start with c1_ after the last slash, so that a misspelt existing net
# stops the stage instead of becoming a new one. Only spare cells (spare_*) and the instances that a
# spare's output drives may appear, and a spare's output may be connected only if the start database
# left it open: a spare that is already in use is not a spare.

proc eco_c1_read {path} {
  set edits {}
  set file [open $path r]
  set number 0
  foreach line [split [read $file] \n] {
    incr number
    set line [string trim $line]
    if { $line eq "" || [string index $line 0] eq "#" } {
      continue
    }
    if { [llength $line] != 2 } {
      close $file
      utl::error ECO 101 "$path line $number: '$line' is not PIN NET"
    }
    lappend edits $line
  }
  close $file
  if { [llength $edits] == 0 } {
    utl::error ECO 102 "$path holds no edit"
  }
  return $edits
}

proc eco_c1_escaped {name} {
  return [string map {\[ \\[ \] \\]} $name]
}

proc eco_c1_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list [eco_c1_escaped $name] $name] {
    set inst [$block findInst $candidate]
    if { $inst != "NULL" } {
      return $inst
    }
  }
  utl::error ECO 103 "no instance $name"
}

proc eco_c1_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list [eco_c1_escaped $name] $name] {
    set net [$block findNet $candidate]
    if { $net != "NULL" } {
      return $net
    }
  }
  return "NULL"
}

proc eco_c1_is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# The edits, applied in order. Returns a dict: old (nets that lost a pin), tapped (existing nets
# that gained one), new (nets created), pins (INSTANCE/PIN of every edited pin), spares (spare
# instances used).
proc eco_c1_apply {edits} {
  set block [ord::get_db_block]
  set result [dict create old {} tapped {} new {} pins {} spares {}]
  # Loads that the edits give to spare outputs: the only non-spare instances allowed
  set driven {}
  foreach edit $edits {
    lassign $edit pin name
    set split [string last / $pin]
    set inst [eco_c1_inst [string range $pin 0 [expr {$split - 1}]]]
    set mterm [string range $pin [expr {$split + 1}] end]
    set iterm [$inst findITerm $mterm]
    if { $iterm == "NULL" } {
      utl::error ECO 104 "no pin $mterm on [$inst getName]"
    }
    if { [$iterm getSigType] ne "SIGNAL" } {
      utl::error ECO 105 "$pin is not a signal pin"
    }
    set spare [eco_c1_is_spare $inst]
    if { !$spare && [$iterm isOutputSignal] } {
      utl::error ECO 106 "$pin: only a spare cell's output may be connected anew"
    }
    set net [eco_c1_net $name]
    if { $net == "NULL" } {
      if { ![string match c1_* [lindex [split $name /] end]] } {
        utl::error ECO 107 "no net $name (a new net's name starts with c1_)"
      }
      set net [odb::dbNet_create $block [eco_c1_escaped $name]]
      dict lappend result new [$net getName]
    } elseif { [$net getName] ni [dict get $result new] } {
      dict lappend result tapped [$net getName]
    }
    if { $spare && [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      utl::error ECO 108 "$pin is already connected to [[$iterm getNet] getName]: the spare is in use"
    }
    if { !$spare } {
      dict lappend driven [$net getName] $pin
    }
    # The spares are dont_touch, so that the flow's repairs leave them alone; the edit lifts that for
    # the one connection and sets it again
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if { $old != "NULL" } {
      dict lappend result old [$old getName]
      $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $held
    dict lappend result pins "[$inst getName]/$mterm"
    if { $spare && [$inst getName] ni [dict get $result spares] } {
      dict lappend result spares [$inst getName]
    }
  }
  # A non-spare pin may join only a net that an edited spare drives
  dict for {name pins} $driven {
    set net [eco_c1_net $name]
    set by_spare 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [eco_c1_is_spare [$iterm getInst]] } {
        set by_spare 1
      }
    }
    if { !$by_spare } {
      utl::error ECO 109 "[join $pins {, }] join $name, which no spare drives"
    }
  }
  foreach key {old tapped new} {
    dict set result $key [lsort -unique [dict get $result $key]]
  }
  # The tapped nets are existing nets that gain a pin; the old nets lose one (a net may be both)
  return $result
}

# After the edits: every edited net has one driver, and every input of a used spare is connected
proc eco_c1_check {result} {
  set failures 0
  foreach name [concat [dict get $result old] [dict get $result tapped] [dict get $result new]] {
    set net [eco_c1_net $name]
    set drivers 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        incr drivers
      }
    }
    incr drivers [llength [$net getBTerms]]
    if { $drivers != 1 } {
      utl::warn ECO 110 "net $name has $drivers drivers"
      incr failures
    }
  }
  foreach name [dict get $result spares] {
    set inst [eco_c1_inst $name]
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal] && [$iterm getNet] == "NULL" } {
        utl::warn ECO 111 "$name/[[$iterm getMTerm] getName] is open"
        incr failures
      }
    }
  }
  if { $failures > 0 } {
    utl::error ECO 112 "$failures failures after the edits"
  }
}
