# Seen-to-fail input for the DRC comparison of revision c1's slice ECO stage (compare_drc.py): the
# stage's result with one edited net given a copy of an M2 segment of another net that lies in the
# region of the change, a short that revision c does not have.
#   ECO_DB=6_final.odb ECO_EDITED=edited_nets.txt ECO_REGION=region.txt ECO_BAD=bad.odb \
#     openroad -exit -no_init tests/eco/eco_c1_short.tcl
source [file dirname [file normalize [info script]]]/../../flow/eco/route/eco_wire.tcl
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(ECO_EDITED) r]
set edited [lsearch -all -inline -not [split [string trim [read $file]] \n] ""]
close $file
set file [open $::env(ECO_REGION) r]
lassign [lmap value [string trim [read $file]] {expr {round($value * $dbu)}}] x1 y1 x2 y2
close $file
# the net that gets the copy: the first edited net with a wire
set target ""
foreach name $edited {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    set target $net
    break
  }
}
if { $target eq "" } {
  error "no edited net with a wire"
}
# the segment: an M2 segment in the region, of a net outside the edits if there is one, else of
# another edited net
proc eco_c1_short_source {nets} {
  global x1 y1 x2 y2
  foreach net $nets {
    foreach element [eco_wire::elements $net] {
      lassign $element kind layer ax ay - bx by
      if { $kind eq "seg" && $layer eq "M2" && min($ax, $bx) > $x1 && max($ax, $bx) < $x2
           && $ay > $y1 && $ay < $y2 } {
        return [list $net $element]
      }
    }
  }
  return {}
}
set others {}
set edited_others {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" || $net == $target } {
    continue
  }
  if { [$net getName] in $edited } {
    lappend edited_others $net
  } else {
    lappend others $net
  }
}
set source [eco_c1_short_source $others]
if { $source eq {} } {
  set source [eco_c1_short_source $edited_others]
}
if { $source eq {} } {
  error "no M2 segment of another net in the region"
}
lassign $source net element
eco_wire::append $target [list $element]
puts "[$target getName] gets a copy of $element of [$net getName]"
write_db $::env(ECO_BAD)
