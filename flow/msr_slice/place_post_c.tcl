# After global placement, revision c: as place_post.tcl, with the spare cells placed ahead of the
# chain stitch, so that the spare flops join the chains
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

set scripts [file join [file dirname [info script]] .. scripts]
source [file join $scripts port_registers.tcl]
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS)} {
  source [file join $scripts spare_cells.tcl]
  insert_spare_cells
}
source [file join $scripts scan_stitch.tcl]
