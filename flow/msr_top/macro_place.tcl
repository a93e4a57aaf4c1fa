# Slices at the core's corners, SRAMs along the spine in data-flow order
source [file join [file dirname [info script]] geometry.tcl]

# Place a macro and give it the halo on every side
proc msr_top::place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set halo [msr_top::to_dbu [msr_top::halo]]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Slice j at the core's corners: row j/2 from the south, column j%2 from the
# west. Upper slices face south onto the spine (R0), lower ones are mirrored
# to face north (MX).
proc msr_top::place_slices {} {
  lassign [msr_top::core_box] x0 y0 x1 y1
  set index 0
  foreach slice [msr_top::slices] {
    lassign [msr_top::master_size $slice] width height
    set x [expr {$index % 2 ? $x1 - $width : $x0}]
    if {$index / 2} {
      msr_top::place $slice $x [expr {$y1 - $height}] R0
    } else {
      msr_top::place $slice $x $y0 MX
    }
    incr index
  }
}

# SRAM pins are all on the west edge (R0). The pattern SRAM stands just east
# of the lower channel's mouth, its pins toward the APB and weight logic; the
# two reorder SRAMs stand at the east end, side by side, each with its pin
# room to the west, and leave a halo at the die edge for the wr_* pins.
proc msr_top::place_srams {} {
  variable sram_pin_room
  lassign [msr_top::spine_box] spine_x0 spine_y0 spine_x1 spine_y1
  set channel [lindex [msr_top::channel_boxes] 0]
  set track_y [msr_top::layer_pitch M4]
  set step [msr_top::column_step]

  foreach sram [msr_top::instances_of fakeram7_64x256] {
    lassign [msr_top::master_size $sram] width height
    set x [msr_top::snap_up [expr {[lindex $channel 2] + [msr_top::halo] + $sram_pin_room}] $step]
    set y [msr_top::snap_down [expr {($spine_y0 + $spine_y1 - $height) / 2}] $track_y]
    msr_top::place $sram $x $y R0
  }

  set east_edge [expr {$spine_x1 - [msr_top::halo]}]
  foreach sram [lreverse [msr_top::instances_of fakeram_256x64]] {
    lassign [msr_top::master_size $sram] width height
    set x [msr_top::snap_down [expr {$east_edge - $width}] $step]
    set y [msr_top::snap_down [expr {($spine_y0 + $spine_y1 - $height) / 2}] $track_y]
    msr_top::place $sram $x $y R0
    set east_edge [expr {$x - $sram_pin_room - 2 * [msr_top::halo]}]
  }
}

# Spine logic stays out of the channels between the slices; buffers may
# still go there
proc msr_top::block_channels {} {
  foreach box [msr_top::channel_boxes] {
    lassign $box x0 y0 x1 y1
    set blockage [odb::dbBlockage_create [msr_top::block] \
      [msr_top::to_dbu $x0] [msr_top::to_dbu $y0] [msr_top::to_dbu $x1] [msr_top::to_dbu $y1]]
    $blockage setSoft
  }
}

msr_top::place_slices
msr_top::place_srams
msr_top::block_channels
