# After global placement
#
# The crossbar's partial blockage steers the global placer only: the detailed
# placer takes any blockage that is not soft as a hard one and fails on the
# cells inside, so it is removed here. The handshake registers then move
# beside their pins, and the chains are stitched on the placed flops.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

set scripts [file join [file dirname [info script]] .. scripts]
source [file join $scripts port_registers.tcl]
source [file join $scripts scan_stitch.tcl]
