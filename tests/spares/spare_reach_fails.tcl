# Seen-to-fail run of the spare reach report (flow/scripts/spare_reach.tcl). On a final layout of
# revision c with its reference patterns the report must pass as read; it must then
# - exit 1 on a reference pattern that matches no cell (the script run on its own),
# - exit 1 on a layout without spare cells (the script run on SPARES_EMPTY_ODB, a final layout of
#   revision a),
# - call an open pin blocked, and its spare not reachable, once a shape of another net on the layer
#   above covers the pin (a special wire added in memory over the first input of the first
#   reachable spare gate),
# - fail on a pin that has no landing to classify (the landing procedures emptied in memory).
#   SPARES_ODB=c/6_final.odb SPARES_EMPTY_ODB=base/6_final.odb \
#   SPARE_REFERENCES="u_pack/*stage_force* ..." openroad -exit -no_init -threads 2 tests/spares/spare_reach_fails.tcl
set ::spare_reach_procedures_only 1
set script [file normalize [file join [file dirname [info script]] .. .. flow scripts spare_reach.tcl]]
source $script

set misses {}

# The script on its own with changed settings: {exit_code output}
proc run_script {settings} {
  set assignments [lmap {name value} $settings {string cat $name = $value}]
  set code [catch {exec env {*}$assignments openroad -exit -no_init -threads 1 $::script 2>@1} output]
  return [list $code $output]
}

proc fail_line {output} {
  foreach line [split $output \n] {
    if {[string match FAIL:* $line]} {
      return $line
    }
  }
  return "no FAIL line"
}

# A reference pattern that matches nothing
lassign [run_script [list SPARE_REFERENCES "$::env(SPARE_REFERENCES) u_pack/no_such_register*" SPARE_REACH_OUT {}]] code output
puts "pattern without a match: exit [expr {$code ? 1 : 0}], [fail_line $output]"
if {!$code || ![string match "*matches no placed cell*" $output]} {
  lappend misses "pattern without a match"
}

# A layout without spare cells
lassign [run_script [list SPARES_ODB $::env(SPARES_EMPTY_ODB) SPARE_REACH_OUT {}]] code output
puts "layout without spares: exit [expr {$code ? 1 : 0}], [fail_line $output]"
if {!$code || ![string match "*no spare cells*" $output]} {
  lappend misses "layout without spares"
}

read_db $::env(SPARES_ODB)
set block [ord::get_db_block]

# State of one pin in the report's lines: open or blocked
proc pin_state {lines inst pin} {
  set in_spare 0
  foreach line $lines {
    if {[string match "spare *" $line]} {
      set in_spare [expr {[lindex $line 1] eq [reach_name $inst]}]
    } elseif {$in_spare && [lindex $line 0] eq "pin" && [lindex $line 1] eq $pin} {
      return [lindex $line end]
    }
  }
  error "no line for [reach_name $inst]/$pin"
}

proc spare_state {lines inst} {
  foreach line $lines {
    if {[string match "spare *" $line] && [lindex $line 1] eq [reach_name $inst]} {
      return [string range $line [expr {[string last : $line] + 2}] end]
    }
  }
  error "no line for [reach_name $inst]"
}

set lines [reach_report $block]
puts "as read: [llength [lsearch -all $lines {spare *}]] spares, [lindex $lines end]"

# First input of a reachable spare gate, covered by a special wire of a new net on the layer above
set target {}
foreach inst [$block getInsts] {
  if {![reach_is_spare $inst] || [[$inst getMaster] isSequential] || [reach_type $inst] eq "tielox1"} {
    continue
  }
  if {[spare_state $lines $inst] ne "reachable"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [pin_state $lines $inst [[$iterm getMTerm] getName]] eq "open"} {
      set target $iterm
      break
    }
  }
  if {$target ne ""} {
    break
  }
}
if {$target eq ""} {
  error "no reachable spare gate in the database"
}
set inst [$target getInst]
set pin [[$target getMTerm] getName]
lassign [reach_pin_shapes $target] layer_name rects
set upper [lindex [reach_layers [[$block getTech] findLayer $layer_name]] 2]
lassign [reach_grow [reach_bounds $rects] 40 40] x0 y0 x1 y1
set net [odb::dbNet_create $block spare_reach_test_cover]
$net setSpecial
$net setSigType SIGNAL
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire $upper $x0 $y0 $x1 $y1 STRIPE
set covered [reach_report $block]
set before [pin_state $lines $inst $pin]
set after [pin_state $covered $inst $pin]
puts "[reach_name $inst]/$pin under an [$upper getName] shape of another net: $before, then $after;\
  spare [spare_state $lines $inst], then [spare_state $covered $inst]"
if {$after ne "blocked" || [spare_state $covered $inst] ne "not reachable"} {
  lappend misses "pin under another net's wiring"
}
odb::dbNet_destroy $net

# A pin with no landing at all cannot be classified
rename reach_candidates reach_candidates_kept
rename reach_router_points reach_router_points_kept
proc reach_candidates {args} { return {} }
proc reach_router_points {args} { return {} }
set code [catch {reach_report $block} message]
puts "pins without landings: [expr {$code ? "error: $message" : "no error"}]"
if {!$code || ![string match "*cannot classify*" $message]} {
  lappend misses "pin without landings"
}
rename reach_candidates {}
rename reach_router_points {}
rename reach_candidates_kept reach_candidates
rename reach_router_points_kept reach_router_points

set restored [reach_report $block]
if {[lrange $restored 1 end] ne [lrange $lines 1 end]} {
  lappend misses "report changed after the database was restored"
}
if {[llength $misses]} {
  error "the report missed: [join $misses {; }]"
}
puts "PASS: the report fails on each bad input and passes on the database as read"
