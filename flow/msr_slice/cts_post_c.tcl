# After the clock tree, revision c: as cts_post.tcl, with the repair of post_cts_c.tcl
set scripts [file join [file dirname [info script]] .. scripts]

source [file join $scripts macro_clock.tcl]
attach_macro_clocks $::env(MACRO_CLOCK_BUFFER) [dict create * $::env(MACRO_CLOCK_EARLY)]

unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

source [file join $scripts post_cts_c.tcl]
