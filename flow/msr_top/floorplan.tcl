# Die of msr_top: 2x2 slices around a horizontal spine, sized from the views
source [file join [file dirname [info script]] geometry.tcl]

proc msr_top::plan_die {} {
  variable slice_gap_max
  variable cell_growth
  variable spine_utilization
  variable sram_pin_room
  variable side_pin_layers
  variable south_pin_layers

  set slice [lindex [msr_top::slices] 0]
  if {$slice eq "" || [llength [msr_top::slices]] != 4} {
    error "msr_top needs four $msr_top::slice_master instances"
  }
  lassign [msr_top::master_size $slice] slice_width slice_height
  set row [msr_top::row_height]
  set step [msr_top::column_step]

  # Channel between the two slices of a row: the south ports enter the
  # lower one on the vertical pin layers, with a fifth of the slots left
  # to the supply straps
  set south_ports [llength [msr_top::ports_on south]]
  set needed [expr {1.25 * $south_ports / [msr_top::pin_density $south_pin_layers]}]
  set east_left [msr_top::snap_up [expr {$slice_width + min($needed, $slice_gap_max)}] $step]
  if {$east_left - $slice_width > $slice_gap_max} {
    set east_left [msr_top::snap_down [expr {$slice_width + $slice_gap_max}] $step]
  }
  set gap [expr {$east_left - $slice_width}]
  lassign [msr_top::margins] margin_x margin_y
  set core_width [expr {$east_left + $slice_width}]
  set die_width [expr {$core_width + 2 * $margin_x}]

  # Spine height: the tallest SRAM with its halos and, above and below it,
  # a channel in which the slice pins over the SRAM escape sideways on the
  # horizontal layers; the side pins; and the logic at the spine's target
  # utilization beside the SRAMs
  set sram_height 0.0
  set sram_width 0.0
  set sram_area 0.0
  foreach sram [msr_top::srams] {
    lassign [msr_top::master_size $sram] width height
    set sram_height [expr {max($sram_height, $height)}]
    set sram_width [expr {max($sram_width, $width)}]
    set sram_area [expr {$sram_area + ($width + 2 * [msr_top::halo] + $sram_pin_room) * ($height + 2 * [msr_top::halo])}]
  }
  set escape [expr {$sram_width * [msr_top::slice_pin_density] / [msr_top::horizontal_tracks]}]
  set by_sram [expr {$sram_height + 2 * ([msr_top::halo] + $escape)}]
  set side_density [msr_top::pin_density $side_pin_layers]
  set side_ports [expr {max([llength [msr_top::ports_on west]], [llength [msr_top::ports_on east]])}]
  set by_pins [expr {$side_ports / $side_density + 2 * [msr_top::halo]}]
  set cell_area [msr_top::standard_cell_area]
  set by_logic [expr {($cell_area * $cell_growth / $spine_utilization + $sram_area) / $core_width}]
  set spine_height [msr_top::snap_up [expr {max($by_sram, $by_pins, $by_logic)}] $row]

  # Slices fill whole rows above and below the spine
  set core_height [expr {2 * [msr_top::snap_up $slice_height $row] + $spine_height}]
  set die_height [expr {$core_height + 2 * $margin_y}]

  utl::report "msr_top floorplan: slice [format %.3f $slice_width] x [format %.3f $slice_height] um"
  utl::report "  row gap [format %.3f $gap] um ($south_ports south ports need [format %.2f $needed] um)"
  utl::report "  spine height [format %.3f $spine_height] um: SRAM, halos and pin channels\
    [format %.2f $by_sram] ([format %.2f $escape] um a side),\
    side pins [format %.2f $by_pins] ($side_ports ports), logic [format %.2f $by_logic]\
    ([format %.0f $cell_area] um2 of cells)"
  utl::report "  die [format %.3f $die_width] x [format %.3f $die_height] um,\
    edge margins [format %.3f $margin_x] and [format %.3f $margin_y] um"

  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
}

msr_top::plan_die
