# Top pins: cmd_*/smp_* on the west edge and wr_* on the east edge, both at
# the spine's height; all other ports on the south edge at the lower channel
source [file join [file dirname [info script]] geometry.tcl]

set ::env(IO_PLACER_H) $msr_top::side_pin_layers
set ::env(IO_PLACER_V) $msr_top::south_pin_layers
set ::env(PLACE_PINS_ARGS) "-min_distance $msr_top::pin_spacing_tracks -min_distance_in_tracks"

# Side pins stay a halo clear of the slices' corners
lassign [msr_top::spine_box] spine_x0 spine_y0 spine_x1 spine_y1
set low [expr {$spine_y0 + [msr_top::halo]}]
set high [expr {$spine_y1 - [msr_top::halo]}]
set_io_pin_constraint -pin_names [msr_top::ports_on west] -region left:$low-$high
set_io_pin_constraint -pin_names [msr_top::ports_on east] -region right:$low-$high

lassign [lindex [msr_top::channel_boxes] 0] channel_x0 channel_y0 channel_x1 channel_y1
set_io_pin_constraint -pin_names [msr_top::ports_on south] -region bottom:$channel_x0-$channel_x1
