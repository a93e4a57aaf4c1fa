# Seen-to-fail run of the top ECO's placement check (eco_wires_over in flow/eco/eco_top_b.tcl):
# on the stage's placed database (objects/.../b/eco_top_b_placed.odb, from a run with ECO_STOP=placed),
# one new register is moved onto the site of a logic cell of the start, under the start's wiring.
#   ECO_PLACED=eco_top_b_placed.odb openroad -exit -no_init tests/eco/wires_over_fails.tcl
read_db $::env(ECO_PLACED)
set block [ord::get_db_block]
set file [open [file dirname [info script]]/../../flow/eco/eco_top_b.tcl]
set text [read $file]
close $file
if { ![regexp {proc eco_wires_over \{cells\} \{.*?\n\}\n} $text proc_text] } {
  error "no eco_wires_over in eco_top_b.tcl"
}
eval $proc_text
set touched [dict create]
set cell [$block findInst {u_apb/sat_clear\[0\]$_DFF_P_}]
set other [$block findInst {u_apb/_1439_}]
if { $cell == "NULL" || $other == "NULL" } {
  error "the test's cells are not in the database"
}
set placed [llength [eco_wires_over [list $cell]]]
$cell setLocation {*}[$other getLocation]
set over [eco_wires_over [list $cell]]
puts "as placed: $placed nets over the cell; moved onto u_apb/_1439_: [llength $over]"
if { $placed != 0 || [llength $over] == 0 } {
  error "the check did not separate the two placements"
}
puts "PASS: the check finds wiring over the moved cell: [join [lmap net $over {$net getName}] {, }]"
