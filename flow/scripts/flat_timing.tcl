# Flat timing of msr_top with its four slices, one corner and mode a session (sta):
#   FLAT_CORNER=SS|FF FLAT_MODE=func|shift FLAT_TOP=build/signoff/msr_top-a \
#   FLAT_SLICE=build/signoff/msr_slice-a FLAT_REPORT=out.rpt sta -exit flow/scripts/flat_timing.tcl
# Both levels' final netlists and extracted parasitics come from their sign-off runs. The script
# exits 1 on a negative setup or hold slack, on any input that is missing or can't be read, on a
# register that no rising clock edge reaches, and when it finds no setup or no hold path.
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top $::env(FLAT_TOP)
set slice $::env(FLAT_SLICE)
set root [file normalize [file dirname [info script]]/../..]

foreach input [list $top/layout/final.v $slice/layout/final.v $top/parasitics/$corner.spef $slice/parasitics/$corner.spef] {
  if {![file exists $input]} {
    puts "FAIL missing $input"
    exit 1
  }
}

# Libraries of the corner
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach library [glob $libraries/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] {
    read_liberty $library
  }
}
foreach sram {fakeram7_128x64 fakeram7_64x256 fakeram_256x64} {
  read_liberty $libraries/$sram.lib
}

# Both netlists, linked flat
if {[catch {
  read_verilog $slice/layout/final.v
  read_verilog $top/layout/final.v
  link_design msr_top
} message]} {
  puts "FAIL netlists not read: $message"
  exit 1
}
set slices [get_cells -filter "ref_name == msr_slice" *]
if {[llength $slices] == 0} {
  puts "FAIL no msr_slice instance in the top"
  exit 1
}

# Parasitics of the top, then of each slice copy
if {[catch {
  read_spef $top/parasitics/$corner.spef
  foreach cell $slices {
    read_spef -path [get_name $cell] $slice/parasitics/$corner.spef
  }
} message]} {
  puts "FAIL parasitics not read: $message"
  exit 1
}

# Every driver with a load must carry parasitics (clock-tree dummy loads and unread inputs have none)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  puts "FAIL no parasitic annotation summary"
  exit 1
}
set unannotated {}
foreach name [lrange [split [string trim $annotation] "\n"] 1 end] {
  set name [string trim $name]
  if {$name eq "" || [string match "Found*" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] > 0} {
    lappend unannotated $name
  }
}
puts "parasitics: $listed drivers unannotated, [llength $unannotated] of them with loads"
if {[llength $unannotated] > 0} {
  puts "FAIL drivers with loads and no parasitics: [lrange $unannotated 0 9]"
  exit 1
}

# Clock gates in shift mode. OpenSTA 3.1 disables the unconditional CLK to GCLK arc of the asap7
# clock gate whenever the condition of its conditional falling arc (ENA + !ENA * SE) is 1, so a
# gate whose test enable is held at 1 passes no rising edge and its registers are not timed. The
# gate inputs that scan_en holds at 1 are left unknown instead (set_logic_dc, one OpenSTA warning
# 1521 each): no arc of the gate is then disabled, and scan_en keeps its value everywhere else.
# This comes before the SDC, whose port budgets count from the mean arrival at the registers.
set gates [get_cells -hierarchical -filter is_clock_gate]
set held {}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  foreach gate $gates {
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
      if {[sta::pin_sim_logic_value $pin] eq "1"} {
        lappend held $pin
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
  if {[llength $held]} {
    set_logic_dc $held
  }
}

# The top's constraints of the mode, with the slices' SRAM derate from the slice's own SDC
set ::clock_tree_built 1
if {[catch {read_sdc $root/flow/sdc/msr_top_$mode.sdc} message]} {
  puts "FAIL constraints not read: $message"
  exit 1
}
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

set report [open $::env(FLAT_REPORT) w]
proc say {report line} {
  puts $line
  puts $report $line
}

# Clock arrival at every register, by level
array set timed {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach level {top slice} {
    set arrivals {}
    set unclocked($level) 0
    foreach pin [all_registers -clock_pins -clock $clock_name] {
      set in_slice [string match u_slice* [get_full_name $pin]]
      if {($level eq "slice") != $in_slice} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        lappend arrivals $arrival
        set timed([get_full_name $pin]) 1
      } else {
        incr unclocked($level)
      }
    }
    if {[llength $arrivals]} {
      set sorted [lsort -real $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      say $report [format "clock %s %s registers %d: arrival min %.1f mean %.1f max %.1f ps (late, rise); %d with no rising arrival" \
        $clock_name $level [llength $arrivals] [lindex $sorted 0] $mean [lindex $sorted end] $unclocked($level)]
    }
  }
}

# Every register of both levels. Without a clock, OpenSTA still gives a register's clock pin the
# arrival of an unclocked path, so only the arrivals found for a clock above count.
set failed 0
set missing {}
foreach level {top slice} {
  set registers($level) 0
  set clocked($level) 0
}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set level [expr {[string match u_slice* $name] ? "slice" : "top"}]
  incr registers($level)
  if {[info exists timed($name)]} {
    incr clocked($level)
  } else {
    lappend missing $name
  }
}
if {$mode eq "shift"} {
  say $report [format "clock gates: %d, with %d inputs held at 1 by scan_en left unknown" [llength $gates] [llength $held]]
  say $report [format "clock arrival %s %s: top %d of %d registers, slices %d of %d" $mode $corner \
    $clocked(top) $registers(top) $clocked(slice) $registers(slice)]
}
if {[llength $missing]} {
  say $report "FAIL [llength $missing] registers with no rising clock arrival: [lrange $missing 0 9]"
  set failed 1
}

# Worst slacks and paths. OpenSTA gives an infinite slack when no path is timed.
foreach {check side} {setup max hold min} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  say $report [format "worst %s slack %s %s: %.1f ps" $check $mode $corner $slack]
  if {abs($slack) > 1e9} {
    say $report "FAIL no $check path timed"
    set failed 1
  } elseif {$slack < 0} {
    set failed 1
  }
}

# Shift paths alone, into the scan data inputs. OpenSTA 3.1 keeps the unconditional check of a scan
# flop's D input with SE at 1, so the figures above also cover functional paths.
if {$mode eq "shift"} {
  set scan_inputs [get_pins -hierarchical */SI]
  foreach {check side} {setup max hold min} {
    set worst ""
    foreach end [find_timing_paths -to $scan_inputs -path_delay $side -group_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      }
    }
    if {$worst eq ""} {
      say $report "FAIL no $check path into the [llength $scan_inputs] scan inputs"
      set failed 1
      continue
    }
    lassign $worst slack start end
    say $report [format "worst %s slack %s %s into %d scan inputs: %.1f ps, %s to %s" \
      $check $mode $corner [llength $scan_inputs] $slack $start $end]
    if {$slack < 0} {
      set failed 1
    }
  }
}
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 1 \
  >> $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 1 \
  >> $::env(FLAT_REPORT)
report_tns -digits 1 >> $::env(FLAT_REPORT)
exit $failed
