# After global placement, revision c: the spare cells, then the chains as in revision a, so that the
# spare flops join the chains
set scripts [file join [file dirname [info script]] .. scripts]
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS)} {
  source [file join $scripts spare_cells.tcl]
  insert_spare_cells
}
source [file join $scripts scan_stitch.tcl]
