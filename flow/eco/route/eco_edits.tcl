# Metal-only connection edits shared by the branch routing session and the apply session
#
# An edit list is a text file with one edit a line:  PIN NET
#   PIN  an instance's input pin, INSTANCE/PIN as the database names it
#   NET  the net that the pin joins, or "-" when the pin is only disconnected
# Lines starting with # are comments. Both sessions apply the same edits in the same order, so
# the trimmed wires are the same in both.

proc eco_edits_read {path} {
  set edits {}
  set file [open $path r]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if { $line eq "" || [string index $line 0] eq "#" } {
      continue
    }
    if { [llength $line] != 2 } {
      close $file
      error "edit list $path: line '$line' is not PIN NET"
    }
    lappend edits $line
  }
  close $file
  return $edits
}

# The database escapes brackets (and slashes inside flat names); the edit list may or may not
proc eco_edits_find {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\[ \\[ \] \\]} $name] [string map {\\ {}} $name]] {
    set object [$block find$kind $candidate]
    if { $object != "NULL" } {
      return $object
    }
  }
  error "no [string tolower $kind] $name"
}

proc eco_edits_iterm {pin} {
  set split [string last / $pin]
  set inst [eco_edits_find Inst [string range $pin 0 [expr {$split - 1}]]]
  set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  if { $iterm == "NULL" } {
    error "no pin $pin"
  }
  if { ![$iterm isInputSignal] } {
    error "$pin is not a signal input"
  }
  return $iterm
}

proc eco_edits_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Disconnect the pin from its net after trimming that net's wire back to the branch point.
# Returns a dict: net (the old net or NULL), removed, shortened (elements), touches (1 when the
# old net's metal still touches the pin).
proc eco_edits_disconnect {iterm} {
  set old [$iterm getNet]
  if { $old == "NULL" } {
    return [dict create net NULL removed 0 shortened 0 touches 0]
  }
  set trim [eco_wire::trim $old $iterm]
  eco_wire::replace $old [dict get $trim elements]
  $iterm disconnect
  set touches [eco_wire::touches_pin $old $iterm]
  return [dict create net $old removed [dict get $trim removed] shortened [dict get $trim shortened] \
            touches $touches]
}
