# Clock arrival of the top's port registers against the mean of every register, by port group
#   ARRIVAL_RUN=build/signoff/msr_top-a ARRIVAL_CORNER=SS|TT|FF ARRIVAL_VIEWS=build/views/msr_slice \
#   sta -no_init -exit flow/scripts/port_arrivals.tcl
# Reads the sign-off run's final netlist and parasitics. Exits 1 on a missing input or when no
# port register is found.
set run $::env(ARRIVAL_RUN)
set corner $::env(ARRIVAL_CORNER)
set views $::env(ARRIVAL_VIEWS)
set root [file normalize [file dirname [info script]]/../..]
set view_corner [dict get {SS slow TT typical FF fast} $corner]

foreach input [list $run/layout/final.v $run/parasitics/$corner.spef $views/msr_slice_$view_corner.lib] {
  if {![file exists $input]} {
    puts "FAIL missing $input"
    exit 1
  }
}

# Libraries of the corner
sta::suppress_msg 1212
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach library [glob $libraries/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] {
    read_liberty $library
  }
}
foreach sram {fakeram7_128x64 fakeram7_64x256 fakeram_256x64} {
  read_liberty $libraries/$sram.lib
}
read_liberty $views/msr_slice_$view_corner.lib

read_verilog $run/layout/final.v
link_design msr_top
read_spef $run/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc $root/flow/sdc/msr_top_func.sdc

# Arrivals as built, without the OCV derate
unset_timing_derate

# Midway between the early and the late arrival, which differ by the clock's slew range; this
# comes within about 1 ps of sign-off's clocks check
proc arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# Mean over every register of clk
set total 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  if {![get_property $pin is_register_clock]} {
    continue
  }
  if {[get_property $pin clocks] eq "" || [get_name [get_property $pin clocks]] ne "clk"} {
    continue
  }
  set total [expr {$total + [arrival $pin]}]
  incr count
}
puts [format "corner %s registers %d mean %.1f ps" $corner $count [expr {$total / $count}]]

# Port registers: the first register after each input, the last before each output
set groups [dict create]
proc register_clock {cell} {
  set clock [get_pins -quiet [get_name $cell]/CLK]
  if {$clock eq "" || ![get_property $clock is_register_clock]} {
    return ""
  }
  return $clock
}

proc add_register {group cell} {
  global groups
  set clock [register_clock $cell]
  if {[get_name [get_property $clock clocks]] ne "clk"} { return }
  dict lappend groups $group [list [get_name $cell] [arrival $clock]]
}

# First registers after each input and last before each output, through any logic; scan ports
# and the scan enable reach every register and are left out
foreach port [get_ports -filter "direction == input"] {
  set name [get_name $port]
  if {$name in {clk pclk scan_en} || [string match scan_in* $name]} { continue }
  regsub {\[.*} $name {} group
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if {[register_clock $cell] ne ""} {
      add_register "in $group" $cell
    }
  }
}
foreach port [get_ports -filter "direction == output"] {
  set name [get_name $port]
  if {[string match scan_out* $name]} { continue }
  regsub {\[.*} $name {} group
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if {[register_clock $cell] ne ""} {
      add_register "out $group" $cell
    }
  }
}
if {[dict size $groups] == 0} {
  puts "FAIL no port register found"
  exit 1
}

# The port budgets count from the mean over every register of clk; the port registers' own mean
# is printed beside it
set port_arrivals [dict create]
dict for {group members} $groups {
  foreach member $members {
    dict set port_arrivals [lindex $member 0] [lindex $member 1]
  }
}
set sum 0.0
foreach value [dict values $port_arrivals] {
  set sum [expr {$sum + $value}]
}
puts [format "port registers %d mean %.1f ps" [dict size $port_arrivals] [expr {$sum / [dict size $port_arrivals]}]]
set mean [expr {$total / $count}]

puts [format "%-22s %6s %8s %8s %8s  %s" group regs min mean max "latest register"]
set worst 0.0
dict for {group members} $groups {
  set members [lsort -unique -index 0 $members]
  set values [lmap member $members {lindex $member 1}]
  set sorted [lsort -real -index 1 $members]
  set low [lindex $sorted 0 1]
  set high [lindex $sorted end 1]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  puts [format "%-22s %6d %+8.1f %+8.1f %+8.1f  %s" $group [llength $members] [expr {$low - $mean}] \
    [expr {$sum / [llength $values] - $mean}] [expr {$high - $mean}] [lindex $sorted end 0]]
  set worst [expr {max($worst, abs($low - $mean), abs($high - $mean))}]
}
puts [format "worst %.1f ps from the mean of every register" $worst]
