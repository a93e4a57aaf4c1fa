# After the clock tree, revision c: as cts_post.tcl, with the repair of post_cts_c.tcl
set scripts [file join [file dirname [info script]] .. scripts]
source [file join $scripts macro_clock.tcl]
source [file join $scripts clock_leaves.tcl]

# Registers far from their leaf buffer get repeaters of their own
split_far_clock_sinks $::env(MACRO_CLOCK_BUFFER) $::env(CLOCK_LEAF_REACH)

# Slice insertion delay at the fast corner, from the slice's own timing view
set latency_file [open $::env(SLICE_LATENCY)]
set slice_latency [string trim [read $latency_file]]
close $latency_file

# The tree's nets near the macros arrive too late for them, so every SRAM and
# slice clock pin gets a repeater chain of its own from the clock port: SRAMs
# early by MACRO_CLOCK_EARLY for their input hold, slices early by their own
# insertion delay, so that flops on both sides of every slice port are
# clocked together
chain_macro_clocks $::env(MACRO_CLOCK_BUFFER) $::env(CLOCK_DELAY_BUFFER) clk $::env(MACRO_CLOCK_STEP) \
  [dict create * $::env(MACRO_CLOCK_EARLY) msr_slice $slice_latency]

# Ungated port registers far from the port registers' mean onto leaves of their own
balance_port_registers $::env(MACRO_CLOCK_BUFFER) $::env(CLOCK_DELAY_BUFFER) clk $::env(PORT_CLOCK_LIMIT)

# The platform's *xp* pattern bars the HB delay cells, which give hold repair
# the most delay for their area
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

source [file join $scripts post_cts_c.tcl]
