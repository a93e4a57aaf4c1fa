# Before the clock tree
set scripts [file join [file dirname [info script]] .. scripts]

# Clock wires as routed on M5 (19 ohm/um), not the platform's 51 ohm/um
# estimate, so the builder neither over-buffers nor misjudges the trunks
set_wire_rc -clock -layer M5

source [file join $scripts macro_clock.tcl]
detach_macro_clocks
